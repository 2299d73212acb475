#!/bin/sh
# Antenna check with a stricter copy of the kit's deck, which counts no diode on a gate's net and so
# also flags nets that only a higher metal joins to their driver. The copy is made at run time.
# usage: sh scripts/antenna_strict.sh GDS TOPCELL FOLDER
set -eu
gds=$1
top=$2
folder=$3
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$folder"
folder=$(realpath "$folder")
rm -f "$folder/antenna.lyrdb"

sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$folder/antenna_strict.drc"
for edit in "has_diode', 0)" 'area(d) > 0.16 ? 0 : area(' "script_dir = '$decks'"; do
    grep -q -F "$edit" "$folder/antenna_strict.drc" || { echo "antenna check: the deck no longer takes the edit: $edit"; exit 1; }
done

klayout -b -r "$folder/antenna_strict.drc" -rd input="$(realpath "$gds")" -rd topcell="$top" \
    -rd report="$folder/antenna.lyrdb" > "$folder/antenna.log" 2>&1 || { tail "$folder/antenna.log"; exit 1; }
[ -s "$folder/antenna.lyrdb" ] || { echo "antenna check: no report"; exit 1; }

items=$(grep -c '<item>' "$folder/antenna.lyrdb" || true)
grep -o "<category>[^<]*</category>" "$folder/antenna.lyrdb" | sort | uniq -c || true
echo "$items antenna markers in $gds"
if [ "$items" -ne 0 ]; then
    echo "antenna check: fail"
    exit 1
fi
echo "antenna check: pass"
