#!/usr/bin/env bash
# ============================================================================
# kit_models.sh
# Kit cell models in every threshold flavour
# ============================================================================
#
# Usage: scripts/kit_models.sh OUT_FILE
#
# The kit ships Verilog for its RVT cells only. The LVT and SLVT cells have the
# same function, so their models are the RVT text under the other suffix. The
# models are read from the kit at run time and written to the build folder.

set -euo pipefail

out=${1:?output file}
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
files=(
  asap7sc7p5t_AO_RVT_TT_201020.v
  asap7sc7p5t_OA_RVT_TT_201020.v
  asap7sc7p5t_INVBUF_RVT_TT_201020.v
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  asap7sc7p5t_SEQ_RVT_TT_220101.v
  empty.v
)

for file in "${files[@]}"; do
  [[ -f $kit/$file ]] || { echo "FAIL kit_models: missing $kit/$file"; exit 1; }
done

mkdir -p "$(dirname "$out")"
: > "$out"
for flavour in R L SL; do
  for file in "${files[@]}"; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$kit/$file" >> "$out"
  done
done
