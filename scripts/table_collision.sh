#!/bin/bash
set -u

# INPUTS
# The patched copy from make eco-src, and an optional folder of sed scripts, each named after
# the RTL file of that copy that it damages.
source=${ECO_SRC:-build/eco/src}
patches=${1:-}
work=build/checks/table_collision/$(basename "${patches:-clean}")
tests=${TABLE_COLLISION_TESTS:-table_rate,ahb}

if [ ! -f "$source/applied" ]; then
    echo "table_collision: FAIL, $source holds no patched copy (make eco-src)"
    exit 2
fi
if ! command -v verilator > /dev/null; then
    echo "table_collision: FAIL, verilator is not on PATH"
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
models=""
for model in $macro_models; do
    models="$models $source/sim/$(basename "$model")"
done

if [ -n "$patches" ]; then
    for patch in "$patches"/*.sed; do
        copy=$work/rtl/$(basename "$patch" .sed).sv
        if [ ! -f "$copy" ]; then
            echo "table_collision: FAIL, $patch names no RTL file"
            exit 2
        fi
        cp "$copy" "$copy.before"
        sed -i -f "$patch" "$copy" || exit 2
        if cmp -s "$copy" "$copy.before"; then
            echo "table_collision: FAIL, $patch changed nothing"
            exit 2
        fi
        echo "table_collision: $(basename "$copy") patched by $patch"
        diff "$copy.before" "$copy" | sed 's/^/    /'
    done
fi

# BUILD
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module dmap_table_collision_tb --Mdir "$work/obj" \
        -o table_collision -j 4 -CFLAGS -O1 -I"$source/tb" \
        "$source/tb/dmap_table_collision_tb.sv" "$source/tb/dmap_tb.sv" "$source/tb/sign_capture_clock_gate.sv" \
        $copies $models > "$work/build.log" 2>&1; then
    grep -m 20 "%Error" "$work/build.log"
    echo "table_collision: FAIL, Verilator could not build the check (see $work/build.log)"
    exit 2
fi

# RUN
# The testbench reads its cases under build/eco/src from where it runs, so it runs in a folder
# whose build/eco/src is the copy.
mkdir -p "$work/run/build/eco"
ln -s "$(realpath "$source")" "$work/run/build/eco/src"
program=$(realpath "$work/obj/table_collision")
(cd "$work/run" && timeout 300 "$program" +test="$tests" +period_ns=0.9765625) > "$work/run.log" 2>&1
status=$?
grep -m 20 "^table_collision" "$work/run.log"
grep -m 1 "^BENCH" "$work/run.log"

# RESULT
# Status 1 is a collision, and 2 a run without a verdict.
if grep -q "^table_collision: FAIL" "$work/run.log"; then
    exit 1
fi
if [ $status -eq 0 ] && grep -q "^table_collision: PASS" "$work/run.log" && grep -q "^BENCH PASS" "$work/run.log"; then
    exit 0
fi
tail -5 "$work/run.log"
echo "table_collision: FAIL, the simulation ended without a verdict (status $status)"
exit 2
