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
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module top_smoke_tb \
  -Mdir "$work/obj" -o smoke $files tb/models/fakeram_256x64.sv tb/models/ICGx2_ASAP7_75t_L.sv \
  tests/unit/top/top_smoke_tb.sv > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }

echo "smoke: running"
"$work/obj/smoke" +vectors="$work" "$@" | tee "$work/run.log"
grep -q "^BENCH PASS$" "$work/run.log" && ! grep -q "BENCH FAIL" "$work/run.log"
