#!/bin/bash
# Full sign-off run

set -u
cd "$(dirname "$0")/.."
make=${SIGNOFF_MAKE:-make}
logs=build/signoff/project
pending=${SIGNOFF_PENDING:-signoff/pending}
failures=()
mkdir -p "$logs"

# Run one step into its log and note a failure
run_step() {
  local name=$1
  shift
  echo "signoff: $name"
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "signoff: $name passed"
    return 0
  fi
  tail -15 "$logs/$name.log"
  echo "signoff: $name FAILED (log in $logs/$name.log)"
  failures+=("$name")
  return 1
}

# Tell whether a failed step has a pending row, whose key is the step's name without check- and
# with underscores (check-four-state-gate falls under four_state, the views step under views)
is_pending() {
  local key=${1#check-}
  key=${key//-/_}
  awk -v key="$key" '$1 !~ /:/ && (key == $1 || index(key, $1 "_") == 1) { found = 1 }
    END { exit !found }' "$pending"
}

summary() {
  local open=0
  echo "signoff: summary"
  if [ ${#failures[@]} -eq 0 ]; then
    echo "signoff: every step passed"
  fi
  for name in "${failures[@]}"; do
    if is_pending "$name"; then
      echo "signoff:   $name failed, listed in $pending"
    else
      echo "signoff:   $name failed"
      open=$((open + 1))
    fi
  done
  echo "signoff: $open failures not listed as pending"
  [ "$open" -eq 0 ]
}

# Build the stack, synthesis and the layout through the GDS; later steps need them all
for target in stack synth finish; do
  run_step "$target" $make "$target" || { summary; exit 1; }
done
run_step views $make views

# Run the whole sign-off, whose verdict counts its own pending rows. SIGNOFF_ARGS may add the
# core count and --record, which writes the run's figures to runs/signoff.csv.
read -r -a signoff_args <<< "${SIGNOFF_ARGS:-}"
run_step signoff-run signoff run signoff/jtp.toml "${signoff_args[@]}"
grep -E '^SIGNOFF ' "$logs/signoff-run.log" | tail -1

# Run the project's own checks and note each recipe that failed, then the equivalence proof of
# the final netlist against the RTL from reset.
echo "signoff: project checks"
for target in checks check-floorplan equivalence-routed; do
  $make -k "$target" > "$logs/$target.log" 2>&1
  status=$?
  failed=$(sed -n 's/.*\*\*\* \[[^]]*: \([^]]*\)\] Error.*/\1/p' "$logs/$target.log" | sort -u)
  if [ "$status" -ne 0 ] && [ -z "$failed" ]; then
    failed=$target
  fi
  for name in $failed; do
    echo "signoff: $name FAILED (log in $logs/$target.log)"
    failures+=("$name")
  done
  if [ "$status" -eq 0 ]; then
    echo "signoff: $target passed"
  fi
done

summary
