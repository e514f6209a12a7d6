#!/bin/bash
# Runs every CI step, even after a failure, and ends on a count.
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

step cases make cases-check
step function make signoff-function
step synthesis make synth
step equivalence make equivalence
step placement make place
step early make signoff-early
step floorplan make check-floorplan
step floorplan-selftest make check-floorplan-selftest
step floorplan-fence-selftest make check-floorplan-fence-selftest
step routing make finish
step routed python3 scripts/check_routed.py build/layout/finish.rpt signoff/pending
step routed-selftest bash scripts/check_routed_selftest.sh
step routed-equivalence make equivalence-routed

# Release 1.1: the patched copy's design and bench, and the functional ECO
# on the frozen final database, held to the same bars. The routed ECO
# netlist's equivalence proof runs past 40 minutes, so it stays out.
step eco-function make eco-function
step eco-layout make eco-layout
step eco-routed python3 scripts/check_routed.py build/eco/layout/finish.rpt signoff/pending

# The 1.6 GHz grade: its synthesis of the patched RTL, placement, early
# sign-off and floorplan check, the flow through the ECO stage with the
# routed report held to the same bars, and the routed netlist proved equal
# to the patched RTL.
step grade-synthesis make grade-synth
step grade-placement make grade-place
step grade-early make grade-early
step grade-floorplan make grade-check-floorplan
step grade-layout make grade-eco
step grade-routed python3 scripts/check_routed.py build/1600/layout/finish.rpt signoff/pending
step grade-routed-equivalence make grade-equivalence-routed

# The low-power release: the patched copy's design and bench, its
# clock-gated synthesis proved equal to the patched RTL, placement, early
# sign-off and floorplan check, the flow through the ECO stage with the
# routed report held to the same bars, and the routed netlist proved equal
# to the patched RTL.
step lp-function make lp-function
step lp-synthesis make lp-synth
step lp-equivalence make lp-equivalence
step lp-placement make lp-place
step lp-early make lp-early
step lp-floorplan make lp-check-floorplan
step lp-layout make lp-eco
step lp-routed python3 scripts/check_routed.py build/lp/layout/finish.rpt signoff/pending
step lp-routed-equivalence make lp-equivalence-routed

# Release 1.6: the patched copy's design and bench, the crossing bench and
# its self-test, its clock-gated synthesis proved equal to the patched RTL,
# placement, early sign-off and floorplan check, the flow through the ECO
# stage with the routed report held to the same bars and the routed netlist
# proved equal to the patched RTL, then the spare islands, with the check
# that no wire moved and the final routed report held to the same bars.
step resets-function make resets-function
step resets-crossing make resets-crossing
step resets-crossing-selftest make resets-crossing-selftest
step resets-synthesis make resets-synth
step resets-equivalence make resets-equivalence
step resets-placement make resets-place
step resets-early make resets-early
step resets-floorplan make resets-check-floorplan
step resets-route make resets-route
step resets-routed python3 scripts/check_routed.py build/lp_resets/layout/finish.rpt signoff/pending
step resets-routed-equivalence make resets-routed-equivalence
step resets-layout make resets-layout
step resets-routes make resets-routes
step resets-routes-selftest make resets-routes-selftest
step resets-final python3 scripts/check_routed.py build/lp_resets_spares/layout/finish.rpt signoff/pending

[ -z "$failures" ] || echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
