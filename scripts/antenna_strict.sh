#!/usr/bin/env bash
# Stricter antenna check of one GDS: scripts/antenna_strict.sh GDS OUT_DIR
#
# The kit's antenna deck takes a gate as protected when any diode is on its net, even one that
# only a higher metal joins, and sign-off reads a macro's gates only through its LEF. This copy
# of the deck counts a diode only where it joins the partial net at that level, so it also sees
# the gates inside the SRAMs. The copy is made in OUT_DIR and never committed.
set -euo pipefail
gds=$1
top=${TFM_TOP:-trevally_tfm}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

# KLayout takes a relative report path from the layout's folder
mkdir -p "$2"
out=$(cd "$2" && pwd)
rm -f "$out/antenna.lyrdb"

# Deck
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"

# The edits must all have taken, or the copy is the kit's deck
edits=$(grep -c -e "'has_diode', 0)" -e '"d" => diode, var =>' -e 'area(d) > 0.16 ? 0 : area(#{var})' \
  -e "^script_dir = '$deck_dir'" "$out/strict.drc" || true)
if [[ $edits -ne 4 ]]; then
  echo "ANTENNA STRICT FAIL: the kit's deck no longer takes the edits ($edits of 4 lines found)"
  exit 1
fi

# Run
[[ -f $gds ]] || { echo "ANTENNA STRICT FAIL: no GDS at $gds"; exit 1; }
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
  > "$out/klayout.log" 2>&1 || { tail -n 20 "$out/klayout.log"; echo "ANTENNA STRICT FAIL: klayout stopped"; exit 1; }

# Items
"${PYTHON_EXE:-python3}" - "$out/antenna.lyrdb" <<'PY'
import re
import sys
import xml.etree.ElementTree as ElementTree

try:
    root = ElementTree.parse(sys.argv[1]).getroot()
except (OSError, ElementTree.ParseError) as error:
    print(f"ANTENNA STRICT FAIL: report unreadable ({error})")
    sys.exit(1)
if root.find("items") is None or root.find("categories") is None:
    print("ANTENNA STRICT FAIL: report has no categories or items")
    sys.exit(1)

worst = 0.0
count = 0
gates = set()
for item in root.find("items"):
    count += 1
    category = item.findtext("category", "").strip("'")
    values = [value.text or "" for value in item.iter("value")]
    ratios = [float(match.group(2)) for value in values
              for match in [re.match(r"\[#(sum_\w+|m1_ratio)\] float: ([0-9.eE+-]+)$", value)] if match]
    boxes = [value for value in values if value.startswith(("polygon", "box"))]
    ratio = max(ratios) if ratios else None
    if ratio is not None:
        worst = max(worst, ratio)
    place = re.findall(r"-?[0-9.]+", boxes[0])[:2] if boxes else ["?", "?"]
    centre = (float(place[0]), float(place[1])) if boxes else (0.0, 0.0)
    if not any(abs(centre[0] - x) < 1.0 and abs(centre[1] - y) < 5.0 for x, y in gates):
        gates.add(centre)
    if ratio is None:
        print(f"ANTENNA STRICT FAIL: item {category} at ({place[0]}, {place[1]}) gives no cumulative ratio")
        sys.exit(1)
    print(f"{category} at ({place[0]}, {place[1]}) cumulative ratio {ratio:.1f}")

if count:
    print(f"ANTENNA STRICT FAIL: {count} items at {len(gates)} gates, worst cumulative ratio {worst:.1f}")
    sys.exit(1)
print("ANTENNA STRICT PASS: no item")
PY
