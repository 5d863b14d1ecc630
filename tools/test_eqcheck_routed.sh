#!/bin/bash
# Routed equivalence against a broken netlist

set -u
cd "$(dirname "$0")/.."
make=${MAKE:-make}
netlist=${1:-build/pd/routed.v}
work=${2:-build/eqcheck-routed/mutant}
passed=0
failed=0

# Swap the gate in front of the csi_tready flip-flop for its dual, an AOI for an OAI or a NAND
# for a NOR, so that the difference shows within a few cycles of reset
echo "test_eqcheck_routed: swapping one gate of $netlist"
rm -rf "$work" && mkdir -p "$work"
python3 - "$netlist" "$work/netlist.v" <<'PYTHON' || { echo "0 passed, 1 failed"; exit 1; }
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
instances = list(re.finditer(r"^ (\w+) (\S+)\s*\((.*?)\);", text, re.M | re.S))
driver = {}
for match in instances:
    output = re.search(r"\.Y\(([^()]*)\)", match.group(3))
    if output:
        driver[output.group(1).strip()] = match
flop = next((match for match in instances if "u_ingest.csi_tready" in match.group(2)), None)
if flop is None:
    sys.exit("test_eqcheck_routed: FAIL no csi_tready flip-flop in the netlist")
data = re.search(r"\.D\(([^()]*)\)", flop.group(3)).group(1).strip()
gate = driver[data]
duals = [("AOI", "OAI"), ("OAI", "AOI"), ("NAND", "NOR"), ("NOR", "NAND"), ("AO", "OA"), ("OA", "AO")]
cell = gate.group(1)
swapped = next((dual + cell[len(kind):] for kind, dual in duals if cell.startswith(kind)), None)
if swapped is None:
    sys.exit(f"test_eqcheck_routed: FAIL no dual for {cell} at {gate.group(2)}")
print(f"test_eqcheck_routed: {gate.group(2)} drives {flop.group(2)}, {cell} becomes {swapped}")
open(target, "w").write(text[:gate.start(1)] + swapped + text[gate.end(1):])
PYTHON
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
  EQCHECK_ROUTED_DIR="$work/check" EQCHECK_WALL="${EQCHECK_WALL:-3600}" > "$work/make.log" 2>&1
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
