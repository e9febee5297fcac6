#!/bin/sh
# ============================================================================
# eco_size.sh
# Allocator cell count with and without the ECO
# ============================================================================
# usage: scripts/eco_size.sh [PATCH]
# Fails when the ECO adds 120 gates or more, more than 150 cells, or other
# than 16 flip-flops.

set -eu
cd "$(dirname "$0")/.."

patch_file=${1:-eco/alloc_starvation.patch}
out=${BUILD:-build}/eco_size
lib=/opt/orfs/flow/platforms/asap7/lib/NLDM

rm -rf "$out"
mkdir -p "$out/base" "$out/eco"
cp -r rtl "$out/base/"
cp -r rtl "$out/eco/"
patch -d "$out/eco" -p1 --quiet < "$patch_file"

for rev in base eco; do
  cat > "$out/$rev.ys" <<EOF
read_slang $out/$rev/rtl/ndps_pkg.sv $out/$rev/rtl/top_alloc.sv --top top_alloc
synth -top top_alloc -flatten
dfflibmap -liberty $lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
abc -D 1042 -liberty $lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz -liberty $lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz -liberty $lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz -liberty $lib/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
opt_clean
tee -o $out/$rev.stat stat
EOF
  yosys -q -l "$out/$rev.log" -s "$out/$rev.ys" > /dev/null
done

# cells and flip-flops from the statistics of one revision
count() {
  awk -v what="$2" '
    $2 == "cells" && $1 ~ /^[0-9]+$/ { cells = $1 }
    $2 ~ /^DFF/ && $1 ~ /^[0-9]+$/   { flops += $1 }
    END {
      if (cells == "") exit 1
      if (what == "cells") print cells; else print flops + 0
    }' "$out/$1.stat"
}

base_cells=$(count base cells)
base_flops=$(count base flops)
eco_cells=$(count eco cells)
eco_flops=$(count eco flops)

add_cells=$((eco_cells - base_cells))
add_flops=$((eco_flops - base_flops))
add_gates=$((add_cells - add_flops))

printf '%-10s %8s %8s %8s\n' ""         cells flops gates
printf '%-10s %8d %8d %8d\n' base       "$base_cells" "$base_flops" $((base_cells - base_flops))
printf '%-10s %8d %8d %8d\n' eco        "$eco_cells"  "$eco_flops"  $((eco_cells - eco_flops))
printf '%-10s %8d %8d %8d\n' difference "$add_cells"  "$add_flops"  "$add_gates"

if [ "$add_gates" -ge 120 ] || [ "$add_cells" -gt 150 ] || [ "$add_flops" -ne 16 ]; then
  echo "eco_size: over the limits (under 120 gates, at most 150 cells, 16 flip-flops)" >&2
  exit 1
fi
