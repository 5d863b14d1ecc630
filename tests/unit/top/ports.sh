#!/usr/bin/env bash
# Port testbench in Verilator
#
#   tests/unit/top/ports.sh [PLUSARGS ...]
#
# Builds tb/jtp_ports_tb.sv with the RTL and runs every entry of its [[extra_bench]] in
# signoff/jtp.toml, or the plusargs given. WORK sets the build folder and RTL_FILES the sources.

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
work=${WORK:-$root/build/ports}
mkdir -p "$work"

# Read the sources, the clock period and the runs
files=${RTL_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
if [ $# -gt 0 ]; then
  runs=("$*")
else
  mapfile -t runs < <(python3 - <<'EOF'
import tomllib
config = tomllib.load(open("signoff/jtp.toml", "rb"))
for bench in config.get("extra_bench", []):
    if bench["top"] == "jtp_ports_tb":
        print("\n".join(bench["plusargs"]))
EOF
)
fi
if [ ${#runs[@]} -eq 0 ]; then
  echo "ports: no runs of jtp_ports_tb in signoff/jtp.toml"
  exit 1
fi

echo "ports: building in $work"
# shellcheck disable=SC2086
if ! verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
     --top-module jtp_ports_tb -Mdir "$work/obj" -o ports $files tb/models/fakeram_256x64.sv \
     tb/models/ICGx2_ASAP7_75t_L.sv tb/jtp_ports_tb.sv > "$work/build.log" 2>&1; then
  grep -m 10 "%Error" "$work/build.log"
  echo "ports: build failed, see $work/build.log"
  exit 1
fi

# Run each entry; a run passes when its last line is BENCH PASS and nothing printed BENCH FAIL
passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$work/$name.log"
  echo "ports: running $run"
  status=0
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 60 "$work/obj/ports" $run "+period_ns=$period" > "$log" 2>&1 || status=$?
  grep '^\[' "$log" | tail -n 2 | sed 's/^/    /'
  seconds=$(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)")
  if [ $status -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    echo "ports: PASS $run ($seconds s)"
  else
    failed=$((failed + 1))
    echo "ports: FAIL $run ($seconds s)"
    grep -m 3 -E "BENCH FAIL|%Error" "$log" | sed 's/^/    /'
  fi
done
echo "ports: $passed passed, $failed failed"
[ $failed -eq 0 ]
