#!/bin/sh
# Power scaler unit bench in Verilator at both lane counts
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${WORK:-$root/build/scaler/unit}
cd "$root"

echo "scaler: generating vectors"
python3 tests/unit/scaler/gen_vectors.py

files="rtl/jtp_pkg.sv rtl/jtp_rsqrt.sv rtl/jtp_scale_lane.sv rtl/jtp_scaler_ratio.sv rtl/jtp_scaler.sv"
for lanes in ${LANES_LIST:-8 4}; do
  echo "scaler: building at $lanes lanes"
  mkdir -p "$work/lanes$lanes"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_scaler \
    -GLANES=$lanes -Mdir "$work/lanes$lanes" -o bench $files tests/unit/scaler/tb_scaler.sv \
    > "$work/lanes$lanes/build.log" 2>&1 || { tail -20 "$work/lanes$lanes/build.log"; exit 1; }
  for args in "+seed=1" "+seed=2 +port_busy=80 +rsqrt_busy=60" "+seed=3 +port_busy=0 +rsqrt_busy=0" \
              "+seed=4 +reset_test" "+seed=5 +reset_test" "+seed=6 +reset_test" \
              "+seed=7 +qr_program" "+seed=8 +qr_program +any_phase" "+seed=9 +qr_program +stream" \
              "+seed=10 +stream +offer_gap=0"; do
    echo "scaler: running at $lanes lanes with $args"
    "$work/lanes$lanes/bench" $args > "$work/lanes$lanes/run.log" 2>&1 || true
    grep -E "FIGURE|Error|error|FAIL" "$work/lanes$lanes/run.log" | head -5
    grep -q "^BENCH PASS$" "$work/lanes$lanes/run.log" && ! grep -q "BENCH FAIL" "$work/lanes$lanes/run.log" \
      || { echo "scaler: FAIL"; exit 1; }
  done
done
echo "scaler: all runs passed"
