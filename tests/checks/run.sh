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

# Run the groups named as arguments, or every group
groups=${*:-scan four_state frame cells clocks}
for group in $groups; do
  case $group in
    scan | four_state | frame | cells | clocks) ;;
    *) echo "test_checks: FAIL no group $group"; exit 1 ;;
  esac
done
wanted() {
  [[ " $groups " == *" $1 "* ]]
}

# Scan shift
if wanted scan; then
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
fi

# Four-state reset run: a gate shut during reset, and no reset at all
if wanted four_state; then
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
fi

# Frame time: a measured frame under 180 us passes, one of exactly 180 us fails
if wanted frame; then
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
fi

# Cell count, on databases made here
if wanted cells && [ -z "$PNR" ]; then
  echo "test_checks: FAIL PNR does not name the layout tool, so the cell count cases cannot run"
  wrong=$((wrong + 1))
elif wanted cells; then
  for setting in "84000 0 PASS" "70000 0 FAIL" "84000 10 FAIL"; do
    read -r count unplaced verdict <<< "$setting"
    name=cells_${count}_${unplaced}
    CASE_CELLS=$count CASE_UNPLACED=$unplaced CASE_OUT="$work/$name.odb" \
      $PNR tests/checks/make_cell_db.tcl > "$work/$name.make.log" 2>&1
    pattern="cell_count: $verdict"
    expect $verdict "$pattern" "$name" env CHECK_DB="$work/$name.odb" $PNR scripts/cell_count.tcl
  done
  expect FAIL "cell_count: FAIL missing input" cells_missing env CHECK_DB="$work/none.odb" $PNR scripts/cell_count.tcl
fi

# Clock report on the layout as routed, and on copies with a register off its tree, the aclk
# delay stages bypassed, both clocks 150 ps late at the ports, and no TT views
if wanted clocks && [ -z "$PNR" ]; then
  echo "test_checks: FAIL PNR does not name the layout tool, so the clock cases cannot run"
  wrong=$((wrong + 1))
elif wanted clocks && [ ! -f "$layout_db" ]; then
  echo "test_checks: FAIL no layout database $layout_db for the clock cases"
  wrong=$((wrong + 1))
elif wanted clocks; then
  echo "test_checks: clock cases on $layout_db"
  # Judge the good case on extracted wires, as make check-clocks does: placement estimates put
  # aclk 15.5 ps before clk at FF on the routed layout of commit a84b3f1, where extraction reads 4.7 ps
  expect PASS "clock_report: PASS" clocks_good env CHECK_DB="$layout_db" CHECK_WORK="$work/clocks_good" \
    $PNR scripts/clock_report.tcl

  CHECK_DB=$layout_db CHECK_OUT="$work/clocks_register.odb" CASE_FAULT=register \
    $PNR tests/checks/unbalance_clock.tcl > "$work/clocks_register.make.log" 2>&1
  register=$(sed -n 's/^unbalance_clock: \(.*\) now clocked.*/\1/p' "$work/clocks_register.make.log")
  expect FAIL "FAIL clk skew" clocks_register env CHECK_DB="$work/clocks_register.odb" \
    CHECK_PARASITICS=estimate $PNR scripts/clock_report.tcl
  if [ -z "$register" ] || ! grep "FAIL clk skew" "$work/clocks_register.log" | grep -q -F "from $register to"; then
    echo "test_checks: clocks_register: WRONG, the moved register '$register' is not the earliest one reported"
    wrong=$((wrong + 1))
  fi

  CHECK_DB=$layout_db CHECK_OUT="$work/clocks_aclk_root.odb" CASE_FAULT=aclk_root \
    $PNR tests/checks/unbalance_clock.tcl > "$work/clocks_aclk_root.make.log" 2>&1
  expect FAIL "FAIL aclk mean less clk mean -" clocks_aclk_root env CHECK_DB="$work/clocks_aclk_root.odb" \
    CHECK_PARASITICS=estimate $PNR scripts/clock_report.tcl

  printf 'source constraints/jtp_func.sdc\nset_clock_latency -source 150 [get_clocks {clk aclk}]\n' \
    > "$work/clocks_late.sdc"
  expect FAIL "FAIL clk insertion delay" clocks_late env CHECK_DB="$layout_db" CHECK_SDC="$work/clocks_late.sdc" \
    CHECK_PARASITICS=estimate $PNR scripts/clock_report.tcl

  mkdir -p "$work/clocks_no_tt/lib/NLDM"
  ln -sf "$PLATFORM_DIR"/lib/NLDM/*_SS_* "$PLATFORM_DIR"/lib/NLDM/*_FF_* "$PLATFORM_DIR/lib/NLDM/fakeram_256x64.lib" \
    "$work/clocks_no_tt/lib/NLDM/"
  expect FAIL "FAIL missing input, no .* view for corner TT" clocks_no_tt env CHECK_DB="$layout_db" \
    PLATFORM_DIR="$work/clocks_no_tt" CHECK_PARASITICS=estimate $PNR scripts/clock_report.tcl
  expect FAIL "clock_report: FAIL missing input" clocks_missing env CHECK_DB="$work/none.odb" \
    $PNR scripts/clock_report.tcl
fi

if [ $wrong -ne 0 ]; then
  echo "test_checks: FAIL $wrong of $cases cases wrong"
  exit 1
fi
echo "test_checks: PASS $cases cases"
