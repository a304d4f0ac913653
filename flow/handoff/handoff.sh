#!/usr/bin/env bash
# Hand-off views of one design, from the databases and parasitics that its sign-off runs read
set -euo pipefail

out=$HANDOFF_OUT
rm -rf "$out"
mkdir -p "$out/partition" "$out/top" "$out/logs"

declare -A extraction=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)

views() {
    local log=$out/logs/$1.log
    openroad -no_init -no_splash -exit -threads 4 flow/handoff/views.tcl >"$log" 2>&1 \
        || { tail -n 20 "$log"; echo "handoff: $1 failed" >&2; exit 1; }
    [[ -s $VIEW_OUT ]] || { echo "handoff: $1 wrote nothing" >&2; exit 1; }
}

# Partition
cp "$PARTITION_BUILD/fcg_partition.lef" "$out/partition/"
cp "$PARTITION_BUILD/final.v" "$out/partition/fcg_partition.v"
for corner in slow typ fast; do
    cp "$PARTITION_BUILD/fcg_partition_$corner.lib" "$out/partition/"
    cp "$PARTITION_SIGNOFF/parasitics/${extraction[$corner]}.spef" "$out/partition/fcg_partition_$corner.spef"
done

for mode in func shift; do
    HANDOFF_ODB=$PARTITION_BUILD/final.odb VIEW=sdc VIEW_OUT=$out/partition/fcg_partition_$mode.sdc \
        VIEW_LIBS="$PARTITION_LIBS_slow" VIEW_SPEF=$PARTITION_SIGNOFF/parasitics/${extraction[slow]}.spef \
        VIEW_SDC=constraints/fcg_partition_$mode.sdc views "partition_$mode"
done

# The budget is the functional mode's port delays, which hold in all four placements.
{
    echo "# fcg_partition port budget, functional mode, taken from fcg_partition_func.sdc"
    grep -E '^(create_clock|set_input_delay|set_output_delay) ' "$out/partition/fcg_partition_func.sdc"
} >"$out/partition/fcg_partition_budget.sdc"
grep -q '^set_output_delay ' "$out/partition/fcg_partition_budget.sdc" \
    || { echo "handoff: no port delays found for the budget" >&2; exit 1; }

# Top
cp "$TOP_BUILD/final.gds" "$out/top/fcg_top.gds"
for corner in slow typ fast; do
    cp "$TOP_SIGNOFF/parasitics/${extraction[$corner]}.spef" "$out/top/fcg_top_$corner.spef"
done

HANDOFF_ODB=$TOP_BUILD/final.odb VIEW=verilog VIEW_OUT=$out/top/fcg_top.v views top_verilog
HANDOFF_ODB=$TOP_BUILD/final.odb VIEW=lef VIEW_OUT=$out/top/fcg_top.lef views top_lef

for mode in func shift; do
    HANDOFF_ODB=$TOP_BUILD/final.odb VIEW=sdc VIEW_OUT=$out/top/fcg_top_$mode.sdc \
        VIEW_LIBS="$TOP_LIBS_slow $PARTITION_BUILD/fcg_partition_slow.lib" \
        VIEW_SPEF=$TOP_SIGNOFF/parasitics/${extraction[slow]}.spef \
        VIEW_SDC=constraints/fcg_top_$mode.sdc views "top_$mode"
done

for corner in slow typ fast; do
    libs_name=TOP_LIBS_$corner
    HANDOFF_ODB=$TOP_BUILD/final.odb VIEW=lib VIEW_OUT=$out/top/fcg_top_$corner.lib VIEW_LIBRARY=fcg_top_$corner \
        VIEW_LIBS="${!libs_name} $PARTITION_BUILD/fcg_partition_$corner.lib" \
        VIEW_SPEF=$TOP_SIGNOFF/parasitics/${extraction[$corner]}.spef \
        VIEW_SDC=flow/handoff/top_model.sdc views "top_$corner"
done

# ECO script and patch, as they are in the repository
if [[ -n ${ECO_FILES:-} ]]; then
    mkdir -p "$out/eco"
    for file in $ECO_FILES; do
        mkdir -p "$out/eco/$(dirname "$file")"
        cp "$file" "$out/eco/$file"
    done
fi

ls -l "$out"/partition "$out"/top ${ECO_FILES:+"$out"/eco}
