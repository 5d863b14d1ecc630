#!/bin/bash
# View checks on the built views and on doctored copies

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
pd_build=${PD_BUILD:-build/pd}
views=${VIEWS_DIR:-build/views}
sdc=${VIEWS_SDC:-$views/work/jtp_views.sdc}
work=${WORK:-build/tests/views}
doctor=tests/cases/views/doctor.py
pnr=${PNR:?PNR must give the layout command line, as the Makefile does}
mkdir -p "$work"
passed=0
failed=0

# Run one case and compare its verdict and a line of its output with what it must give
expect() {
  local verdict=$1 pattern=$2 name=$3
  shift 3
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  local seen=PASS
  [ $status -ne 0 ] && seen=FAIL
  if [ "$seen" = "$verdict" ] && grep -q -- "$pattern" "$work/$name.log"; then
    echo "test_views: $name: $seen as it must: $(grep -m1 -- "$pattern" "$work/$name.log")"
    passed=$((passed + 1))
  else
    echo "test_views: $name: WRONG, exit $status, must $verdict and print '$pattern'"
    tail -8 "$work/$name.log"
    failed=$((failed + 1))
  fi
}

# Make a doctored copy of a view, or count the case as failed
spoil() {
  local case=$1 source=$2 target=$3
  if ! python3 $doctor "$case" "$source" "$target" > "$work/$case.doctor.log" 2>&1; then
    echo "test_views: $case: WRONG, the doctored copy could not be made"
    cat "$work/$case.doctor.log"
    failed=$((failed + 1))
    return 1
  fi
}

# Abstract pins: the built view, a missing pin, a pin on another layer and on another edge
lef=$views/jtp_top.lef
def=$pd_build/final.def
expect PASS "check_view_lef: PASS" lef_good python3 scripts/check_view_lef.py "$lef" "$def"
spoil lef_missing_pin "$lef" "$work/lef_missing_pin.lef" &&
  expect FAIL "csi_tvalid is in the DEF, not in the LEF" lef_missing_pin \
    python3 scripts/check_view_lef.py "$work/lef_missing_pin.lef" "$def"
spoil lef_layer "$lef" "$work/lef_layer.lef" &&
  expect FAIL "phy_valid on M5 in the LEF, M4 in the DEF" lef_layer \
    python3 scripts/check_view_lef.py "$work/lef_layer.lef" "$def"
spoil lef_side "$lef" "$work/lef_side.lef" &&
  expect FAIL "csi_tvalid on the east edge in the LEF, the west edge in the DEF" lef_side \
    python3 scripts/check_view_lef.py "$work/lef_side.lef" "$def"
expect FAIL "check_view_lef: FAIL missing input" lef_missing_input \
  python3 scripts/check_view_lef.py "$work/none.lef" "$def"

# Port arcs at the slow corner: the built view, a late setup, an early clock-to-output, an
# output capacitance 10 fF too large, a missing hold arc and an arc of a port that is held constant
lib=$views/jtp_top_ss.lib
figures=$views/check/timing_ss.txt
expect PASS "check_view_liberty: PASS" lib_good python3 scripts/check_view_liberty.py "$lib" "$figures" --sdc "$sdc"
spoil lib_setup "$lib" "$work/lib_setup.lib" &&
  expect FAIL "csi_tvalid *setup rise .* FAIL" lib_setup \
    python3 scripts/check_view_liberty.py "$work/lib_setup.lib" "$figures" --sdc "$sdc"
spoil lib_clock_to_output "$lib" "$work/lib_clock_to_output.lib" &&
  expect FAIL "phy_valid *late rise .* FAIL" lib_clock_to_output \
    python3 scripts/check_view_liberty.py "$work/lib_clock_to_output.lib" "$figures" --sdc "$sdc"
spoil lib_output_capacitance "$lib" "$work/lib_output_capacitance.lib" &&
  expect FAIL "phy_valid *late rise .* FAIL" lib_output_capacitance \
    python3 scripts/check_view_liberty.py "$work/lib_output_capacitance.lib" "$figures" --sdc "$sdc"
spoil lib_missing_hold "$lib" "$work/lib_missing_hold.lib" &&
  expect FAIL "rst_n has no hold rise arc to clk" lib_missing_hold \
    python3 scripts/check_view_liberty.py "$work/lib_missing_hold.lib" "$figures" --sdc "$sdc"
spoil lib_untimed_arc "$lib" "$work/lib_untimed_arc.lib" &&
  expect FAIL "scan_en has a setup rise arc to clk in the Liberty, which the timer does not time" \
    lib_untimed_arc python3 scripts/check_view_liberty.py "$work/lib_untimed_arc.lib" "$figures" --sdc "$sdc"
expect FAIL "check_view_liberty: FAIL missing input" lib_missing_figures \
  python3 scripts/check_view_liberty.py "$lib" "$work/none.txt" --sdc "$sdc"
expect FAIL "has set_driving_cell" lib_driven_ports \
  python3 scripts/check_view_liberty.py "$lib" "$figures" --sdc constraints/jtp_func.sdc

# Arc mending at the slow corner: on the model as the writer gave it, the step rewrites the
# falling setup of csi_tvalid; where the writer's hold of csi_tvalid is 1 ps off the timer, though
# its path takes no arc between two outputs of one cell, the step must refuse the model
written=$views/work/jtp_top_ss.written.lib
arcs() {
  ARCS_SOURCE=$1 ARCS_TARGET=$2 PD_BUILD=$pd_build VIEWS_DIR=$views VIEWS_SDC=$sdc \
    $pnr tests/cases/views/view_arcs.tcl
}
expect PASS "rewrote csi_tvalid setup fall to clk" arcs_good arcs "$written" "$work/arcs_good.lib"
spoil written_hold "$written" "$work/written_hold.lib" &&
  expect FAIL "csi_tvalid hold rise to clk: the writer's table and the timer differ by 1.00 ps" \
    written_hold arcs "$work/written_hold.lib" "$work/written_hold_mended.lib"
expect FAIL "view_arcs: FAIL the model has no pin csi_tvalid" arcs_no_pin arcs /dev/null "$work/arcs_no_pin.lib"

# Layout layers: the built view and a copy with one shape on M8
gds=$views/jtp_top.gds
expect PASS "check_gds_layers: PASS" gds_good python3 scripts/check_gds_layers.py "$gds"
spoil gds_m8 "$gds" "$work/gds_m8.gds" &&
  expect FAIL "1 shapes on M8" gds_m8 python3 scripts/check_gds_layers.py "$work/gds_m8.gds"
rm -f "$work/gds_m8.gds"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
