#!/usr/bin/env bash
# Build the top-level testbench with Verilator and run it: tb/run.sh ["+test=NAME ..." ...]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/tb
mkdir -p "$out"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# Design files in design.json order, else every RTL file. TB_DESIGN_FILES replaces them,
# for example with a netlist.
if [[ -n ${TB_DESIGN_FILES:-} ]]; then
  read -r -a sources <<< "$TB_DESIGN_FILES"
elif [[ -f design.json ]]; then
  mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
else
  sources=(rtl/*.sv)
fi

models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)

verilator --binary --timing -j 2 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --timescale 1ns/1ps --top-module trevally_tfm_tb -Mdir "$out/obj" \
  "${sources[@]}" "${models[@]}" tb/trevally_tfm_tb.sv > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; echo "BENCH FAIL: build"; exit 1; }

# Runs and clock period as design.json gives them
if [[ $# -gt 0 ]]; then
  runs=("$@")
elif [[ -f design.json ]] && python3 -c 'import json,sys; sys.exit(not json.load(open("design.json")).get("bench",{}).get("plusargs"))' 2>/dev/null; then
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
else
  runs=("+test=workload" "+test=regs" "+test=settings" "+test=core_reset" "+test=acq_reset"
        "+test=framing" "+test=backpressure +seed=1" "+test=backpressure_held" "+test=extremes")
fi
period=8.696
if [[ -f design.json ]]; then
  period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
fi

failed=0
total=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log=$out/${name//[^A-Za-z0-9_=,.-]/_}.log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/Vtrevally_tfm_tb" +verilator+seed+1 $run "+period_ns=$period" > "$log" 2>&1 || true
  seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log")
  seconds=${seconds:-$(echo "$(date +%s.%N) - $start" | bc)}
  total=$(echo "${total:-0} + $seconds" | bc)
  # Verilator's own closing lines follow the verdict
  last=$(grep -vE '^- |^FIGURE |^\s*$' "$log" | tail -1)
  if [[ $last == "BENCH PASS" ]] && ! grep -qE 'BENCH FAIL|%Error|%Fatal|Assertion failed' "$log"; then
    verdict=pass
  else
    verdict=FAIL
    failed=1
  fi
  printf '%-28s %-5s %6.2f s  %s\n' "$name" "$verdict" "$seconds" "$(grep -m1 FIGURE "$log" || true)"
done
printf 'total %.2f s of processor time\n' "$total"
exit $failed
