#!/usr/bin/env bash
# ============================================================================
# check_landing.sh: checks of every landing
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/.."
export THREADS=${THREADS:-8}
export TMPDIR=/tmp
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}

passed=0
failed=0

# Each step runs whatever came before it, and a failure is counted, not
# fatal, so that the closing line counts every step.
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@"; then
    echo "=== $name: pass ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
    failed=$((failed + 1))
  fi
}

commands_present() {
  local command
  for command in make python3 signoff; do
    command -v "$command" > /dev/null || { echo "missing command: $command"; return 1; }
  done
}

step "commands on the path"           commands_present
step "sign-off: lock, design, bench, mutants, coverage" make bench
step "flow through global placement"  make place
step "equivalence, placed netlist"    make equivalence
step "early sign-off, placed layout"  make early
step "floorplan and scan targets"     make check-floorplan
step "floorplan check refuses a bad copy" make check-floorplan-fails
step "scan shift through every chain"  make scan-sim
step "control outputs known after reset" make reset-sim
step "M7 route check refuses a bad layout" make check-m7-fails
step "abstract check refuses a bad abstract" make check-abstract-fails
step "ECO: lock, design and bench on the patched copy" make eco-bench
step "metal-only: lock, design and bench on the patched copy" make metal-bench
step "900 MHz grade: lock, design and bench on the patched copy" make fast-bench
step "900 MHz grade: RTL proved equal to the metal-only RTL" make fast-rtl-equivalence
step "900 MHz grade: the proof refuses a faulted RTL" make fast-rtl-equivalence-fails
step "900 MHz grade: lockstep against the metal-only RTL" make fast-lockstep
step "900 MHz grade: the lockstep refuses faulted copies" make fast-lockstep-fails
step "900 MHz grade: flow through global placement" make fast-place
step "900 MHz grade: early sign-off, placed layout" make fast-early

echo "$passed passed, $failed failed in $SECONDS s"
[ "$failed" -eq 0 ]
