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

lanes=build/landing
rm -rf "$lanes"
mkdir -p "$lanes"

# Each step runs whatever came before it, and a failure is counted, not
# fatal, so that the closing line counts every step.
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@"; then
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

commands_present() {
  local command
  for command in make python3 signoff; do
    command -v "$command" > /dev/null || { echo "missing command: $command"; return 1; }
  done
}

# ----------------------------------------------------------------------------
# Shared inputs
# ----------------------------------------------------------------------------
# The base placement and the metal-only sources feed the later lanes, so
# they are built once, before the lanes start.
shared() {
  step "commands on the path"           commands_present
  step "flow through global placement"  make place
  step "metal-only sources"             make metal-src
}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
# The three lanes share no build folder and run side by side.
base_lane() {
  step "sign-off: lock, design, bench, mutants, coverage" make bench
  step "equivalence, placed netlist"    make equivalence
  step "early sign-off, placed layout"  make early
  step "floorplan and scan targets"     make check-floorplan
  step "floorplan check refuses a bad copy" make check-floorplan-fails
  step "scan shift through every chain"  make scan-sim
  step "control outputs known after reset" make reset-sim
  step "M7 route check refuses a bad layout" make check-m7-fails
  step "abstract check refuses a bad abstract" make check-abstract-fails
}

grade_lane() {
  step "ECO: lock, design and bench on the patched copy" make eco-bench
  step "metal-only: lock, design and bench on the patched copy" make metal-bench
  step "900 MHz grade: lock, design and bench on the patched copy" make fast-bench
  step "900 MHz grade: RTL proved equal to the metal-only RTL" make fast-rtl-equivalence
  step "900 MHz grade: the proof refuses a faulted RTL" make fast-rtl-equivalence-fails
  step "900 MHz grade: lockstep against the metal-only RTL" make fast-lockstep
  step "900 MHz grade: the lockstep refuses faulted copies" make fast-lockstep-fails
  step "900 MHz grade: flow through global placement" make fast-place
  step "900 MHz grade: early sign-off, placed layout" make fast-early
}

low_power_lane() {
  step "low-power: lock, design and bench on the patched copy" make lp-bench
  step "low-power: RTL proved equal to the metal-only RTL, gates transparent" make lp-rtl-equivalence
  step "low-power: the proof refuses a faulted RTL" make lp-rtl-equivalence-fails
  step "low-power: lockstep against the metal-only RTL" make lp-lockstep
  step "low-power: the lockstep refuses the faulted copy" make lp-lockstep-fails
  step "low-power: flow through global placement" make lp-place
  step "low-power: early sign-off, placed layout" make lp-early
}

shared 2>&1 | tee "$lanes/shared.log"
base_lane      > "$lanes/base.log" 2>&1 &
grade_lane     > "$lanes/grade.log" 2>&1 &
low_power_lane > "$lanes/low_power.log" 2>&1 &
wait

for lane in base grade low_power; do
  echo "--- lane $lane"
  cat "$lanes/$lane.log"
done

passed=$(cat "$lanes"/*.log | grep -c '^=== .*: pass (' || true)
failed=$(cat "$lanes"/*.log | grep -c '^=== .*: FAIL (' || true)
echo "$passed passed, $failed failed in $SECONDS s"
[ "$failed" -eq 0 ]
