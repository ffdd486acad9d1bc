#!/usr/bin/env bash
set -euo pipefail

shape=fakeram7_64x256

fail() {
    echo "setup_platform: FAILED: $*" >&2
    exit 1
}

# KIT FOLDERS
if [[ -z "${FLOW_HOME:-}" ]]; then
    fail "FLOW_HOME is not set; point it at the flow's installation (the folder that holds platforms/)"
fi
platform="$FLOW_HOME/platforms/asap7"
if [[ ! -d "$platform" ]]; then
    fail "$platform does not exist"
fi

folders=("$platform")
if [[ -n "${PDK_ROOT:-}" && -d "$PDK_ROOT/asap7" ]]; then
    folders+=("$PDK_ROOT/asap7")
fi
echo "setup_platform: searching ${folders[*]} for $shape"

# VIEWS OF THE SHAPE
removed=0
while IFS= read -r -d '' view; do
    rm -f -- "$view" || fail "cannot delete $view"
    if [[ -e "$view" ]]; then
        fail "$view is still there after deletion"
    fi
    echo "setup_platform: deleted $view"
    removed=$((removed + 1))
done < <(find "${folders[@]}" -name "*${shape}*" -print0)

# GENERATOR ENTRIES
# A memory generator configuration that still lists the shape would build it again, so its entry goes too.
while IFS= read -r -d '' config; do
    perl -0pi -e 's/,\s*\{\s*"name":\s*"'"$shape"'"[^}]*\}//g' "$config" || fail "cannot edit $config"
    echo "setup_platform: removed the $shape entry from $config"
    removed=$((removed + 1))
done < <(find "${folders[@]}" -name '*.cfg' -type f -exec grep -lZ "\"$shape\"" {} +)

# CHECK
left=$(find "${folders[@]}" -name "*${shape}*")
if [[ -n "$left" ]]; then
    fail "files still named after $shape: $left"
fi
mentions=$(grep -rl -- "$shape" "${folders[@]}" || true)
while IFS= read -r -d '' packed; do
    if zgrep -q -- "$shape" "$packed"; then
        mentions+=$'\n'"$packed"
    fi
done < <(find "${folders[@]}" -name '*.gz' -type f -print0)
if [[ -n "${mentions//$'\n'/}" ]]; then
    fail "files still mention $shape:$mentions"
fi

if [[ $removed -eq 0 ]]; then
    echo "setup_platform: $shape was already gone; nothing to do"
else
    echo "setup_platform: removed $removed view(s) or entries of $shape"
fi
echo "setup_platform: OK, no view of $shape is left in the kit"
