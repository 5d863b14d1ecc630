#!/bin/sh
# Four-state reset run

root=$(cd "$(dirname "$0")/.." && pwd)
kind=${1:-rtl}
sim=${SIM:-$root/tools/run_sim.sh}
cells=${CELL_MODELS:-$root/build/checks/cells/asap7_cells.v}
work=${WORK:-$root/build/checks/four_state_$kind}
shift

# Collect the sources of the run
case $kind in
  rtl)
    if [ -n "$RTL_FILES" ]; then
      files=$RTL_FILES
    else
      files=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
      files="$files tb/models/fakeram_256x64.sv tb/models/ICGx2_ASAP7_75t_L.sv"
    fi
    ;;
  gate)
    netlist=${1:-$root/build/synth/jtp_top.v}
    [ $# -gt 0 ] && shift
    files="$cells $netlist tb/models/fakeram_256x64.sv"
    ;;
  *)
    echo "four_state: usage: four_state.sh rtl|gate [NETLIST] [+PLUSARG...]"
    exit 2
    ;;
esac

cd "$root"
for file in $files; do
  if [ ! -f "$file" ]; then
    echo "four_state: FAIL missing input $file"
    exit 1
  fi
done

# Run from all-X and keep the log
mkdir -p "$work"
echo "four_state: $kind run, log in $work/sim.log"
"$sim" "$kind" four_state_tb $files scripts/four_state.sv "$@" > "$work/sim.log" 2>&1
status=$?
grep "^four_state:" "$work/sim.log"
if [ $status -ne 0 ] || ! grep -q "^four_state: PASS$" "$work/sim.log"; then
  tail -5 "$work/sim.log" | grep -v "^four_state:"
  echo "four_state: FAIL $kind run (simulator exit $status)"
  exit 1
fi
echo "four_state: PASS $kind run"
