#!/bin/bash
# Route one SRAM alone at each met4 offset and orientation, and count violations by side
# Usage: sweep.sh LEF OUT PASSES "OFFSET ORIENT" ...
set -e
lef=$1 out=$2 passes=$3
shift 3
here=$(dirname "$0")
mkdir -p "$out"
python3 "$here/netlist.py" "$out/pin_access.v"
for case in "$@"; do
    set -- $case
    dir=$out/$1_$2
    mkdir -p "$dir"
    cp "$out/pin_access.v" "$dir/"
    SWEEP_LEF=$lef SWEEP_DIR=$dir SWEEP_OFFSET=$1 SWEEP_ORIENT=$2 SWEEP_PASSES=$passes \
        openroad -no_init -exit -threads 4 "$here/route.tcl" > "$dir/route.log" 2>&1 \
        || { echo "pin-access: $case failed, see $dir/route.log"; exit 1; }
    west=$(python3 -c "print(round(152.26 - $1, 3))")
    echo "pin-access: offset $1 $2 passes $passes: $(python3 "$here/sides.py" "$dir/drc.rpt" "$west")"
done
