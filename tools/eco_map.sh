#!/bin/sh
# =============================================================================
# eco_map.sh: gatesyn maps an ECO's patch module onto the spare cells' kinds
# =============================================================================
# Arguments: the patch's Verilog, a file with the cells that may be used (one
# name a line), and the mapped Verilog to write. Every other cell of the RVT
# libraries is named with --dont-use. With no path timed, gatesyn maps for
# area.
set -e
patch_v=$1
cells=$2
mapped_v=$3
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=""
for group in SIMPLE INVBUF AO OA; do
    libs="$libs $(ls $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib* | sort | head -1)"
done
lib_args=""
dont_use=""
for lib in $libs; do
    lib_args="$lib_args --lib $lib"
    for cell in $(zcat -f "$lib" | sed -n 's/^[[:space:]]*cell[[:space:]]*([[:space:]]*"\{0,1\}\([A-Za-z0-9_]*\).*/\1/p'); do
        grep -qx "$cell" "$cells" || dont_use="$dont_use --dont-use $cell"
    done
done
gatesyn --top patch $lib_args $dont_use -o "$mapped_v" "$patch_v" > "$mapped_v.log" 2>&1
