#!/bin/bash
# =============================================================================
# row_zero_proof.sh  Row ZERO flag mutant proof and its known-bad case
# =============================================================================
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
source_dir=${1:-$here/../../../rtl}
work=${2:-$here/../../../build/formal/row_zero}

# Sources
mkdir -p "$work/gold"
cp "$source_dir/mxu_sched.sv" "$source_dir/mxu_rowpath.sv" "$source_dir/mxu_clock_gate.sv" "$work/gold/" || exit 1
cp "$here/row_zero.sby" "$here/row_pair.sv" "$here/proof_top.sv" "$here/icg_model.sv" "$work/" || exit 1

# A copy fails unless exactly one line of the scheduler changed
mutate() {
  local name=$1
  local replacement=$2
  mkdir -p "$work/$name"
  sed "s/row_zero       <= !sequence_opa;/row_zero       <= $replacement;/" \
    "$source_dir/mxu_sched.sv" > "$work/$name/mxu_sched.sv"
  local changed
  changed=$(diff "$source_dir/mxu_sched.sv" "$work/$name/mxu_sched.sv" | grep -c '^>')
  if [ "$changed" -ne 1 ]; then
    echo "row_zero_proof: $name changed $changed lines, expected 1"
    exit 1
  fi
}

mutate survivor "1'b1"
mutate broken "1'b0"

# Proof and known-bad case
cd "$work" || exit 1
sby -f row_zero.sby survivor > survivor.log 2>&1
survivor_rc=$?
sby -f row_zero.sby broken > broken.log 2>&1
broken_rc=$?

tail -n 3 survivor.log
tail -n 3 broken.log

# SBY returns 2 for a failed assertion. Any other code on the known-bad
# case means the check did not run, which is no evidence either way.
status=0
if [ "$survivor_rc" -ne 0 ]; then
  echo "row_zero_proof: FAIL, the survivor was not proved equivalent (sby rc $survivor_rc)"
  status=1
fi
if [ "$broken_rc" -ne 2 ]; then
  echo "row_zero_proof: FAIL, the known-bad copy was not refuted (sby rc $broken_rc)"
  status=1
fi
[ "$status" -eq 0 ] && echo "row_zero_proof: PASS"
exit $status
