#!/bin/bash
# ----------------------------------------------------------------------------
# run_bench.sh  Build the testbench once and run every run
# ----------------------------------------------------------------------------
set -u

build=${1:-/var/cache/rdoq-tb}
root=$(cd "$(dirname "$0")/.." && pwd)
period_ns=1.25
runs="workload latency long_short zero_branch edges thresholds classes backpressure ahb reset_core reset_fab"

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

# Build
cd "$root" || exit 1
if ! verilator --binary --timing -j 4 --top-module rdoq_tb --timescale 1ns/1ps \
        -Wno-fatal -Wno-lint -Wno-style --Mdir "$build/obj" -o rdoq_tb \
        -f tb/rdoq_tb.f "$build/kit_cells.v" > "$build/build.log" 2>&1; then
    grep -m 5 '%Error' "$build/build.log"
    echo "build failed, see $build/build.log"
    exit 1
fi

# Runs
failed=0
for run in $runs; do
    log="$build/$run.log"
    start=$(date +%s%N)
    "$build/obj/rdoq_tb" +test="$run" +period_ns="$period_ns" > "$log" 2>&1
    status=$?
    milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
    last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$' "$log" | tail -n 1)
    printf '%-14s %6d ms  %s\n' "$run" "$milliseconds" "$last"
    if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
        failed=1
    fi
done

# Figures
for run in $runs; do
    grep '^FIGURE' "$build/$run.log" | sed "s/^/$(printf '%-14s ' "$run")/"
done

exit $failed
