#!/usr/bin/env bash
# Reset race test: tests/unit/reset_race.sh [TRIALS] [SEED]
# Runs the loader's unit testbench with its FIFO as yosys's gate netlist of rtl/tfm_async_fifo.sv,
# in which every flop's D path has a delay of its own (tests/unit/race_cells.v), and drops
# acq_rst_n at a random lead before the acq_clk edge that takes a beat. A zero-delay simulation
# of the RTL cannot show a flop that takes its old D while another takes its new one; this can.
set -euo pipefail

trials=${1:-400}
seed=${2:-1}
root=$(cd "$(dirname "$0")/../.." && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
out=$root/build/unit/reset_race
mkdir -p "$out"

# Gate netlist of the FIFO, flops without enables, with the WIDTH parameter that the loader sets
yosys -q -l "$out/yosys.log" -p "read_slang $root/rtl/tfm_sync.sv $root/rtl/tfm_async_fifo.sv --top tfm_async_fifo; \
  synth -flatten -top tfm_async_fifo; dfflegalize -cell \$_DFF_P_ 01 -cell \$_DFF_PN0_ 01 -cell \$_DFF_PN1_ 01; \
  opt_clean; write_verilog -noattr -noexpr $out/tfm_async_fifo_gates.v"
sed -i 's/^module tfm_async_fifo(/module tfm_async_fifo #(parameter int WIDTH = 66) (/' "$out/tfm_async_fifo_gates.v"
grep -q 'parameter int WIDTH' "$out/tfm_async_fifo_gates.v" || { echo "UNIT FAIL: netlist header"; exit 1; }

sources=(
  "$root/rtl/tfm_sync.sv"
  "$root/rtl/tfm_reset_sync.sv"
  "$root/rtl/tfm_clock_gate.sv"
  "$out/tfm_async_fifo_gates.v"
  "$root/rtl/tfm_loader.sv"
  "$root/tests/unit/race_cells.v"
)
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL --top-module tfm_loader_tb -Mdir "$out/obj" \
  "${sources[@]}" "$root/tests/unit/tfm_loader_tb.sv" "${models[@]}" > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; echo "UNIT FAIL: build"; exit 1; }

cd "$root"
"$out/obj/Vtfm_loader_tb" "+reset_race=$trials" "+verilator+seed+$seed" | tee "$out/run.log"

grep -E '^UNIT (PASS|FAIL)' "$out/run.log" | tail -1 | grep -qx "UNIT PASS" \
  && grep -q '^reset race: ' "$out/run.log" \
  && ! grep -qE '^UNIT FAIL|%Error|Assertion failed' "$out/run.log"
