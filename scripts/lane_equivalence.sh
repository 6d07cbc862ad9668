#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
root=$PWD
work=$1
kind=$2
seconds=${LANE_PROOF_SECONDS:-900}
mkdir -p "$work"
work=$(cd "$work" && pwd)
start=$SECONDS

# MODEL AND JOB
if [ "$kind" = lane ]; then
  lane=$(realpath "$3")
  mode=$4
  depth=$5
  sources="$root/rtl/acq_pkg.sv $root/tests/cases/lane_equivalence/acq_lane_release_1_2.sv $lane"
  sources="$sources $root/rtl/acq_clock_gate.sv $root/scripts/lane_equivalence_clock_gate.sv $root/scripts/lane_equivalence.sv"
  if ! SOURCES="$sources" MODEL="$work/lane_model.il" ASSERTIONS="$6" TMPDIR=/tmp \
      timeout "$seconds" yosys -q -y scripts/lane_equivalence_model.py > "$work/model.log" 2>&1; then
    grep -E '^(FAIL|ERROR)' "$work/model.log" || tail -n 20 "$work/model.log"
    echo "RESULT error: the model was not built"
    exit 3
  fi
  grep '^MODEL' "$work/model.log"
  sed -e "s|@MODE@|$mode|" -e "s|@DEPTH@|$depth|" -e "s|@TIMEOUT@|$seconds|" -e "s|@MODEL@|$work/lane_model.il|" \
    scripts/lane_equivalence.sby > "$work/job.sby"
else
  sed -e "s|@TIMEOUT@|$seconds|" -e "s|@ROOT@|$root|g" -e "s|@GATE_MODEL@|$(realpath "$3")|" \
    scripts/lane_equivalence_gate.sby > "$work/job.sby"
fi

# PROOF
rm -rf "$work/job"
TMPDIR=/tmp timeout $((seconds + 120)) sby -f -d "$work/job" "$work/job.sby" > "$work/job.log" 2>&1
status=$?
grep -E 'summary: (engine_0|successful|  failed)|DONE' "$work/job.log" | sed 's/^SBY *[0-9:]* \[[^]]*\] //'
elapsed=$((SECONDS - start))

# RESULT
# Exit 0 for a proof, 1 for a counterexample from reset, 2 for a failed
# induction step and 3 for anything else, a time-out or an error included.

if [ $status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' "$work/job.log"; then
  echo "RESULT proved in $elapsed s"
  exit 0
fi
if [ $status -eq 2 ] && grep -q 'DONE (FAIL, rc=2)' "$work/job.log" && grep -q 'failed assertion' "$work/job.log"; then
  echo "RESULT counterexample from reset after $elapsed s"
  exit 1
fi
if [ $status -eq 4 ] && grep -q 'DONE (UNKNOWN, rc=4)' "$work/job.log" &&
    grep -q 'returned FAIL for induction' "$work/job.log" && grep -q 'failed assertion' "$work/job.log"; then
  echo "RESULT failed induction step after $elapsed s"
  exit 2
fi
tail -n 5 "$work/job.log"
echo "RESULT undecided (exit $status) after $elapsed s"
exit 3
