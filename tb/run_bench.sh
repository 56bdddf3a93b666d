#!/bin/bash
# ----------------------------------------------------------------------------
# run_bench.sh  Build the testbench once and run every run
# ----------------------------------------------------------------------------
set -u

# Usage: [RTL_PATCH=FILE] [SURVIVORS=N] run_bench.sh [BUILD [START ...]]
# A start is zeros (the default), ones or seedN, the state that registers,
# memories and the testbench's own variables hold at time 0.  RTL_PATCH
# names a patch of rtl/ (a fault of tests/cases/faults/) that the build
# applies to a copy of the RTL.  SURVIVORS builds the level with that
# survivor count (RDOQ_SURVIVORS), which also picks the bench's vector set.
# The build defines RDOQ_TB_PROBES, so that the bench reads the design's
# internal signals for its throughput check and crossing monitor.
build=${1:-/var/cache/rdoq-tb}
shift $(( $# > 0 ? 1 : 0 ))
starts=${*:-zeros}
root=$(cd "$(dirname "$0")/.." && pwd)
period_ns=1.25
runs="workload latency long_short zero_branch edges thresholds classes backpressure ahb reset_core reset_fab reset_ahb ring_pairs ring_pairs_held short_behind short_between reset_fab_edges"

# Runs repeated at twice the period, 400 MHz in the core, as RUN@PERIOD
slow_period_ns=2.5
slow_runs="reset_fab_edges"

for start in $starts; do
    case $start in
        zeros|ones|seed[0-9]*) ;;
        *) echo "unknown start $start"; exit 1 ;;
    esac
done

mkdir -p "$build"

# Kit cells of the RTL
# The kit ships no simulation model of its LVT cells, so behavioural ones of
# the clock gate and the reset select are written into the build folder.
cat > "$build/kit_cells.v" <<'CELLS'
module ICGx3_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latch;

    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latch = ENA | SE;

    assign GCLK = CLK & enable_latch;

endmodule

module AO22x2_ASAP7_75t_L (
    input  wire A1,
    input  wire A2,
    input  wire B1,
    input  wire B2,
    output wire Y
);

    assign Y = (A1 & A2) | (B1 & B2);

endmodule
CELLS

# Patched RTL
# Its folder is searched ahead of rtl/, so its modules take the place of those
# of the same name.
cd "$root" || exit 1
patched=()
if [ -n "${RTL_PATCH:-}" ]; then
    rm -rf "$build/patched"
    mkdir -p "$build/patched"
    cp -a rtl "$build/patched/"
    if ! patch -s -d "$build/patched" -p1 < "$RTL_PATCH"; then
        echo "patch $RTL_PATCH does not apply"
        exit 1
    fi
    patched=(-y "$build/patched/rtl")
fi

defines=(-DRDOQ_TB_PROBES)
if [ -n "${SURVIVORS:-}" ]; then
    defines+=(-DRDOQ_SURVIVORS="$SURVIVORS")
fi

# Build
# The model's C++ is compiled without optimization: the build takes about two
# minutes instead of ten to fifteen, and each run still takes seconds.
if ! verilator --binary --timing -j 8 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        --top-module rdoq_tb --timescale 1ns/1ps \
        --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style --Mdir "$build/obj" -o rdoq_tb \
        "${defines[@]}" "${patched[@]}" -f tb/rdoq_tb.f "$build/kit_cells.v" > "$build/build.log" 2>&1; then
    grep -m 5 '%Error' "$build/build.log"
    echo "build failed, see $build/build.log"
    exit 1
fi

# Runs
# Logs of the zeros start are RUN.log, those of other starts RUN.START.log.
items=$runs
for run in $slow_runs; do
    items="$items $run@$slow_period_ns"
done
failed=0
for start in $starts; do
    case $start in
        zeros) state=""; suffix="" ;;
        ones)  state="+verilator+rand+reset+1"; suffix=".ones" ;;
        *)     state="+verilator+rand+reset+2 +verilator+seed+${start#seed}"; suffix=".$start" ;;
    esac
    for item in $items; do
        run=${item%@*}
        period=$period_ns
        [ "$item" = "$run" ] || period=${item#*@}
        log="$build/$item$suffix.log"
        begin=$(date +%s%N)
        # shellcheck disable=SC2086
        "$build/obj/rdoq_tb" +test="$run" $state +period_ns="$period" > "$log" 2>&1
        status=$?
        milliseconds=$(( ($(date +%s%N) - begin) / 1000000 ))
        last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$' "$log" | tail -n 1)
        printf '%-14s %-8s %6d ms  %s\n' "$item" "$start" "$milliseconds" "$last"
        if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
            failed=1
        fi
    done
done

# Figures of the first start
first=${starts%% *}
suffix=""
[ "$first" = zeros ] || suffix=".$first"
for run in $runs; do
    grep '^FIGURE' "$build/$run$suffix.log" | sed "s/^/$(printf '%-14s ' "$run")/"
done

exit $failed
