#!/bin/sh
# Top-level smoke test in Verilator: model vectors, build, run
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${WORK:-$root/build/infra/smoke}
mkdir -p "$work"
cd "$root"

echo "smoke: generating vectors from the model"
python3 tests/unit/top/make_vectors.py "$work" --seed "${SEED:-1}"

echo "smoke: building"
files=${RTL_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module top_smoke_tb \
  -Mdir "$work/obj" -o smoke $files tb/models/fakeram_256x64.sv tb/models/ICGx2_ASAP7_75t_L.sv \
  tests/unit/top/top_smoke_tb.sv > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }

# Run the given plusargs, or else phy_ready at random, always high, mostly low and toggling
run() {
  echo "smoke: running $*"
  status=0
  "$work/obj/smoke" +vectors="$work" "$@" > "$work/run.log" 2>&1 || status=$?
  grep "^smoke:" "$work/run.log" | tail -4
  if [ $status -ne 0 ] || ! grep -q "^BENCH PASS$" "$work/run.log" || grep -q "BENCH FAIL" "$work/run.log"; then
    grep -E "Error|BENCH" "$work/run.log" | head -12
    echo "smoke: simulator exit $status"
    echo "smoke: FAIL $*"
    exit 1
  fi
}

if [ $# -gt 0 ]; then
  run "$@"
else
  run +ready=70
  run +ready=100 +valid=100
  run +ready=25 +seed=2
  run +toggle
fi
echo "BENCH PASS"
