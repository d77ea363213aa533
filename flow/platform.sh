#!/usr/bin/env bash
# =====================================================================
# platform.sh : run-time ASAP7 platform narrowed from the kit
# =====================================================================
set -euo pipefail

kit=$FLOW_HOME/platforms/asap7
out=$1

rm -rf "$out"
mkdir -p "$out"

# =====================================================================
# Kit views
# =====================================================================

for entry in "$kit"/*; do
    [ "$(basename "$entry")" = config.mk ] || ln -s "$entry" "$out/"
done

cells=$(grep -h '^MACRO ' "$kit"/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef | awk '{print $2}' | sort -u)

# =====================================================================
# Cell lists
# =====================================================================

# The delay cells HB*xp67 fall under the kit's bar on *xp* cells. They
# are taken out of it so that hold repair can use them in the macro
# channels.
hold_cells=$(grep -E '^(HB[1-4]xp67|BUFx2)_ASAP7_75t_L$' <<<"$cells")

# The kit bars the sub-unit drives and the scan and clock-gate cells.
# DFFHQx4 has no scan twin, and negative-edge flops have no place in a
# design that uses only rising edges.
kit_barred=$(grep -E 'x1p|xp|^SDF|^ICG' <<<"$cells" | grep -vE '^HB[1-4]xp67_')
more_barred=$(grep -E '^DFFHQx4_|^DFFL|^SDFL' <<<"$cells")

# Plain scan flops are freed for the flow, which sizes the swapped flops.
flow_dont_use=$(sort -u <<<"$kit_barred"$'\n'"$more_barred" | grep -vE '^SDFH')

# Synthesis also leaves scan flops, latches and delay cells alone. Scan
# flops come in after the floorplan, and delay cells are kept for hold.
synth_dont_use=$(sort -u <<<"$kit_barred"$'\n'"$more_barred"$'\n'"$(grep -E '^(SDFH|DHL|DLL|HB)' <<<"$cells")")

clock_cells=$(grep -E '^(BUFx12f|BUFx16f|BUFx24)_ASAP7_75t_L$' <<<"$cells")

# =====================================================================
# Settings
# =====================================================================

words() { tr '\n' ' ' <<<"$1" | sed 's/ *$//'; }

cat >"$out/config.mk" <<MAKE
# Written by flow/platform.sh from \$(FLOW_HOME)/platforms/asap7.

include \$(FLOW_HOME)/platforms/asap7/config.mk

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export MIN_SUPPLY_LAYER      = M8
export MAX_SUPPLY_LAYER      = M9

export DONT_USE_CELLS        = $(words "$flow_dont_use")
export SYNTH_DONT_USE_CELLS  = $(words "$synth_dont_use")
export CTS_BUF_LIST          = $(words "$clock_cells")
export HOLD_CELLS            = $(words "$hold_cells")
MAKE

echo "platform: $(wc -w <<<"$flow_dont_use") cells barred in the flow, $(wc -w <<<"$synth_dont_use") in synthesis"
