#!/usr/bin/env bash
# Checks of every landing: sign-off's function group, the reset race test, the flow through
# placement, the early sign-off of the placed database and the floorplan check. Prints one
# verdict line per step.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
source scripts/verdict.sh

# Flow in the background, pinned to 8 threads
make place RUN=ci NUM_CORES=8 > "$out/flow.log" 2>&1 &
flow_pid=$!

# Lock, design, bench, coverage and mutants on the RTL
signoff run signoff/trevally_tfm.toml --only lock,design,bench,coverage,mutants -j 6 \
  --out "$out/function" > "$out/function.log" 2>&1
status=$?
tail -n 12 "$out/function.log"
grep -q "^SIGNOFF PARTIAL" "$out/function.log" && ! grep -q "^FAIL " "$out/function.log" || status=1
verdict "signoff function group" "$status" "$out/function.log"

# The acquisition reset's race at the FIFO's push, on the FIFO's gate netlist
bash tests/unit/reset_race.sh 400 1 > "$out/reset_race.log" 2>&1
verdict "reset race test" $? "$out/reset_race.log"

wait "$flow_pid"
verdict "flow through placement" $? "$out/flow.log"

placed=build/flow/ci/results/ihp-sg13g2/trevally_tfm/base/3_place.odb
if [[ -f $placed ]]; then
  signoff run signoff/trevally_tfm.toml --early "$placed" -j 6 --out "$out/early" > "$out/early.log" 2>&1
  status=$?
  tail -n 12 "$out/early.log"
  grep -q "^SIGNOFF PARTIAL" "$out/early.log" || status=1
  verdict "signoff early on the placed database" "$status" "$out/early.log"

  make check-floorplan RUN=ci > "$out/floorplan.log" 2>&1
  status=$?
  grep -E "^(PASS|MISS) " "$out/floorplan.log"
  verdict "floorplan and scan targets" "$status" "$out/floorplan.log"
else
  verdict "signoff early on the placed database" 1 "$out/flow.log"
  verdict "floorplan and scan targets" 1 "$out/flow.log"
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
