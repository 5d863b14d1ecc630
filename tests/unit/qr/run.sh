#!/bin/sh
# QR array unit tests
set -e
cd "$(dirname "$0")/../../.."
out=${QR_UNIT_OUT:-build/qr/unit}
mkdir -p "$out"

# Check that the committed vectors are what the model writes
echo "run: regenerating vectors"
python3 tests/unit/qr/gen_vectors.py --out "$out/cases"
for name in rsqrt_vectors.hex qr_vectors.hex; do
  cmp "$out/cases/$name" "tests/cases/qr/$name"
done

echo "run: model against floating point"
python3 tests/unit/qr/check_model.py

cat > "$out/rsqrt.f" <<LIST
rtl/jtp_pkg.sv
rtl/jtp_rsqrt.sv
tests/unit/qr/tb_rsqrt.sv
LIST
cat > "$out/qr.f" <<LIST
rtl/jtp_pkg.sv
rtl/jtp_rsqrt.sv
rtl/jtp_cmac_lane.sv
rtl/jtp_dot_tree.sv
rtl/jtp_qr.sv
tests/unit/qr/tb_qr.sv
LIST

echo "run: simulator"
sim=tools/run_sim.sh
$sim rtl tb_rsqrt -f "$out/rsqrt.f" +seed=3
$sim rtl tb_qr -f "$out/qr.f" +gap=0
$sim rtl tb_qr -f "$out/qr.f" +gap=300 +seed=5
$sim rtl tb_qr -f "$out/qr.f" -G LANES=4 +gap=0
$sim rtl tb_qr -f "$out/qr.f" -G LANES=4 +gap=600 +seed=6
$sim rtl tb_qr -f "$out/qr.f" +reset_at=3333
$sim rtl tb_qr -f "$out/qr.f" -G LANES=4 +reset_at=2500

echo "run: elaboration with 6 lanes must stop"
if $sim rtl tb_qr -f "$out/qr.f" -G LANES=6 > "$out/lanes6.log" 2>&1; then
  echo "run: FAIL, 6 lanes elaborated"
  exit 1
fi

echo "run: Verilator"
verilator --binary --timing -j 4 -Wno-fatal --top-module tb_rsqrt -Mdir "$out/verilator_rsqrt" -f "$out/rsqrt.f" > "$out/verilator_rsqrt.log"
"$out/verilator_rsqrt/Vtb_rsqrt" +seed=9
verilator --binary --timing -j 4 -Wno-fatal --top-module tb_qr -Mdir "$out/verilator_qr" -f "$out/qr.f" > "$out/verilator_qr.log"
"$out/verilator_qr/Vtb_qr" +gap=0
"$out/verilator_qr/Vtb_qr" +gap=40 +seed=11
verilator --binary --timing -j 4 -Wno-fatal --top-module tb_qr -GLANES=4 -Mdir "$out/verilator_qr4" -f "$out/qr.f" > "$out/verilator_qr4.log"
"$out/verilator_qr4/Vtb_qr" +gap=0
"$out/verilator_qr4/Vtb_qr" +reset_at=1001

echo "run: PASS"
