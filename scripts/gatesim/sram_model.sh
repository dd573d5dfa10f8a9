#!/usr/bin/env bash
# usage: scripts/gatesim/sram_model.sh OUTPUT
# the kit's sram model, quiet, with its memory declared before the blocks that
# use it, because icarus rejects the forward reference
set -euo pipefail
source_model=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
[[ -s $source_model ]] || { echo "missing $source_model" >&2; exit 1; }

awk '/^reg \[DATA_WIDTH-1:0\] +mem \[0:RAM_DEPTH-1\];/ {next} {print}
     /parameter T_HOLD/ {print "  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];"}' "$source_model" |
  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' > "$1"

[[ $(grep -c 'mem \[0:RAM_DEPTH-1\]' "$1") == 1 ]] && grep -q 'parameter VERBOSE = 0' "$1" ||
  { echo "the sram model in $source_model has changed, $1 is not usable" >&2; exit 1; }
