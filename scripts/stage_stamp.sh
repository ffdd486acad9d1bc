#!/usr/bin/env bash
# Make restarts a stage when an input's date is newer than its output. A fresh checkout dates
# every file anew, so each stage records the content of its inputs, and "refresh" dates an
# output ahead of its inputs again where that content is unchanged.
set -euo pipefail

digest() {
    local path="$1"
    if [[ "$path" == *.odb && -f "$path.inputs" ]]; then
        sha256sum < "$path.inputs" | cut -d' ' -f1
    elif [[ -f "$path" ]]; then
        sha256sum < "$path" | cut -d' ' -f1
    else
        echo missing
    fi
}

case "${1:-}" in
    record)
        output="$2"
        shift 2
        {
            for path in "$@"; do
                echo "$path $(digest "$path")"
            done
        } > "$output.inputs"
        ;;
    refresh)
        shift
        for stamp in "$@"; do
            [[ -f "$stamp" ]] || continue
            output="${stamp%.inputs}"
            [[ -f "$output" ]] || continue
            same=1
            while read -r path recorded; do
                if [[ "$(digest "$path")" != "$recorded" ]]; then
                    same=0
                    break
                fi
            done < "$stamp"
            if [[ $same -eq 1 ]]; then
                touch "$output"
            fi
        done
        ;;
    *)
        echo "usage: stage_stamp.sh record OUTPUT INPUTS... | refresh STAMPS..." >&2
        exit 2
        ;;
esac
