#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
root=$(pwd)
out=${ECO1_MAP_OUT:-build/eco1_map}
mkdir -p "$out"

# patched copy
src=$out/src
rm -rf "$src"
mkdir -p "$src"
cp -r rtl "$src"
patch -d "$src" -p1 -N --no-backup-if-mismatch -i "$root/eco/rtl.patch" > "$out/patch.log"
if [ -f build/eco1/source.done ]; then
    if diff -r "$src/rtl" build/eco1/src/rtl > /dev/null; then
        echo "patched rtl: same as build/eco1/src"
    else
        echo "patched rtl: differs from build/eco1/src, which may be older than eco/rtl.patch"
    fi
fi

# orfs synthesis, as the synth target runs it
verilog_files=$(ls "$root/$src"/rtl/*.v | sort | tr '\n' ' ')
work=$root/$out/flow
results=$work/results/ihp-sg13g2/ingleton_rar/base
rm -rf "$work"
TMPDIR=/tmp make -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/config.mk" WORK_HOME="$work" NUM_CORES=4 \
    VERILOG_FILES="$verilog_files" synth > "$out/synth.log" 2>&1 || { tail -40 "$out/synth.log"; exit 1; }
cp "$results/1_2_yosys.v" "$out/1_synth.v"

# register names against the base synthesis
base=build/flow/1_synth.v
python3 scripts/eco1_map.py names "$base" "$out/1_synth.v"
