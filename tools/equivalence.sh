#!/bin/sh
# ----------------------------------------------------------------------------
# equivalence.sh  eqcheck job of a scan-stitched netlist against the RTL
# ----------------------------------------------------------------------------
set -u

work=$1
netlist=$2
stages=$3
threads=$4
shift 4

lib_dir=$PLATFORM_DIR/lib/NLDM
inputs=$work/inputs

# eqcheck refuses paths through links and inputs in its working folder, so
# it runs in the real folder with everything one folder below
case $work in
    /*) ;;
    *)  echo "equivalence: $work is not an absolute path"; exit 5 ;;
esac
if [ "$(readlink -m "$work")" != "$work" ]; then
    echo "equivalence: $work passes through a link"
    exit 5
fi
for path in "$netlist" "$stages/hints.lec"; do
    if [ ! -r "$path" ]; then
        echo "equivalence: no $path"
        exit 5
    fi
done

rm -rf "$inputs" "$work"/eqcheck.work.*
mkdir -p "$inputs"
cp "$netlist" "$inputs/netlist.v"
cp -r "$stages" "$inputs/stages"

# ============================================================================
# Libraries
# ============================================================================

# Cell functions are the same at every corner; the slow corner is the one
# synthesis reads, SRAMs last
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
        echo "equivalence: no $library"
        exit 5
    fi
done

# ============================================================================
# Reference
# ============================================================================

# scan_out is tied low in the RTL and driven by the chains in the netlist,
# so it is taken off both
reference_options="--top rdoq --remove-port scan_out --findings $work/reference_findings.txt"
for library in $libraries; do
    reference_options="$reference_options --lib $library"
done
if ! gatesyn ref $reference_options -o "$inputs/reference.v" "$@" > "$work/reference.log" 2>&1; then
    tail -5 "$work/reference.log"
    echo "equivalence: the reference could not be written"
    exit 5
fi

# ============================================================================
# Job
# ============================================================================

# The RTL reads past the end of a few arrays (reference_findings.txt, kind
# x), so an x of the RTL may take any value (golden_x: dont_care), which
# needs free registers: mode replace. The two clocks are asynchronous, so
# control_rule is off. Scan is held in functional mode.
library_list=$(printf "'%s', " $libraries)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: 'rdoq'
verilog_design2_top: 'rdoq'
liberty_files: [${library_list%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['core_clk', 'fab_clk']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
hints: ['inputs/stages']
budget_wall_s: 600
threads: $threads
report_json: report.json
log_file: eqcheck.log
JOB

# ============================================================================
# Proof
# ============================================================================

cd "$work" || exit 5
start=$(date +%s)
eqcheck --config job.yaml > run.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -E "Verdict:|Found difference for" run.log | sed 's/^.*\] //' | cut -c1-300
echo "FIGURE equivalence_seconds $seconds"
echo "FIGURE equivalence_exit $status"
exit $status
