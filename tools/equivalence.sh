#!/usr/bin/env bash
set -euo pipefail
if [[ $# -lt 2 || $# -gt 3 ]]; then
    echo "usage: $0 WORK_DIR NETLIST [STAGES_DIR] (with TOP, TAPS, RTL_FILES, SLOW_LIBS, THREADS, EQUIVALENCE_BUDGET set)"
    exit 2
fi

# eqcheck refuses a path through a symbolic link and inputs in its working folder.
work=$(realpath -m "$1")
report="$work.rpt"
rm -rf "$work" "$report"
mkdir -p "$work/in"

fail() {
    echo "FAIL equivalence: $1" | tee "$report"
    exit 1
}

[[ -f $2 ]] || fail "no netlist $2"
netlist=$(realpath "$2")
reference_name=${EQUIVALENCE_REFERENCE:-the RTL}

# Register clones of placement (CLONE_LIST) are merged into their sources first, since the
# tool finds no partner for a copy in the RTL; scripts/merge_clones.py merges only a clone
# whose inputs come from its source's nets.
candidate=$netlist
if [[ -n ${CLONE_LIST:-} ]]; then
    python3 scripts/merge_clones.py --clones "$CLONE_LIST" "$netlist" "$work/merged.v" > "$work/merge.log" 2>&1 \
        || fail "the clones could not be merged: $(tail -1 "$work/merge.log")"
    candidate=$work/merged.v
fi

# The scan outputs are taken off both sides, and the scan controls are held at 0 below.
python3 scripts/remove_ports.py --top "$TOP" --port scan_out "$candidate" "$work/in/net.v" \
    || fail "the scan outputs could not be taken off $netlist"

# The stages of synthesis guide the search. They belong to the RTL that was synthesized,
# so a proof against other RTL (an earlier release) runs without them.
hints=""
if [[ $# -eq 3 ]]; then
    [[ -d $3 ]] || fail "no stages folder $3"
    cp -r "$(realpath "$3")" "$work/in/stages"
    hints="hints: ['in/stages']"
fi

lib_args=()
lib_list=()
for lib in $SLOW_LIBS; do
    lib_args+=(--lib "$lib")
    lib_list+=("'$lib'")
done
gatesyn ref --top "$TOP" -G "TAPS=$TAPS" "${lib_args[@]}" --remove-port scan_out --threads "$THREADS" \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1 \
    || fail "the reference could not be written from the RTL, see $work/ref.log"

# Two clocks: the control rule is off, so glitches and crossings are not judged here.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [$(IFS=,; echo "${lib_list[*]}")]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk_dsp, clk_cfg]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
$hints
report_json: report.json
log_file: eqcheck.log
budget_wall_s: $EQUIVALENCE_BUDGET
threads: $THREADS
EOF

# Only exit 0 is a proof: 1 is a difference, 2 no answer within the budget, 3 to 5 a refusal.
# The report lists every compare point that is not proven. An undecided run names them all,
# because the tool proves the outputs and the pins of macros and clock gates together and
# keeps no partial result.
status=0
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
verdict=$(grep -h -o 'Verdict: .*' "$work/run.log" | tail -1 || true)
python3 tools/equivalence_report.py --result "$work/report.json" --status $status --netlist "$netlist" \
    --reference "$work/in/ref.v" --against "$reference_name" --top "$TOP" "${lib_args[@]}" --report "$report" \
    || echo "the report of the run could not be written"
if [[ $status -ne 0 ]]; then
    echo "FAIL equivalence (exit $status): ${verdict:-no verdict}, see $work/run.log and $report"
    exit 1
fi
echo "PASS equivalence: $verdict"
