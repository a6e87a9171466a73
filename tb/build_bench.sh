#!/usr/bin/env bash
# ============================================================================
# build_bench.sh
# Verilator build of the top-level testbench
# ============================================================================
#
# Usage: tb/build_bench.sh OUT_DIR [RTL_DIR]
# RTL_DIR defaults to rtl/ and replaces it for a modified copy of the design.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:?output folder}
rtl_dir=${2:-$root/rtl}
mkdir -p "$out"

# ============================================================================
# Sources from design.json
# ============================================================================

mapfile -t design_files < <(python3 - "$root/design.json" "$rtl_dir" "$root" <<'PY'
import json, os, sys
design = json.load(open(sys.argv[1]))
for name in design["files"]:
    if name.startswith("rtl/"):
        print(os.path.join(sys.argv[2], name[len("rtl/"):]))
    else:
        print(os.path.join(sys.argv[3], name))
PY
)
mapfile -t bench_files < <(python3 -c "
import json, sys
for name in json.load(open('$root/design.json'))['bench']['files']:
    print('$root/' + name)
")
for f in "${design_files[@]}" "${bench_files[@]}"; do
  [[ -f $f ]] || { echo "build_bench: missing $f" >&2; exit 1; }
done

# ============================================================================
# Cell models for a plain RTL run
# ============================================================================

# The clock gate is a kit cell; a behavioural latch model stands in for it here.
cat > "$out/cells.sv" <<'SV'
module ICGx2_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
SV

# ============================================================================
# Build
# ============================================================================

verilator --binary --timing --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --timescale 1ns/1ps --top-module pinhel_sgw_tb -I"$root/tb" \
  --build-jobs 3 -Mdir "$out/obj" -o bench \
  "$out/cells.sv" "$root"/tb/macros/*.sv "${design_files[@]}" "${bench_files[@]}" \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log" >&2; echo "build_bench: Verilator failed" >&2; exit 1; }
echo "$out/obj/bench"
