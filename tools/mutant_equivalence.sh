#!/bin/sh
# ----------------------------------------------------------------------------
# mutant_equivalence.sh  eqcheck job of a patched RTL against the RTL
# ----------------------------------------------------------------------------
set -u

work=$1
patch_file=$2
threads=$3
top=$4
shift 4

root=$(cd "$(dirname "$0")/.." && pwd)
lib_dir=$PLATFORM_DIR/lib/NLDM
inputs=$work/inputs

# eqcheck refuses paths through links and inputs in its working folder, so
# it runs in the real folder with everything one folder below
case $work in
    /*) ;;
    *)  echo "mutant equivalence: $work is not an absolute path"; exit 5 ;;
esac
if [ "$(readlink -m "$work")" != "$work" ]; then
    echo "mutant equivalence: $work passes through a link"
    exit 5
fi
if [ ! -r "$patch_file" ]; then
    echo "mutant equivalence: no $patch_file"
    exit 5
fi

# The block, from its raw resets, or one module from its synchronous reset
# with every port free. scan_out is tied low in the RTL, so it is taken off
# both sides of the block.
case $top in
    rdoq)
        removed_port="--remove-port scan_out"
        clocks="['core_clk', 'fab_clk']"
        resets="{core_rst_n: 0, fab_rst_n: 0}"
        constants="{scan_en: 0, scan_mode: 0}"
        ;;
    rdoq_core_access)
        removed_port=""
        clocks="['clk']"
        resets="{rst: 1}"
        constants="{scan_en: 0}"
        ;;
    *)
        echo "mutant equivalence: no job for top $top"
        exit 5
        ;;
esac

rm -rf "$inputs" "$work"/eqcheck.work.*
mkdir -p "$inputs/original" "$inputs/mutant"
cp -r "$root/rtl" "$inputs/original/"
cp -r "$root/rtl" "$inputs/mutant/"

# ============================================================================
# Mutant
# ============================================================================

if ! patch -s -d "$inputs/mutant" -p1 < "$patch_file"; then
    echo "mutant equivalence: $patch_file does not apply to rtl/"
    exit 5
fi
if diff -r -q "$inputs/original/rtl" "$inputs/mutant/rtl" > /dev/null; then
    echo "mutant equivalence: $patch_file changes nothing"
    exit 5
fi

# ============================================================================
# Libraries
# ============================================================================

# Slow corner cells of every Vt, SRAM macros last
libraries=""
for vt in LVT RVT SLVT; do
    for file in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                SEQ_${vt}_SS_nldm_220123.lib; do
        libraries="$libraries $lib_dir/asap7sc7p5t_$file"
    done
done
for macro in fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_256x256; do
    libraries="$libraries $lib_dir/$macro.lib"
done
for library in $libraries; do
    if [ ! -r "$library" ]; then
        echo "mutant equivalence: no $library"
        exit 5
    fi
done

# ============================================================================
# Reference and netlist
# ============================================================================

# The original RTL is written flat as the reference, with the macros as
# boxes compared at their pins. eqcheck reads word cells in the reference
# alone, so the mutant is synthesized for area with every register kept
# as in the RTL.
lib_options=""
for library in $libraries; do
    lib_options="$lib_options --lib $library"
done
if ! gatesyn ref --top "$top" $removed_port --findings "$work/reference_findings.txt" $lib_options \
        -o "$inputs/reference.v" "$@" "$inputs/original"/rtl/*.v > "$work/reference.log" 2>&1; then
    tail -5 "$work/reference.log"
    echo "mutant equivalence: the reference could not be written"
    exit 5
fi
if ! gatesyn --top "$top" $lib_options --threads "$threads" --same-polarity --registers keep \
        --dont-use 'SDF*' --stages "$inputs/stages" -o "$inputs/mutant_full.v" \
        "$@" "$inputs/mutant"/rtl/*.v > "$work/mutant.log" 2>&1; then
    tail -5 "$work/mutant.log"
    echo "mutant equivalence: the mutant could not be synthesized"
    exit 5
fi
if [ -z "$removed_port" ]; then
    mv "$inputs/mutant_full.v" "$inputs/mutant.v"
elif ! tclsh "$root/scripts/remove_output_port.tcl" "$inputs/mutant_full.v" scan_out "$inputs/mutant.v" \
        > "$work/remove_port.log" 2>&1; then
    tail -5 "$work/remove_port.log"
    echo "mutant equivalence: scan_out could not be taken off the mutant"
    exit 5
fi

# ============================================================================
# Job
# ============================================================================

# Sequential from reset, then every input free but scan, which is held in
# functional mode. Mode replace is one way, each power-up of the mutant
# against one of the original, so the registers without a reset (the
# configuration copy among them) may start anywhere. The RTL reads past the end of two arrays, so an x of the
# original may take any value (golden_x: dont_care). The two clocks are
# asynchronous, so control_rule is off.
library_list=$(printf "'%s', " $libraries)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/mutant.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${library_list%, }]
mode: replace
reset: $resets
reset_cycles: 8
golden_x: dont_care
coarse_cells: true
clock: $clocks
control_rule: off
constants: $constants
hints: ['inputs/stages']
budget_wall_s: 240
threads: $threads
report_json: report.json
log_file: eqcheck.log
trace_vcd: difference.vcd
JOB

# ============================================================================
# Proof
# ============================================================================

cd "$work" || exit 5
start=$(date +%s)
eqcheck --config job.yaml > run.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -E "Verdict:|Found difference for" run.log | sed 's/^\(\[[^]]*\] \)*//' | cut -c1-1000
echo "FIGURE mutant_equivalence_seconds $seconds"
echo "FIGURE mutant_equivalence_exit $status"
exit $status
