#!/usr/bin/env bash
# Hand-off views of one routed database
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
threads=${VIEW_THREADS:-4}
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
modes="func scan_shift"
port=out_tvalid

fail() {
  echo "VIEWS FAIL: $*" >&2
  exit 1
}

session() {
  local log=$1
  shift
  if ! env "$@" openroad -no_init -no_splash -exit -threads "$threads" "$root/scripts/write_views.tcl" >"$log" 2>&1 ||
    grep -q -e '^\[ERROR' -e '^Error' "$log"; then
    tail -20 "$log" >&2
    fail "openroad session failed, see $log"
  fi
}

# Model read back in OpenSTA
# Each Liberty is read alone and timed with the SDC's port loads. Its clock-to-output must
# agree with the database at the same corner, and the corners must come in order.
check_views() {
  local view_dir=$1
  local logs=$view_dir/logs
  local report=$logs/check.txt
  [ -d "$logs" ] || fail "no logs folder in $view_dir"

  cat >"$logs/view_check.v" <<EOF
module view_check (clk, q);
  input clk;
  output q;
  trevally_tfm u_block (.clk(clk), .$port(q));
endmodule
EOF
  cat >"$logs/view_check.tcl" <<'EOF'
read_liberty $::env(TFM_VIEW_LIB)
read_verilog $::env(TFM_VIEW_WRAPPER)
link_design view_check
create_clock -name clk -period 10 [get_ports clk]
# The arc holds the insertion delay only for a propagated clock. With an ideal one OpenSTA
# takes the model's clock tree path back out of it.
set_propagated_clock [all_clocks]
source $::env(TFM_VIEW_LOAD_SDC)
report_checks -to [get_ports q] -unconstrained -digits 4
set vertex [lindex [[sta::get_port_pin [get_ports q]] vertices] 0]
foreach edge {rise fall} {
  set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
  puts [format "ARRIVAL %s %.4f" $edge [sta::time_sta_ui [$path arrival]]]
}
EOF

  : >"$report"
  local mode corner lib figures readback
  for mode in $modes; do
    for corner in $corners; do
      lib=$view_dir/trevally_tfm_${mode}_$corner.lib
      figures=$logs/${mode}_$corner.tsv
      readback=$logs/${mode}_${corner}_readback.log
      [ -s "$lib" ] || fail "missing $lib"
      [ -s "$figures" ] || fail "missing $figures"
      TFM_VIEW_LIB=$lib TFM_VIEW_WRAPPER=$logs/view_check.v TFM_VIEW_LOAD_SDC=$logs/${mode}_load.sdc \
        sta -no_init -no_splash -exit "$logs/view_check.tcl" >"$readback" 2>&1 ||
        fail "OpenSTA could not read $lib back, see $readback"
      grep '^ARRIVAL' "$readback" | awk -v mode="$mode" -v corner="$corner" '{print mode, corner, $2, $3}' >>"$report"
    done
  done

  # Agreement within 1% or 10 ps, and slow above typical above fast
  awk -v logs="$logs" -v port="$port" '
    {
      key = $1 " " $2 " " $3
      model[key] = $4
      file = logs "/" $1 "_" $2 ".tsv"
      found = 0
      while ((getline line < file) > 0) {
        split(line, field, "\t")
        if (field[3] == port && field[4] == $3) {
          late[key] = field[5]
          ocv[key] = field[7]
          found = 1
        }
      }
      close(file)
      if (!found) {
        printf "FAIL  %s: no database figure in %s\n", key, file
        failed = 1
        next
      }
      difference = model[key] - late[key]
      bound = 0.01 * late[key] > 0.01 ? 0.01 * late[key] : 0.01
      verdict = (difference <= bound && -difference <= bound) ? "ok  " : "FAIL"
      if (verdict == "FAIL") failed = 1
      printf "%s  %-10s %-16s %s %s: model %.4f ns, database %.4f ns (%.4f ns with OCV), difference %+.4f ns\n",
        verdict, $1, $2, port, $3, model[key], late[key], ocv[key], difference
    }
    END {
      split("func scan_shift", modes, " ")
      split("rise fall", edges, " ")
      for (m = 1; m <= 2; m++) {
        for (e = 1; e <= 2; e++) {
          slow = model[modes[m] " slow_1p08V_125C " edges[e]]
          typical = model[modes[m] " typ_1p20V_25C " edges[e]]
          fast = model[modes[m] " fast_1p32V_m40C " edges[e]]
          verdict = (slow > typical && typical > fast) ? "ok  " : "FAIL"
          if (verdict == "FAIL") failed = 1
          printf "%s  %-10s corners in order, %s %s: slow %.4f, typical %.4f, fast %.4f ns\n",
            verdict, modes[m], port, edges[e], slow, typical, fast
        }
      }
      exit failed
    }' "$report" >"$logs/check_result.txt" || {
    cat "$logs/check_result.txt"
    fail "a timing model disagrees with its database"
  }
  cat "$logs/check_result.txt"
  echo "VIEWS CHECK PASS: $view_dir"
}

