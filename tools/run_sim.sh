#!/bin/sh
# Simulator call for the project's checks

if [ $# -lt 3 ]; then
  echo "run_sim: usage: run_sim.sh rtl|gate TOP FILE..."
  exit 2
fi
kind=$1
top=$2
shift 2

# Leave out the cell models' specify blocks, so that a netlist runs with zero delay
case $kind in
  rtl) options="" ;;
  gate) options="-nospecify" ;;
  *) echo "run_sim: unknown kind $kind"; exit 2 ;;
esac

if ! command -v poppy > /dev/null; then
  echo "run_sim: FAIL the simulator (poppy) is not installed"
  exit 1
fi

# Pin the thread counts, so that runs side by side do not crowd each other
threads=${SIM_THREADS:-4}
echo "run_sim: poppy sim $kind top $top on $threads threads, seed ${SIM_SEED:-1}"
exec poppy sim $options --threads "$threads" --build-threads "$threads" --seed "${SIM_SEED:-1}" \
  --top "$top" "$@"
