#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
results=()

step() {
  local name=$1 limit=$2
  shift 2
  local start=$SECONDS
  echo "=== $name"
  if timeout "$limit" "$@"; then
    passed=$((passed + 1))
    results+=("PASS $name ($((SECONDS - start)) s)")
  else
    failed=$((failed + 1))
    results+=("FAIL $name ($((SECONDS - start)) s)")
  fi
}

# SOURCES AND BENCH
step bench 900 make bench

# FLOW THROUGH GLOBAL PLACEMENT
step synth 600 make synth
step place 1200 make place

# METAL FIX 1 SEARCHES AFTER SYNTHESIS
step mf1-dry-run 600 make mf1-dry-run
step mf1-cones-cases 300 make mf1-cones-cases

# LANE EQUIVALENCE
step lane-equivalence 600 make lane-equivalence
step lane-equivalence-cases 300 make lane-equivalence-cases

# CHECKS ON THE PLACED DESIGN
step equivalence 900 make equivalence
step early 900 make early
step check-floorplan 300 make check-floorplan
step check-floorplan-cases 300 make check-floorplan-cases

# METAL FIX 1
step mf1-saturation 300 make mf1-saturation
step mf1-saturation-unpatched 300 make mf1-saturation-unpatched
step mf1-tap-cases 120 make check-taps

# POWER BREAKDOWN
step power-breakdown-cases 120 make power-breakdown-cases

# MERGE OF THE CLOCK GATES
step merge-cases 120 make merge-cases

# WORST-PATH EXCERPTS
step path-excerpts-cases 120 make path-excerpts-cases

printf '%s\n' "${results[@]}"
echo "$passed passed, $failed failed"
((failed == 0))
