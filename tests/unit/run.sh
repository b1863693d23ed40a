#!/usr/bin/env bash
# Build and run one unit testbench: tests/unit/run.sh MODULE [plusargs...]
set -euo pipefail

module=$1
shift
root=$(cd "$(dirname "$0")/../.." && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
out=$root/build/unit/$module
mkdir -p "$out"

# Kit models for the SRAM macros and the clock-gate cell
models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)

# Sources: the unit's own list if it has one, else every RTL file
if [[ -f $root/tests/unit/$module.f ]]; then
  mapfile -t sources < <(sed "s|^|$root/|" "$root/tests/unit/$module.f")
else
  sources=("$root"/rtl/*.sv)
fi

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL --top-module "${module}_tb" -Mdir "$out/obj" \
  "${sources[@]}" "$root/tests/unit/${module}_tb.sv" "${models[@]}" > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; echo "UNIT FAIL: build"; exit 1; }

cd "$root"
"$out/obj/V${module}_tb" "$@" | tee "$out/run.log"

# Verilator prints its own report after $finish, so the verdict is the last UNIT line
grep -E '^UNIT (PASS|FAIL)' "$out/run.log" | tail -1 | grep -qx "UNIT PASS" \
  && ! grep -qE '^UNIT FAIL|%Error|Assertion failed' "$out/run.log"
