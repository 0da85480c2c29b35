#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
set -euo pipefail

kind=$1
netlist=$2
work=$3
threads=${CHECK_THREADS:-4}
budget=${EQUIV_BUDGET_S:-600}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}

if [ ! -f "$netlist" ]; then
    echo "equiv: no netlist $netlist"
    exit 1
fi

# Resolve links, since eqcheck refuses a path through one
mkdir -p "$work/inputs"
work=$(realpath "$work")
netlist=$(realpath "$netlist")
rm -f "$work/inputs/"* "$work/report.json" "$work/eqcheck.log"

# Libraries as synthesis reads them, slow corner, three flavours, macros last
libraries=()
for flavour in RVT LVT SLVT; do
    for group in INVBUF_${flavour}_SS_nldm_220122.lib.gz SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
                 AO_${flavour}_SS_nldm_211120.lib.gz OA_${flavour}_SS_nldm_211120.lib.gz \
                 SEQ_${flavour}_SS_nldm_220123.lib; do
        libraries+=("$(realpath "$platform/lib/NLDM/asap7sc7p5t_$group")")
    done
done
for macro in $MACROS; do
    libraries+=("$(realpath "$platform/lib/NLDM/$macro.lib")")
done

# Take the scan outputs off the reference of a layout
# The chains drive scan_out in a layout, where the RTL ties it to 0.
removed=()
if [ "$kind" = layout ]; then
    removed=(--remove-port scan_out)
fi

# Write the reference from the RTL
# With GOLDEN_NETLIST set, the reference is that netlist instead, with its scan outputs made wires;
# the macros' boxes still come from the RTL's reference.
echo "equiv: writing the reference"
gatesyn ref --top "$DESIGN_TOP" -G "WALKERS=$WALKERS" $(printf -- '--lib %s ' "${libraries[@]}") \
    "${removed[@]}" --findings "$work/inputs/findings.txt" -o "$work/inputs/reference.v" $RTL_FILES \
    > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 1; }
golden=reference.v
coarse=true
if [ -n "${GOLDEN_NETLIST:-}" ]; then
    sed -e '0,/);/{/^\s*scan_out,$/d;s/,\s*scan_out);/);/}' \
        -e 's/^\(\s*\)output \[\([0-9]*\):0\] scan_out;/\1wire [\2:0] scan_out;/' \
        "$GOLDEN_NETLIST" > "$work/inputs/golden.v"
    if grep -q 'output .*scan_out;' "$work/inputs/golden.v"; then
        echo "equiv: could not take scan_out off $GOLDEN_NETLIST"
        exit 1
    fi
    golden=golden.v
    coarse=false
    echo "equiv: the reference is the netlist $GOLDEN_NETLIST"
fi

# Copy the netlist
# A layout copy loses its scan outputs and its fill and tap cells, which have no pins.
if [ "$kind" = layout ]; then
    sed -e '0,/);/{/^\s*scan_out,$/d;s/,\s*scan_out);/);/}' \
        -e 's/^\(\s*\)output \[\([0-9]*\):0\] scan_out;/\1wire [\2:0] scan_out;/' \
        -e '/^\s*\(FILLER\|DECAP\|TAPCELL\)[A-Za-z0-9]*_ASAP7_75t_[A-Z]* [^ ]* ();$/d' \
        "$netlist" > "$work/inputs/netlist.v"
    if grep -q 'output .*scan_out;' "$work/inputs/netlist.v"; then
        echo "equiv: could not take scan_out off $netlist"
        exit 1
    fi
else
    cp "$netlist" "$work/inputs/netlist.v"
fi

# Guide the search by the stages of synthesis, when they are there
hints=""
if [ -d "${STAGES_DIR:-}" ] && [ -z "${GOLDEN_NETLIST:-}" ]; then
    hints="hints: ['$(realpath "$STAGES_DIR")']"
fi

# Write the job
# Every clock is listed. With three clocks the rule against pulses on clocks and resets must be off,
# which leaves glitches and crossings to the crossing check of sign-off. The scan controls are held
# at their functional values. The reference holds x where the RTL reads past the end of a vector,
# and such an x may take any value.
{
    echo "input_paths:"
    echo "  - ['inputs/$golden', 'inputs/reference.v.boxes']"
    echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"
    echo "verilog_design1_top: '$DESIGN_TOP'"
    echo "verilog_design2_top: '$DESIGN_TOP'"
    echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: dont_care"
    echo "coarse_cells: $coarse"
    echo "clock: ['clk', 'hclk', 'tck']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0, test_mode: 0}"
    echo "$hints"
    echo "threads: $threads"
    echo "budget_wall_s: $budget"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# Prove, in the work folder itself
echo "equiv: proving $kind netlist, at most $budget s on $threads threads"
cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml 2>&1 | tee run.log || status=$?
echo "equiv: exit $status after $(( $(date +%s) - start )) s"
exit $status
