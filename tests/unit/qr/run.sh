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
$sim rtl tb_qr -f "$out/qr.f" +gap=0 +yield=50 +seed=7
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
"$out/verilator_qr/Vtb_qr" +gap=0 +yield=30 +seed=12
verilator --binary --timing -j 4 -Wno-fatal --top-module tb_qr -GLANES=4 -Mdir "$out/verilator_qr4" -f "$out/qr.f" > "$out/verilator_qr4.log"
"$out/verilator_qr4/Vtb_qr" +gap=0
"$out/verilator_qr4/Vtb_qr" +reset_at=1001
"$out/verilator_qr4/Vtb_qr" +gap=0 +yield=40 +seed=13

# Read the QR array through Yosys, as the mutation and coverage tools do, and run the bench on
# the netlist that it writes back. The flat netlist is compiled without optimization, which
# takes a quarter of the time.
echo "run: QR array rewritten by Yosys"
dir="$out/rewrite"
mkdir -p "$dir"
cat > "$dir/rewrite.ys" <<SCRIPT
read_slang --top jtp_qr --single-unit --ignore-timing --ignore-assertions rtl/jtp_pkg.sv rtl/jtp_cmac_lane.sv rtl/jtp_dot_tree.sv rtl/jtp_qr.sv
proc
flatten
opt_expr -mux_undef -mux_bool
opt_clean
wreduce
opt_clean
pmuxtree
bwmuxmap
write_verilog -noattr $dir/jtp_qr.v
SCRIPT
yosys -q "$dir/rewrite.ys" > "$dir/yosys.log" 2>&1
sed "s/jtp_qr #(.LANES(LANES)) dut/jtp_qr dut/" tests/unit/qr/tb_qr.sv > "$dir/tb_qr.sv"
verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style --top-module tb_qr \
  --output-split 4000 --output-split-cfuncs 200 -CFLAGS -O0 -Mdir "$dir/verilator" \
  rtl/jtp_pkg.sv rtl/jtp_rsqrt.sv "$dir/jtp_qr.v" "$dir/tb_qr.sv" > "$dir/verilator.log" 2>&1
if grep -q SELRANGE "$dir/verilator.log"; then
  echo "run: FAIL, the rewritten QR array selects out of range"
  exit 1
fi
"$dir/verilator/Vtb_qr" +gap=0

echo "run: PASS"
