#!/bin/bash
set -u
shape=fakeram7_64x256
python=${PYTHON_EXE:-/opt/eda/bin/python3}

if [ $# -eq 0 ]; then
    echo "withdrawn_search: FAIL, no netlist, database or GDS to search"
    exit 2
fi

# FILES BY KIND
netlists=()
databases=()
layouts=()
for file in "$@"; do
    case $file in
        *.v) netlists+=("$file") ;;
        *.odb) databases+=("$file") ;;
        *.gds | *.gds.gz) layouts+=("$file") ;;
        *) echo "withdrawn_search: FAIL, $file is no netlist, database or GDS"; exit 2 ;;
    esac
    if [ ! -f "$file" ]; then
        echo "withdrawn_search: FAIL, no file $file"
        exit 2
    fi
done
echo "withdrawn_search: ${#netlists[@]} netlists, ${#databases[@]} databases, ${#layouts[@]} GDS files"

# SEARCH
work=build/checks/withdrawn
mkdir -p "$work"
results=$work/results.txt
: > "$results"

for netlist in "${netlists[@]}"; do
    echo "withdrawn_search: found $(grep -c -F "$shape" "$netlist") in $netlist (lines)" >> "$results"
done

if [ ${#databases[@]} -gt 0 ]; then
    if ! WITHDRAWN_SHAPE=$shape ODB_FILES="${databases[*]}" \
            openroad -exit -no_init -threads 1 -no_splash scripts/withdrawn_search.tcl > "$work/openroad.log" 2>&1; then
        cat "$work/openroad.log"
        echo "withdrawn_search: FAIL, OpenROAD could not read the databases"
        exit 2
    fi
    grep "^withdrawn_search:" "$work/openroad.log" >> "$results"
fi

if [ ${#layouts[@]} -gt 0 ]; then
    if ! "$python" scripts/withdrawn_search.py "$shape" "${layouts[@]}" >> "$results"; then
        echo "withdrawn_search: FAIL, KLayout could not read the GDS"
        exit 2
    fi
fi

# RESULT
# Every file must report, and every count must be zero. Status 1 is a find and 2 a search
# that could not run, so a bad case can tell them apart.
cat "$results"
if [ "$(grep -c "^withdrawn_search:" "$results")" -ne $# ]; then
    echo "withdrawn_search: FAIL, not every file was searched"
    exit 2
fi
if awk '$3 != 0 { found = 1 } END { exit !found }' "$results"; then
    echo "withdrawn_search: FAIL, $shape found"
    exit 1
fi
echo "withdrawn_search: PASS, no $shape in $# files"
