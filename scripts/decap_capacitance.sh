#!/usr/bin/env bash
# Supply capacitance of the decap cells at the typical corner: scripts/decap_capacitance.sh
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "DECAP CAPACITANCE FAIL: $*"
  exit 1
}

# Tools and kit
command -v ngspice > /dev/null || fail "ngspice not found"
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2
models=$kit/libs.tech/ngspice/models/cornerMOSlv.lib
osdi=$kit/libs.tech/ngspice/osdi
netlist=$kit/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice
for file in "$models" "$osdi/psp103.osdi" "$netlist"; do
  [[ -f $file ]] || fail "kit file missing: $file"
done

cells=${TFM_DECAP_CELLS:-sg13g2_decap_4 sg13g2_decap_8 sg13g2_fill_8}
for cell in $cells; do
  grep -qi "^\.subckt $cell " "$netlist" || fail "no cell $cell in $netlist"
done

out=build/decap_cap
mkdir -p "$out"
rm -f "$out/result.txt"

# The kit loads its OSDI models through .spiceinit, which ngspice reads from the working directory.
for module in psp103 psp103_nqs r3_cmc mosvar; do
  echo "osdi '$osdi/$module.osdi'"
done > "$out/.spiceinit"

# Deck
frequency=1e6
sources=""
measures=""
for cell in $cells; do
  for supply in 1.08 1.20 1.32; do
    name=${cell}_${supply/./p}
    sources+="v_$name vdd_$name 0 dc $supply ac 1"$'\n'"x_$name vdd_$name 0 $cell"$'\n'
    measures+="let farad = -imag(i(v_$name)) / (2 * pi * $frequency)"$'\n'
    measures+="echo RESULT $cell $supply \$&farad >> result.txt"$'\n'
  done
done
cat > "$out/decap.cir" <<DECK
* decap cell supply capacitance, typical corner
.lib '$models' mos_tt
.include '$netlist'
.temp 25
${sources}.control
ac lin 1 $frequency $frequency
${measures}.endc
.end
DECK

# Run
(cd "$out" && ngspice -b decap.cir > ngspice.log 2>&1) \
  || { tail -n 20 "$out/ngspice.log"; fail "ngspice stopped (log $out/ngspice.log)"; }
grep -qi "error" "$out/ngspice.log" && { grep -i "error" "$out/ngspice.log" | head; fail "ngspice reported errors"; }

# Results
for cell in $cells; do
  for supply in 1.08 1.20 1.32; do
    farad=$(awk -v cell="$cell" -v supply="$supply" '$1 == "RESULT" && $2 == cell && $3 == supply { print $4 }' "$out/result.txt" 2> /dev/null || true)
    [[ $farad =~ ^[-+]?[0-9.]+([eE][-+]?[0-9]+)?$ ]] || fail "no result for $cell at $supply V"
    femto=$(awk -v farad="$farad" 'BEGIN { printf "%.1f", farad * 1e15 + 0 }')
    if [[ $cell == *decap* ]] && ! awk -v farad="$farad" 'BEGIN { exit !(farad > 0) }'; then
      fail "$cell at $supply V gives $femto fF"
    fi
    echo "$cell ${supply}V $femto fF"
  done
done
