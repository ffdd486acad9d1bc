#!/bin/bash
set -u

# INPUTS
# The patched copy from make eco-src, and an optional folder of sed scripts, each named after
# the RTL file of that copy that it damages.
source=${ECO_SRC:-build/eco/src}
patches=${1:-}
work=build/checks/sign_capture/$(basename "${patches:-clean}")

if [ ! -f "$source/applied" ]; then
    echo "sign_capture: FAIL, $source holds no patched copy (make eco-src)"
    exit 2
fi
if ! command -v verilator > /dev/null; then
    echo "sign_capture: FAIL, verilator is not on PATH"
    exit 2
fi
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))') || exit 2
macro_models=$(python3 -c 'import json; print(" ".join(m["model"] for m in json.load(open("eco/design.json"))["macros"]))') || exit 2

# SIMULATION COPY OF THE RTL
rm -rf "$work"
mkdir -p "$work/rtl"
copies=""
for file in $rtl_files; do
    copy=$work/rtl/$(basename "$file")
    cp "$source/rtl/$(basename "$file")" "$copy" || exit 2
    copies="$copies $copy"
done

if [ -n "$patches" ]; then
    for patch in "$patches"/*.sed; do
        copy=$work/rtl/$(basename "$patch" .sed).sv
        if [ ! -f "$copy" ]; then
            echo "sign_capture: FAIL, $patch names no RTL file"
            exit 2
        fi
        cp "$copy" "$copy.before"
        sed -i -f "$patch" "$copy" || exit 2
        if cmp -s "$copy" "$copy.before"; then
            echo "sign_capture: FAIL, $patch changed nothing"
            exit 2
        fi
        echo "sign_capture: $(basename "$copy") patched by $patch"
        diff "$copy.before" "$copy" | sed 's/^/    /'
    done
fi

# BUILD AND RUN
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
        --top-module dmap_sign_capture_tb --Mdir "$work/obj" -o sign_capture -j 4 -CFLAGS -O1 \
        "$source/tb/dmap_sign_capture_tb.sv" "$source/tb/sign_capture_clock_gate.sv" $copies $macro_models \
        > "$work/build.log" 2>&1; then
    grep -m 20 "%Error" "$work/build.log"
    echo "sign_capture: FAIL, Verilator could not build the check (see $work/build.log)"
    exit 2
fi

timeout 300 "$work/obj/sign_capture" > "$work/run.log" 2>&1
status=$?
grep "^sign_capture" "$work/run.log"

# RESULT
# Status 1 is a symbol or reference that broke a rule, and 2 a run without a verdict.
if grep -q "^sign_capture: FAIL" "$work/run.log"; then
    exit 1
fi
if [ $status -eq 0 ] && grep -q "^sign_capture: PASS" "$work/run.log"; then
    exit 0
fi
tail -5 "$work/run.log"
echo "sign_capture: FAIL, the simulation ended without a verdict (status $status)"
exit 2
