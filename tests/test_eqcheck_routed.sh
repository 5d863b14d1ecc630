#!/bin/bash
# Routed equivalence against a broken netlist

set -u
cd "$(dirname "$0")/.."
make=${MAKE:-make}
netlist=${1:-build/pd/routed.v}
work=${2:-build/eqcheck-routed/mutant}
passed=0
failed=0

# Swap the first two-input NAND for a NOR with the same pins
echo "test_eqcheck_routed: swapping one gate of $netlist"
rm -rf "$work" && mkdir -p "$work"
sed '0,/^ NAND2xp5_ASAP7_75t_\(L\|SL\) /s// NOR2xp33_ASAP7_75t_\1 /' "$netlist" > "$work/netlist.v"
changed=$(diff "$netlist" "$work/netlist.v" | grep -c '^>')
if [ "$changed" -ne 1 ]; then
  echo "test_eqcheck_routed: FAIL expected one changed line, found $changed"
  echo "0 passed, 1 failed"
  exit 1
fi
diff "$netlist" "$work/netlist.v" | grep '^[<>]'

# Run the check on the copy, which must find a difference and not merely give up
echo "test_eqcheck_routed: running the equivalence check on the copy"
$make --no-print-directory eqcheck-routed EQCHECK_ROUTED_NETLIST="$work/netlist.v" \
  EQCHECK_ROUTED_DIR="$work/check" > "$work/make.log" 2>&1
status=$?
verdict=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1])).get('exit_code', 'none'))" \
  "$work/check/report.json" 2>/dev/null || echo none)
tail -3 "$work/make.log"
if [ "$status" -ne 0 ] && [ "$verdict" = 1 ]; then
  echo "test_eqcheck_routed: PASS the swapped gate was found (exit code $verdict)"
  passed=$((passed + 1))
else
  echo "test_eqcheck_routed: FAIL make exit $status, check exit code $verdict, expected a difference"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
