#!/bin/bash
set -u

# INPUTS
# The patched copy from make eco-src, and an optional folder of sed scripts, each named after
# the RTL file of that copy that it damages. Each seed gives the cuts other fall times.
#
# MODES
# The cuts run on two copies of the RTL. In both, the core's copy of hresetn is one clk edge
# behind the write pointer. In on_time, hresetn_registered takes a fall of the pin at the first
# hclk edge after it; in late_fall it takes it one edge later, as when the fall comes inside its
# setup window or reaches it later than hwdata reaches the queue and staging registers.
source=${ECO_SRC:-build/eco/src}
patches=${1:-}
check=build/checks/reset_cut/$(basename "${patches:-clean}")
seeds=${RESET_CUT_SEEDS:-$(seq 1 16)}
modes=${RESET_CUT_MODES:-on_time late_fall}

if [ ! -f "$source/applied" ]; then
    echo "reset_cut: FAIL, $source holds no patched copy (make eco-src)"
    exit 2
fi
if ! command -v verilator > /dev/null; then
    echo "reset_cut: FAIL, verilator is not on PATH"
    exit 2
fi
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))') || exit 2
macro_models=$(python3 -c 'import json; print(" ".join(m["model"] for m in json.load(open("eco/design.json"))["macros"]))') || exit 2

# ONE MODE
# Builds and runs one copy in $check/$mode.
run_mode() {
    work=$check/$mode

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

    # The core's copy of hresetn is taken one clk edge after hresetn_registered, because simulation
    # would otherwise take it and the write pointer across on the same edge.
    sed -i -f scripts/reset_cut_delay.sed "$work/rtl/dmap.sv" || exit 2
    if ! grep -q "^    \.reset_n   (hresetn_core_delayed),$" "$work/rtl/dmap.sv" || \
            ! grep -q "^    hresetn_core_delayed <= hresetn_registered;$" "$work/rtl/dmap.sv"; then
        echo "reset_cut: FAIL, scripts/reset_cut_delay.sed did not find the synchroniser of hresetn_registered"
        exit 2
    fi
    plusargs=""
    if [ "$mode" = late_fall ]; then
        sed -i -f scripts/reset_cut_late_fall.sed "$work/rtl/dmap.sv" || exit 2
        if ! grep -q "^    hresetn_registered <= hresetn | hresetn_before;$" "$work/rtl/dmap.sv"; then
            echo "reset_cut: FAIL, scripts/reset_cut_late_fall.sed did not find hresetn_registered"
            exit 2
        fi
        plusargs="+late_fall"
    fi

    if [ -n "$patches" ]; then
        for patch in "$patches"/*.sed; do
            copy=$work/rtl/$(basename "$patch" .sed).sv
            if [ ! -f "$copy" ]; then
                echo "reset_cut: FAIL, $patch names no RTL file"
                exit 2
            fi
            cp "$copy" "$copy.before"
            sed -i -f "$patch" "$copy" || exit 2
            if cmp -s "$copy" "$copy.before"; then
                echo "reset_cut: FAIL, $patch changed nothing"
                exit 2
            fi
            if [ "$mode" = "${modes%% *}" ]; then
                echo "reset_cut: $(basename "$copy") patched by $patch"
                diff "$copy.before" "$copy" | sed 's/^/    /'
            fi
        done
    fi

    # BUILD
    # The testbench's tests become one coroutine of about 300,000 lines of C++, which takes g++ a
    # quarter of an hour at -Os or -O1, so the generated code is built at -O0.
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
            -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module dmap_reset_cut_tb --Mdir "$work/obj" \
            -o reset_cut -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" -I"$source/tb" \
            "$source/tb/dmap_reset_cut_tb.sv" "$source/tb/dmap_tb.sv" "$source/tb/sign_capture_clock_gate.sv" \
            $copies $models > "$work/build.log" 2>&1; then
        grep -m 20 "%Error" "$work/build.log"
        echo "reset_cut: FAIL, Verilator could not build the check (see $work/build.log)"
        exit 2
    fi

    # RUN
    # The testbench reads its cases under build/eco/src from where it runs, so it runs in a folder
    # whose build/eco/src is the copy. Four seeds run at a time, and a failed cut does not stop a
    # run, so that every cut is counted.
    mkdir -p "$work/run/build/eco"
    ln -s "$(realpath "$source")" "$work/run/build/eco/src"
    program=$(realpath "$work/obj/reset_cut")
    for seed in $seeds; do
        (cd "$work/run" && timeout 300 "$program" +verilator+error+limit+1000 +test=reset_cut_write +seed="$seed" \
            +period_ns=0.9765625 $plusargs > "../seed_$seed.log" 2>&1; echo $? > "../seed_$seed.status") &
        while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
            wait -n
        done
    done
    wait

    # RESULT
    # Status 1 is a cut write that took the value sampled after the fall, or that read back as
    # neither value, and 2 a run without a verdict.
    for seed in $seeds; do
        log=$work/seed_$seed.log
        status=$(cat "$work/seed_$seed.status" 2>/dev/null || echo 2)
        runs=$((runs + 1))
        cuts=$(grep -c "^cut write: .*, hresetn .*, \(applied\|lost\|FAIL\)$" "$log")
        applied=$(grep -c "^cut write: .*, hresetn .*, applied$" "$log")
        wrong=$(grep -c "^cut write: .*, hresetn .*, FAIL$" "$log")
        if grep -q "^BENCH FAIL .*: cut write:" "$log"; then
            faults=$((faults + 1))
            echo "reset_cut: $mode seed $seed FAIL, $wrong of $cuts cuts wrong, $applied applied"
            grep -m 1 "^BENCH FAIL .*: cut write:" "$log" | sed 's/^/    /'
        elif [ "$status" -eq 0 ] && grep -q "^BENCH PASS" "$log" && grep -q "^reset_cut: PASS" "$log"; then
            echo "reset_cut: $mode seed $seed pass, $cuts cuts, $applied applied"
        else
            silent=$((silent + 1))
            echo "reset_cut: $mode seed $seed without a verdict (status $status, see $log)"
            grep -m 5 "BENCH FAIL\|reset_cut: no verdict" "$log" | sed 's/^/    /'
        fi
    done
}

faults=0
silent=0
runs=0
for mode in $modes; do
    case $mode in
        on_time|late_fall) run_mode ;;
        *) echo "reset_cut: FAIL, unknown mode $mode"; exit 2 ;;
    esac
done

if [ $faults -gt 0 ]; then
    echo "reset_cut: FAIL, $faults of $runs runs applied a cut write wrongly"
    exit 1
fi
if [ $silent -gt 0 ]; then
    echo "reset_cut: FAIL, $silent of $runs runs ended without a verdict"
    exit 2
fi
echo "reset_cut: PASS, $runs runs ($modes)"
exit 0
