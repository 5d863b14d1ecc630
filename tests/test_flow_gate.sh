#!/bin/sh
# Flow gate on planted faults and on the real pending list
set -u
cd "$(dirname "$0")/.."
work=${PD_BUILD:-build/pd}/gate_test
mkdir -p "$work"
failed=0

# Run the gate on one case and hold its verdict and the line that it must print
run_case() {
  name=$1
  verdict=$2
  line=$3
  shift 3
  echo "test_flow_gate: $name"
  if env "$@" ${PNR:?PNR is not set} scripts/flow_gate.tcl > "$work/$name.log" 2>&1; then
    got=pass
  else
    got=fail
  fi
  if [ "$got" != "$verdict" ]; then
    grep '^gate' "$work/$name.log" | tail -20
    echo "test_flow_gate: $name: the gate gave $got, expected $verdict"
    failed=1
  elif ! grep -q "^gate: $line" "$work/$name.log"; then
    grep '^gate' "$work/$name.log" | tail -20
    echo "test_flow_gate: $name: no line 'gate: $line'"
    failed=1
  else
    grep "^gate: $line" "$work/$name.log" | head -1
  fi
}

# Write the pending lists and constraints of the cases
setup_rows="jtp:slack:setup/func/SS          -1.3 ps, every setup miss at SS listed
jtp:slack:output_setup/func/SS   -1.3 ps, every output setup miss at SS listed"
printf '%s\n' "$setup_rows" > "$work/pending_setup"
printf '%s\n' "$setup_rows" "jtp:slack  -1.3 ps with no item" > "$work/pending_bare"
printf '%s\n' "$setup_rows" "jtp:slack:hold/func/FF  hold miss without its figure" > "$work/pending_no_figure"
printf '%s\n' "$setup_rows" "final:slack:hold/func/FF  -80 ps, a row of another stage" \
  "final:slack:hold/func/SS  -80 ps, a row of another stage" > "$work/pending_other_stage"
# Plant a hold miss of about 52 ps and a setup miss of about 100 ps by raising the uncertainty from
# the constraints' 8 and 21 ps. The copies keep the file's name, which gives the mode.
sdc=$(basename "${PD_SDC:?PD_SDC is not set}")
mkdir -p "$work/hold_60ps" "$work/setup_121ps"
cp "$PD_SDC" "$work/hold_60ps/$sdc"
echo "set_clock_uncertainty -hold 60 [all_clocks]" >> "$work/hold_60ps/$sdc"
cp "$PD_SDC" "$work/setup_121ps/$sdc"
echo "set_clock_uncertainty -setup 121 [all_clocks]" >> "$work/setup_121ps/$sdc"

run_case router_violation fail "unlisted jtp:routing, 1 router violations" \
  GATE_PENDING=tests/cases/gate/pending_none GATE_DRC=tests/cases/gate/route_drc_bad.rpt
run_case bare_slack_row fail "FAIL, the pending row jtp:slack must name one slack item" \
  GATE_PENDING="$work/pending_bare"
run_case row_without_figure fail "FAIL, the pending row jtp:slack:hold/func/FF must open with its figure" \
  GATE_PENDING="$work/pending_no_figure"
run_case hold_miss_with_setup_listed fail "unlisted jtp:slack:hold/func/" \
  GATE_PENDING="$work/pending_setup" PD_SDC="$work/hold_60ps/$sdc"
run_case hold_miss_with_other_stage_listed fail "unlisted jtp:slack:hold/func/" \
  GATE_PENDING="$work/pending_other_stage" PD_SDC="$work/hold_60ps/$sdc"
run_case setup_miss_below_figure fail "worse than listed jtp:slack:output_setup/func/SS" \
  GATE_PENDING="$work/pending_setup" PD_SDC="$work/setup_121ps/$sdc"
run_case real_rows pass "PASS"

if [ "$failed" -ne 0 ]; then
  echo "test_flow_gate: FAIL"
  exit 1
fi
echo "test_flow_gate: PASS"
