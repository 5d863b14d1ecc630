#!/bin/bash
# Project checks on cases that must pass and cases that must fail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK:-$root/build/checks/tests}
cells=${CELL_MODELS:-$root/build/checks/cells/asap7_cells.v}
layout_db=${CLOCK_CASE_DB:-$root/build/pd/routed.odb}
cd "$root"
mkdir -p "$work"
wrong=0
cases=0

# Run one case and compare its verdict and a line of its output with what it must give
expect() {
  local verdict=$1 pattern=$2 name=$3
  shift 3
  cases=$((cases + 1))
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  local seen=PASS
  [ $status -ne 0 ] && seen=FAIL
  if [ "$seen" = "$verdict" ] && grep -q -- "$pattern" "$work/$name.log"; then
    echo "test_checks: $name: $seen as it must"
  else
    echo "test_checks: $name: WRONG, exit $status, must $verdict and print '$pattern'"
    tail -8 "$work/$name.log"
    wrong=$((wrong + 1))
  fi
}

# Scan shift
python3 tests/checks/scan_cases.py "$work/scan"
for fault in good open crossed clock gate; do
  verdict=FAIL
  pattern="scan_shift: FAIL"
  case $fault in
    good) verdict=PASS; pattern="scan_shift: PASS 16 chains, 72 flip-flops" ;;
    open) pattern="chain 5 broken" ;;
    crossed) pattern="chain 2 carries the data of chain 3" ;;
    clock) pattern="chain 4 changes clock" ;;
    gate) pattern="chain 0 broken" ;;
  esac
  expect $verdict "$pattern" "scan_$fault" python3 scripts/scan_shift.py "$work/scan/scan_$fault.v" \
    --cells "$cells" --models --work "$work/scan/$fault"
done
expect FAIL "scan_shift: FAIL missing input" scan_missing python3 scripts/scan_shift.py "$work/scan/none.v" \
  --cells "$cells" --models --work "$work/scan/missing"

# Four-state reset run: a gate shut during reset, and no reset at all
stand_in=tests/cases/checks/four_state_top.sv
sed 's/output_enable || reset/output_enable \&\& !reset/' $stand_in > "$work/four_state_shut.sv"
expect PASS "four_state: PASS rtl run" four_state_good env RTL_FILES=$stand_in WORK="$work/four_state_good" \
  scripts/four_state.sh rtl
expect FAIL "phy_valid is x" four_state_shut env RTL_FILES="$work/four_state_shut.sv" \
  WORK="$work/four_state_shut" scripts/four_state.sh rtl
expect FAIL "phy_valid is x" four_state_no_reset env RTL_FILES=$stand_in WORK="$work/four_state_no_reset" \
  scripts/four_state.sh rtl +reset_edges=0
python3 tests/checks/four_state_gates.py "$work/gates"
expect PASS "four_state: PASS gate run" four_state_gates_good env CELL_MODELS="$cells" \
  WORK="$work/four_state_gates_good" scripts/four_state.sh gate "$work/gates/four_state_gates_good.v"
expect FAIL "phy_valid is x" four_state_gates_shut env CELL_MODELS="$cells" \
  WORK="$work/four_state_gates_shut" scripts/four_state.sh gate "$work/gates/four_state_gates_shut.v"
expect FAIL "four_state: FAIL missing input" four_state_missing env RTL_FILES="$work/none.sv" \
  WORK="$work/four_state_missing" scripts/four_state.sh rtl

# Frame time: a measured frame under 180 us passes, one of exactly 180 us fails
good_log=tests/cases/checks/long_frame_pass.log
sed 's/long_frame_cycles 255000/long_frame_cycles 259200/' $good_log > "$work/long_frame_slow.log"
sed 's/long_frame_cycles 255000/long_frame_cycles 259100/' $good_log > "$work/long_frame_close.log"
grep -v long_frame_tone_groups $good_log > "$work/long_frame_short.log"
sed 's/long_frame_tone_groups 1000/long_frame_tone_groups 999/' $good_log > "$work/long_frame_count.log"
sed 's/BENCH PASS/BENCH FAIL: lost beat/' $good_log > "$work/long_frame_failed.log"
expect PASS "177.08 us" frame_good python3 scripts/frame_time.py $good_log
expect FAIL "180.00 us" frame_slow python3 scripts/frame_time.py "$work/long_frame_slow.log"
expect PASS "179.93 us" frame_close python3 scripts/frame_time.py "$work/long_frame_close.log"
expect FAIL "0 lines of FIGURE long_frame_tone_groups" frame_short python3 scripts/frame_time.py "$work/long_frame_short.log"
expect FAIL "not 1000" frame_count python3 scripts/frame_time.py "$work/long_frame_count.log"
expect FAIL "did not pass" frame_failed python3 scripts/frame_time.py "$work/long_frame_failed.log"
expect FAIL "missing input" frame_missing python3 scripts/frame_time.py "$work/none.log"

# Cell count, on databases made here, and the clock report, on a copy of the layout with the
# register behind phy_valid taken off its tree
if [ -z "$PNR" ]; then
  echo "test_checks: FAIL PNR does not name the layout tool, so the database checks cannot run"
  wrong=$((wrong + 1))
else
  for setting in "84000 0 PASS" "70000 0 FAIL" "84000 10 FAIL"; do
    read -r count unplaced verdict <<< "$setting"
    name=cells_${count}_${unplaced}
    CASE_CELLS=$count CASE_UNPLACED=$unplaced CASE_OUT="$work/$name.odb" \
      $PNR tests/checks/make_cell_db.tcl > "$work/$name.make.log" 2>&1
    pattern="cell_count: $verdict"
    expect $verdict "$pattern" "$name" env CHECK_DB="$work/$name.odb" $PNR scripts/cell_count.tcl
  done
  expect FAIL "cell_count: FAIL missing input" cells_missing env CHECK_DB="$work/none.odb" $PNR scripts/cell_count.tcl

  if [ ! -f "$layout_db" ]; then
    echo "test_checks: FAIL no layout database $layout_db for the clock report case"
    wrong=$((wrong + 1))
  else
    CHECK_DB=$layout_db CHECK_OUT="$work/unbalanced.odb" $PNR tests/checks/unbalance_clock.tcl \
      > "$work/unbalance.log" 2>&1
    register=$(sed -n 's/^unbalance_clock: \(.*\) now clocked.*/\1/p' "$work/unbalance.log")
    expect FAIL "more than 30 ps" clocks_unbalanced env CHECK_DB="$work/unbalanced.odb" \
      CHECK_PARASITICS=estimate $PNR scripts/clock_report.tcl
    if [ -z "$register" ] || ! grep "ps from the clk mean" "$work/clocks_unbalanced.log" | grep -q -F "$register"; then
      echo "test_checks: clocks_unbalanced: WRONG, the moved register '$register' is not the one reported"
      wrong=$((wrong + 1))
    fi
  fi
  expect FAIL "clock_report: FAIL missing input" clocks_missing env CHECK_DB="$work/none.odb" \
    $PNR scripts/clock_report.tcl
fi

if [ $wrong -ne 0 ]; then
  echo "test_checks: FAIL $wrong of $cases cases wrong"
  exit 1
fi
echo "test_checks: PASS $cases cases"
