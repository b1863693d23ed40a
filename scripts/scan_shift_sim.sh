#!/usr/bin/env bash
# Scan shift through every chain of a placed database in Icarus: scripts/scan_shift_sim.sh [--swap] [PLACED_ODB]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

swap=0
odb=""
while [[ $# -gt 0 ]]; do
  case $1 in
    --swap) swap=1; shift ;;
    -h|--help) sed -n 2p "$0"; exit 0 ;;
    *) odb=$1; shift ;;
  esac
done
odb=${odb:-build/flow/${RUN:-base}/results/ihp-sg13g2/trevally_tfm/base/3_place.odb}
if [[ ! -f $odb ]]; then
  echo "SCAN FAIL: no placed database at $odb"
  exit 1
fi

out=build/verif/scan_shift
mkdir -p "$out"
rm -f "$out/lengths.txt" "$out/placed.v" "$out/sim.log"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# Netlist and chain lengths from the database
SCAN_ODB=$odb SCAN_NETLIST=$out/placed.v SCAN_LENGTHS=$out/lengths.txt SCAN_SWAP=$swap \
  openroad -exit -no_init -threads 2 -no_splash scripts/scan/write_netlist.tcl \
  > "$out/netlist.log" 2>&1 || true
grep -E '^(Chain|Swapped)|ERROR' "$out/netlist.log" || true
if [[ ! -s $out/lengths.txt || ! -s $out/placed.v ]]; then
  echo "SCAN FAIL: chains not traced in $odb (log $out/netlist.log)"
  exit 1
fi
read -r -a lengths < "$out/lengths.txt"
plusargs=()
for index in "${!lengths[@]}"; do
  plusargs+=("+length$index=${lengths[$index]}")
done

# Flops behind a clock gate see the edge a few delta cycles after the free clock, so with
# zero-delay outputs they can take the new data. Every flop and latch output gets 100 ps
# in a copy of the cell models, kept in the build folder.
sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #0.1 (\2, \3);/' \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$out/sg13g2_stdcell_qdelay.v"

iverilog -g2012 -DFUNCTIONAL -o "$out/scan_shift.vvp" -s scan_shift_tb \
  scripts/scan/scan_shift_tb.v "$out/placed.v" \
  "$out/sg13g2_stdcell_qdelay.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$out/build.log" 2>&1 || {
  grep -v 'sorry: ifnone' "$out/build.log" | tail -20
  echo "SCAN FAIL: build"
  exit 1
}

vvp -n "$out/scan_shift.vvp" "${plusargs[@]}" > "$out/sim.log" 2>&1 || true
grep '^chain ' "$out/sim.log" || true
verdict=$(grep '^SCAN ' "$out/sim.log" | tail -1 || true)
echo "${verdict:-SCAN FAIL: the simulation printed no verdict (log $out/sim.log)}"
echo "database $odb"
[[ $verdict == "SCAN PASS"* ]]
