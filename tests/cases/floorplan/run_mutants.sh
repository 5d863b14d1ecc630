#!/bin/sh
# Floorplan check against mutants: each must fail with its own message
set -u
floorplan=$1
placed=$2
work=$3
run=${PNR:-openroad -no_splash -exit}
mkdir -p "$work"
status=0
while read -r mutation database expected; do
  [ -z "$mutation" ] && continue
  echo "mutants: $mutation"
  MUTANT_FROM=$database MUTANT_TO=$work/$mutation.odb MUTATION=$mutation \
    $run tests/cases/floorplan/mutate.tcl > "$work/$mutation.mutate.log" 2>&1 || {
    echo "mutants: $mutation could not be made"; status=1; continue; }
  CHECK_DB=$work/$mutation.odb $run scripts/check_floorplan.tcl > "$work/$mutation.check.log" 2>&1
  check=$?
  if [ $check -ne 0 ] && grep -q "FAIL.*$expected" "$work/$mutation.check.log"; then
    echo "mutants: $mutation caught: $(grep -m1 "FAIL.*$expected" "$work/$mutation.check.log")"
  else
    echo "mutants: $mutation NOT caught"; status=1
  fi
done <<LIST
orientation $floorplan not flush with the north edge
pin_side $floorplan csi_tvalid is on the east edge
test_enable $floorplan test enable that is not scan_en
channel $floorplan enters a channel
chain $placed chain .* branches or stops
LIST
exit $status
