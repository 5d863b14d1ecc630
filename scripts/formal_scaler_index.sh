#!/bin/bash
# Formal proof that the power scaler's gain and square writes stay inside their arrays, at eight
# and four lanes (formal/scaler_index.sby, formal/scaler_index_props.sv).
#
#   scripts/formal_scaler_index.sh          the proof on the RTL; passes only if both tasks pass
#   scripts/formal_scaler_index.sh --test   the same proof on a copy of the RTL in which the
#                                           step is not cleared on the way into ROOT; passes only
#                                           if the eight-lane task fails there
set -u
cd "$(dirname "$0")/.."
mode=${1:-proof}
work=build/formal/scaler_index_${mode#--}
rm -rf "$work" && mkdir -p "$work"
cp -r rtl formal "$work/"

if [ "$mode" = "--test" ]; then
  python3 - "$work/rtl/jtp_scaler.sv" <<'PYTHON' || exit 1
import sys
path = sys.argv[1]
text = open(path).read()
old = """            state         <= ROOT;
            step          <= '0;"""
if text.count(old) != 1:
    sys.exit("formal_scaler_index: FAIL the TERM to ROOT step is not in the RTL as expected")
open(path, "w").write(text.replace(old, "            state         <= ROOT;"))
print("formal_scaler_index: step no longer cleared on the way into ROOT in the copy")
PYTHON
  tasks="lanes8"
else
  tasks="lanes8 lanes4"
fi

results=()
for task in $tasks; do
  (cd "$work/formal" && timeout 1200 sby -f scaler_index.sby "$task" > "../$task.log" 2>&1)
  status=$?
  if [ $status -eq 0 ] && grep -q "DONE (PASS, rc=0)" "$work/$task.log"; then
    result=pass
  elif grep -q "returned FAIL" "$work/$task.log"; then
    result=fail
  else
    result="error (exit $status)"
  fi
  echo "formal_scaler_index: $task: $result (log in $work/$task.log)"
  results+=("$result")
done

if [ "$mode" = "--test" ]; then
  [ "${results[0]}" = fail ] && { echo "formal_scaler_index: PASS the proof fails on the broken copy"; exit 0; }
  echo "formal_scaler_index: FAIL the proof did not fail on the broken copy"
  exit 1
fi
for result in "${results[@]}"; do
  [ "$result" = pass ] || { echo "formal_scaler_index: FAIL"; exit 1; }
done
echo "formal_scaler_index: PASS every write index stays inside its array from reset"
