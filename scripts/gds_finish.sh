#!/bin/sh
# usage: scripts/gds_finish.sh STREAMED.gds DEF OUT.gds
set -e
streamed=$1
def=$2
out=$3
work=$(dirname "$out")/gds
mkdir -p "$work"

export PDK=ihp-sg13g2
export KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout
kit_scripts=$KLAYOUT_PATH/tech/scripts

# pins
klayout -zz -r scripts/gds_pins.py -rd input="$streamed" -rd output="$work/pins.gds"

# seal ring on the die outline
set -- $(awk '/^DIEAREA/ { print $3, $4, $7, $8 } /^UNITS DISTANCE MICRONS/ { units = $4 } END { print units }' "$def")
units=$5
width=$(echo "scale=3; ($3 - $1) / $units" | bc)
height=$(echo "scale=3; ($4 - $2) / $units" | bc)
echo "die ${width} x ${height} um"
# sealring.py hands its width to the cell's Y extent and its height to X, so the two are passed crossed
klayout -n sg13g2 -zz -r "$kit_scripts/sealring.py" -rd width="$height" -rd height="$width" \
    -rd input="$work/pins.gds" -rd output="$work/sealed.gds"

# activ and gatpoly fill
klayout -n sg13g2 -zz -r scripts/gds_fill.py -rd input="$work/sealed.gds" -rd output="$work/filled.gds"

# metal fill
# the kit's metal fill keeps 1.5 to 2 um between its 1 um squares, which leaves the routed core below 25% on
# Metal2 to Metal4. a run-time copy of its macro packs them 0.45 um apart on Metal2 and Metal3, above the 0.42 um
# of the rules, and 1.5 um apart on Metal4, whose straps would otherwise take the die over its 60% maximum.
# gds_metal_fill.py then fills the gaps that grid leaves on Metal2 to Metal5 in windows still under 30%
kit_macros=$KLAYOUT_PATH/tech/macros
sed -e "s/'distance_m2' => 1.5/'distance_m2' => 0.45/" -e "s/'distance_m3' => 2.0/'distance_m3' => 0.45/" \
    -e "s/'distance_m4' => 2.0/'distance_m4' => 1.5/" "$kit_macros/sg13g2_filler_Metal.lym" > "$work/filler_metal.lym"
test "$(grep -c "'distance_m[23]' => 0.45\|'distance_m4' => 1.5" "$work/filler_metal.lym")" -eq 3
klayout -n sg13g2 -zz -r scripts/gds_metal_fill.py -rd macros="$work/filler_metal.lym,$kit_macros/sg13g2_filler_TopMetal.lym" \
    -rd output="$out" "$work/filled.gds"