if [ "${1:-}" = "--check" ]; then
  [ $# -eq 2 ] || fail "usage: $0 --check VIEW_DIR"
  check_views "$2"
  exit 0
fi
[ $# -eq 3 ] || fail "usage: $0 DATABASE_DIR SIGNOFF_DIR VIEW_DIR (DATABASE_DIR holds 6_final.odb, .gds and .v)"
database=$(realpath "$1")
signoff=$(realpath "$2")
view_dir=$(realpath -m "$3")
start=$SECONDS

# Inputs
for file in 6_final.odb 6_final.gds 6_final.v; do
  [ -s "$database/$file" ] || fail "missing $database/$file"
done
for corner in $corners; do
  [ -s "$signoff/parasitics/$corner.spef" ] || fail "missing $signoff/parasitics/$corner.spef"
done

# Parasitics
# The views take sign-off's extraction, so the SIGNOFF_DIR run must have read exactly this database
[ -s "$signoff/report.json" ] || fail "missing $signoff/report.json"
database_hash=$(sha256sum "$database/6_final.odb" | cut -d' ' -f1)
grep -q "\"$database_hash\"" "$signoff/report.json" ||
  fail "the sign-off run in $signoff did not read $database/6_final.odb"

rm -f "$view_dir"/trevally_tfm* "$view_dir/manifest.txt"
rm -rf "$view_dir/logs"
mkdir -p "$view_dir/logs"
logs=$view_dir/logs

# Layout, netlist and parasitics
cp "$database/6_final.gds" "$view_dir/trevally_tfm.gds"
cp "$database/6_final.v" "$view_dir/trevally_tfm.v"
for corner in $corners; do
  cp "$signoff/parasitics/$corner.spef" "$view_dir/trevally_tfm_$corner.spef"
done

for mode in $modes; do
  sdc=$root/constraints/trevally_tfm_$mode.sdc

  # Model constraints
  # write_timing_model keeps the input drivers and counts them into every arc, and a port load
  # set before the model went into its clock-to-output twice (97 ps at slow on out_tvalid).
  # Both belong to the chip, so the model sessions read the mode's SDC without them and set the
  # loads only for the comparison.
  environment='^[[:space:]]*(set_driving_cell|set_load)[[:space:]]'
  model_sdc=$logs/${mode}_model.sdc
  load_sdc=$logs/${mode}_load.sdc
  grep -E -v "$environment" "$sdc" >"$model_sdc" || true
  grep -E '^[[:space:]]*set_load[[:space:]]' "$sdc" >"$load_sdc" || fail "no set_load line in $sdc"
  grep -E -q '^[[:space:]]*set_driving_cell[[:space:]]' "$sdc" || fail "no set_driving_cell line in $sdc"
  ! grep -E -q 'set_driving_cell|set_load' "$model_sdc" || fail "port environment left in $model_sdc"

  # Signed-off constraints, and the abstract once
  lef_setting=()
  if [ "$mode" = func ]; then
    lef_setting=(TFM_VIEW_LEF="$view_dir/trevally_tfm.lef")
  fi
  echo "views: $mode constraints"
  session "$logs/${mode}_constraints.log" SIGNOFF_MODE="$mode" TFM_VIEW_STEP=constraints \
    TFM_VIEW_CORNER=slow_1p08V_125C TFM_VIEW_DB="$database/6_final.odb" \
    TFM_VIEW_SPEF="$view_dir/trevally_tfm_slow_1p08V_125C.spef" TFM_VIEW_SDC="$sdc" \
    TFM_VIEW_OUT_SDC="$view_dir/trevally_tfm_$mode.sdc" "${lef_setting[@]}"
  [ -s "$view_dir/trevally_tfm_$mode.sdc" ] || fail "no SDC written for $mode"

  # Timing models, one corner a session
  # With several corners loaded, the fast model took the slow corner's clock-to-output
  for corner in $corners; do
    echo "views: $mode model at $corner"
    session "$logs/${mode}_$corner.log" SIGNOFF_MODE="$mode" TFM_VIEW_STEP=model \
      TFM_VIEW_CORNER="$corner" TFM_VIEW_DB="$database/6_final.odb" \
      TFM_VIEW_SPEF="$view_dir/trevally_tfm_$corner.spef" TFM_VIEW_SDC="$model_sdc" \
      TFM_VIEW_LOAD_SDC="$load_sdc" TFM_VIEW_PORT="$port" TFM_VIEW_FIGURES="$logs/${mode}_$corner.tsv" \
      TFM_VIEW_LIBRARY="trevally_tfm_${mode}_$corner" TFM_VIEW_LIB="$view_dir/trevally_tfm_${mode}_$corner.lib"
    [ -s "$view_dir/trevally_tfm_${mode}_$corner.lib" ] || fail "no model written for $mode at $corner"
  done
done
[ -s "$view_dir/trevally_tfm.lef" ] || fail "no abstract written"

# Manifest
spef_scale() {
  awk '/^\*C_UNIT/ {print $2 " " $3; exit}' "$1"
}
clock_period=$(cut -f2 "$logs/func_slow_1p08V_125C.tsv" | head -1)
{
  echo "Hand-off views of trevally_tfm"
  echo
  echo "Database      $database (6_final.odb sha256 $database_hash)"
  echo "Parasitics    sign-off's extraction of that database, from $signoff/parasitics"
  echo "clk period    $clock_period ns in func"
  echo
  printf "%-42s %-30s %-12s %s\n" File View Mode Corner
  printf "%-42s %-30s %-12s %s\n" trevally_tfm.gds "layout" all all
  printf "%-42s %-30s %-12s %s\n" trevally_tfm.lef "abstract" all all
  printf "%-42s %-30s %-12s %s\n" trevally_tfm.v "routed netlist, scan stitched" all all
  for corner in $corners; do
    case $corner in
      slow*) extraction="maximum RC" ;;
      typ*) extraction="typical RC" ;;
      fast*) extraction="minimum RC" ;;
    esac
    printf "%-42s %-30s %-12s %s\n" "trevally_tfm_$corner.spef" "SPEF, sign-off $extraction" all \
      "$corner (C_UNIT $(spef_scale "$view_dir/trevally_tfm_$corner.spef"))"
  done
  for mode in $modes; do
    printf "%-42s %-30s %-12s %s\n" "trevally_tfm_$mode.sdc" "SDC as signed off, expanded" "$mode" all
  done
  for mode in $modes; do
    for corner in $corners; do
      printf "%-42s %-30s %-12s %s\n" "trevally_tfm_${mode}_$corner.lib" "timing model, no port drivers" "$mode" "$corner"
    done
  done
} >"$view_dir/manifest.txt"

check_views "$view_dir"
echo "views: written to $view_dir in $((SECONDS - start)) s"
