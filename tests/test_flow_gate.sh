#!/bin/sh
# Flow gate planted fault: a router violation with nothing pending must fail the gate
set -u
cd "$(dirname "$0")/.."
log=${PD_BUILD:-build/pd}/gate_planted.log
echo "test_flow_gate: planted router violation, empty pending list"
if GATE_PENDING=tests/cases/gate/pending_none GATE_DRC=tests/cases/gate/route_drc_bad.rpt \
    ${PNR:?PNR is not set} scripts/flow_gate.tcl > "$log" 2>&1; then
  grep '^gate' "$log"
  echo "test_flow_gate: FAIL, the gate passed a planted violation"
  exit 1
fi
if ! grep -q '^gate: unlisted jtp:routing, 1 router violations' "$log"; then
  tail -5 "$log"
  echo "test_flow_gate: FAIL, the gate stopped for another reason"
  exit 1
fi
echo "test_flow_gate: PASS"
