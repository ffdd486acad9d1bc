#!/bin/bash
set -u

# INPUTS
# An optional folder of sed scripts, each named after the RTL file that it damages.
patches=${1:-}
# DESIGN_JSON and RESET_X_BUILD select another design's sources, such as the ECO's copy.
design=${DESIGN_JSON:-design.json}
work=${RESET_X_BUILD:-build/checks/reset_x}/$(basename "${patches:-clean}")
rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['files']))") || exit 2
macro_models=$(python3 -c "import json; print(' '.join(m['model'] for m in json.load(open('$design'))['macros']))") || exit 2

for tool in iverilog vvp; do
    if ! command -v $tool > /dev/null; then
        echo "reset_x: FAIL, $tool is not on PATH"
        exit 2
    fi
done

# SIMULATION COPY OF THE RTL
rm -rf "$work"
mkdir -p "$work/rtl"
copies=""
for file in $rtl_files; do
    copy=$work/rtl/$(basename "$file")
    sed -f scripts/reset_x_icarus.sed "$file" > "$copy" || exit 2
    copies="$copies $copy"
done

if [ -n "$patches" ]; then
    for patch in "$patches"/*.sed; do
        copy=$work/rtl/$(basename "$patch" .sed).sv
        if [ ! -f "$copy" ]; then
            echo "reset_x: FAIL, $patch names no RTL file"
            exit 2
        fi
        cp "$copy" "$copy.before"
        sed -i -f "$patch" "$copy" || exit 2
        if cmp -s "$copy" "$copy.before"; then
            echo "reset_x: FAIL, $patch changed nothing"
            exit 2
        fi
        echo "reset_x: $(basename "$copy") patched by $patch"
        diff "$copy.before" "$copy" | sed 's/^/    /'
    done
fi

# COMPILE AND RUN
# Icarus warns about constant selects in always_comb, which only widen the sensitivity.
if ! iverilog -g2012 -s reset_x_tb -o "$work/reset_x.vvp" \
        tb/reset_x_tb.sv tb/reset_x_clock_gate.sv $copies $macro_models \
        > "$work/compile.log" 2>&1; then
    grep -v "constant selects" "$work/compile.log" | head -20
    echo "reset_x: FAIL, Icarus could not compile the design (see $work/compile.log)"
    exit 2
fi

timeout 300 vvp -n "$work/reset_x.vvp" > "$work/run.log" 2>&1
status=$?
grep "^reset_x\|^  [a-z]" "$work/run.log"

# RESULT
# Status 1 is an unknown found and 2 a run without a verdict, so a bad case can tell them apart.
if [ $status -eq 0 ] && grep -q "^reset_x: PASS" "$work/run.log"; then
    exit 0
fi
if grep -q "^reset_x: FAIL" "$work/run.log"; then
    exit 1
fi
tail -5 "$work/run.log"
echo "reset_x: FAIL, the simulation ended without a verdict (status $status)"
exit 2
