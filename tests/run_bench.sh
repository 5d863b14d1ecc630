#!/usr/bin/env bash
# Build and run every run of the top-level testbench in Verilator and in the simulator
#
#   tests/run_bench.sh [verilator|simulator|both] [RUN ...]
#
# Without RUN names every run of design.json's bench runs. long_frame runs only when named.
# A run passes when its last line is BENCH PASS and nothing printed BENCH FAIL. A run that does
# not build counts as failed.

set -u
cd "$(dirname "$0")/.."
root=$(pwd)
which=${1:-both}
shift || true
out=${BENCH_OUT:-build/tb2/runs}
mkdir -p "$out"
threads=${BENCH_THREADS:-8}

# Read the sources and runs from design.json
read_design() {
  python3 - "$1" <<'EOF'
import json, sys
design = json.load(open("design.json"))
bench = design.get("bench") or {}
key = sys.argv[1]
if key == "files":
    print("\n".join(design["files"] + sorted(__import__("glob").glob("tb/models/*.sv")) + bench.get("files", [])))
elif key == "inc":
    print("\n".join(design.get("inc", []) + bench.get("inc", [])))
elif key == "top":
    print(bench.get("top", ""))
elif key == "runs":
    print("\n".join(bench.get("plusargs", [])))
elif key == "period":
    print(design["clocks"][0]["period_ns"])
EOF
}

top=$(read_design top)
period=$(read_design period)
mapfile -t files < <(read_design files)
mapfile -t incs < <(read_design inc)
mapfile -t runs < <(read_design runs)

# Runs kept out of the sign-off bench, which run only when named
long_runs=("+test=long_frame")
if [ $# -gt 0 ]; then
  selected=()
  for run in "${runs[@]}" "${long_runs[@]}"; do
    for want in "$@"; do
      case " $run " in *" +test=$want "*) selected+=("$run") ;; esac
    done
  done
  runs=("${selected[@]}")
fi
if [ -z "$top" ] || [ ${#runs[@]} -eq 0 ]; then
  echo "no bench in design.json"
  echo "0 passed, 1 failed"
  exit 1
fi
incflags=()
for dir in "${incs[@]}"; do incflags+=("-I$dir"); done

passed=0
failed=0

# Judge one run from its log
judge() {
  local name=$1 log=$2 status=$3
  if [ "$status" -eq 0 ] && [ "$(grep -Ev '^(- |[a-z_]+: warning)' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name"
    grep -m 3 -E "BENCH FAIL|%Error|Error" "$log" | sed 's/^/    /'
  fi
}

# Verilator
if [ "$which" = verilator ] || [ "$which" = both ]; then
  echo "building the bench in Verilator"
  if verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style "${incflags[@]}" \
       --top-module "$top" -Mdir "$out/verilator" -j "$threads" -o sim "${files[@]}" \
       > "$out/verilator_build.log" 2>&1; then
    for run in "${runs[@]}"; do
      name=$(echo "$run" | tr -d '+' | tr ' ' ',')
      log="$out/verilator_$name.log"
      start=$(date +%s.%N)
      # shellcheck disable=SC2086
      timeout 120 "$out/verilator/sim" $run "+period_ns=$period" > "$log" 2>&1
      status=$?
      echo "    $(grep '^FIGURE' "$log" | tr '\n' ' ')$(printf '%.1f s' "$(echo "$(date +%s.%N) - $start" | bc)")"
      judge "verilator $name" "$log" "$status"
    done
  else
    echo "Verilator build failed, see $out/verilator_build.log"
    grep -m 5 "%Error" "$out/verilator_build.log" | sed 's/^/    /'
    failed=$((failed + ${#runs[@]}))
  fi
fi

# The simulator, four-state
if [ "$which" = simulator ] || [ "$which" = both ]; then
  printf '%s\n' "${files[@]}" > "$out/files.f"
  for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' ' ',')
    log="$out/simulator_$name.log"
    echo "running $name in the simulator"
    # shellcheck disable=SC2086
    SIM_THREADS=1 timeout 900 tools/run_sim.sh rtl "$top" -f "$out/files.f" "${incflags[@]}" \
      --timescale 1ns/1ps $run "+period_ns=$period" > "$log" 2>&1
    judge "simulator $name" "$log" $?
  done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
