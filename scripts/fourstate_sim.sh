#!/usr/bin/env bash
# Four-state start-up simulation of a synthesized netlist in Icarus: scripts/fourstate_sim.sh [--drop-reset NET] [NETLIST]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

drop_net=""
netlist=""
while [[ $# -gt 0 ]]; do
  case $1 in
    --drop-reset) drop_net=$2; shift 2 ;;
    -h|--help) sed -n 2p "$0"; exit 0 ;;
    *) netlist=$1; shift ;;
  esac
done
netlist=${netlist:-build/flow/${RUN:-base}/results/ihp-sg13g2/trevally_tfm/base/1_2_yosys.v}
if [[ ! -f $netlist ]]; then
  echo "FOURSTATE FAIL: no netlist at $netlist"
  exit 1
fi

out=build/verif/fourstate
mkdir -p "$out"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# Flops behind a clock gate see the edge a few delta cycles after the free clock, so with
# zero-delay outputs they can take the new data. Every flop and latch output gets 100 ps
# in a copy of the cell models, kept in the build folder.
sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #0.1 (\2, \3);/' \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$out/sg13g2_stdcell_qdelay.v"

# Optional fault: the flop that drives NET loses its reset, in a copy of the netlist
if [[ -n $drop_net ]]; then
  awk -v net="$drop_net" '
    /^ *sg13g2_[a-z]*df[a-z]*_[0-9]+ / { block = 1; text = "" }
    block {
      text = text $0 "\n"
      if ($0 ~ /\);/) {
        if (index(text, ".Q(" net ")") && sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1'"'"'b1)", text))
          edited++
        printf "%s", text
        block = 0
      }
      next
    }
    { print }
    END { if (edited != 1) exit 1 }
  ' "$netlist" > "$out/netlist_edited.v" || {
    echo "FOURSTATE FAIL: no single flop drives $drop_net in $netlist"
    exit 1
  }
  echo "Reset of the flop driving $drop_net tied off in $out/netlist_edited.v"
  netlist=$out/netlist_edited.v
fi

iverilog -g2012 -DFUNCTIONAL -o "$out/fourstate.vvp" -s fourstate_tb \
  scripts/fourstate/fourstate_tb.v "$netlist" \
  "$out/sg13g2_stdcell_qdelay.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$out/build.log" 2>&1 || {
  grep -v 'sorry: ifnone' "$out/build.log" | tail -20
  echo "FOURSTATE FAIL: build"
  exit 1
}

vvp -n "$out/fourstate.vvp" > "$out/sim.log" 2>&1 || true
grep '^MISS ' "$out/sim.log" || true
verdict=$(grep '^FOURSTATE ' "$out/sim.log" | tail -1 || true)
echo "${verdict:-FOURSTATE FAIL: the simulation printed no verdict (log $out/sim.log)}"
echo "netlist $netlist"
[[ $verdict == "FOURSTATE PASS"* ]]
