#!/bin/bash
# usage: cell_models.sh FOLDER
# Writes simulation models of the kit's cells into FOLDER, once. The kit ships models of its RVT cells
# only: copies renamed to the LVT and SLVT masters are written beside them, and the physical cells get
# empty modules. PLATFORM_DIR names the kit's platform. Exits 1 when a model file is missing.
set -u

if [ $# -ne 1 ] || [ -z "${PLATFORM_DIR:-}" ]; then
    sed -n 2p "$0"
    echo "PLATFORM_DIR must be set"
    exit 1
fi

cells=$1
models=$PLATFORM_DIR/verilog/stdcell
if [ -f "$cells/done" ]; then
    exit 0
fi
mkdir -p "$cells"
for vt in R L SL; do
    for family in AO INVBUF OA SEQ SIMPLE; do
        source_file=$(ls "$models"/asap7sc7p5t_${family}_RVT_*.v 2>/dev/null | head -1)
        if [ -z "$source_file" ]; then
            echo "no $family models in $models"
            exit 1
        fi
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$source_file" > "$cells/${family}_$vt.v"
    done
    for cell in DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10 FILLER FILLERxp5 TAPCELL; do
        echo "module ${cell}_ASAP7_75t_$vt; endmodule"
    done > "$cells/physical_$vt.v"
done
touch "$cells/done"
