#!/usr/bin/env bash
# elaboration at a depth that is not a power of two must stop, and the bench
# with its fault cases must pass at the other allowed depths
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/fifo_depth
rm -rf "$out"
mkdir -p "$out"

sram=sky130_sram_2kbyte_1rw1r_32x512_8
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
  "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$sram.v" > "$out/$sram.v"
grep -q 'parameter VERBOSE = 0' "$out/$sram.v"

mapfile -t rtl < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
mapfile -t runs < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))")

# and the fault cases, which the sign-off's bench leaves to coverage and mutants
mapfile -t -O "${#runs[@]}" runs < <(python3 -c "
import tomllib
extra = tomllib.load(open('signoff/washboard_tts.toml', 'rb'))['extra_bench']
print('\n'.join(args for bench in extra for args in bench['plusargs']))")
[ "${#runs[@]}" -gt 12 ] || { echo "FAIL: no fault cases in signoff/washboard_tts.toml"; exit 1; }

with_depth() {
  local depth=$1
  local folder=$out/depth$depth
  mkdir -p "$folder"
  sed "s/parameter int FIFO_DEPTH = [0-9]*/parameter int FIFO_DEPTH = $depth/" rtl/washboard_tts.sv > "$folder/washboard_tts.sv"
  grep -q "FIFO_DEPTH = $depth\$" "$folder/washboard_tts.sv"
  files=()
  for file in "${rtl[@]}"; do
    if [ "$file" = rtl/washboard_tts.sv ]; then files+=("$folder/washboard_tts.sv"); else files+=("$file"); fi
  done
}

# depth 6
with_depth 6
if verilator --lint-only -Wno-fatal --top-module washboard_tts "${files[@]}" "$out/$sram.v" \
     tests/models/sky130_fd_sc_hd__sdlclkp_1.v > "$out/depth6/lint.log" 2>&1; then
  echo "FAIL: depth 6 elaborated"
  exit 1
fi
grep -q 'cdc_fifo_depth_must_be_4_8_or_16' "$out/depth6/lint.log" || { echo "FAIL: depth 6 stopped for another reason"; exit 1; }
echo "depth 6: elaboration stopped"

# depths 4 and 16
status=0
for depth in 4 16; do
  with_depth $depth
  verilator --binary --timing -Wno-fatal -j 4 --top-module washboard_tts_tb "${files[@]}" "$out/$sram.v" \
    tests/models/sky130_fd_sc_hd__sdlclkp_1.v tb/wtts_model_pkg.sv tb/washboard_tts_tb.sv \
    --Mdir "$out/depth$depth/obj" -o bench > "$out/depth$depth/build.log" 2>&1
  for args in "${runs[@]}"; do
    # shellcheck disable=SC2086
    if timeout 300 "$out/depth$depth/obj/bench" $args +period_ns=13.333 > "$out/depth$depth/run.log" 2>&1 \
       && grep -qx 'BENCH PASS' "$out/depth$depth/run.log" && ! grep -q 'BENCH FAIL' "$out/depth$depth/run.log"; then
      echo "depth $depth, $args: pass"
    else
      echo "depth $depth, $args: FAIL"
      cp "$out/depth$depth/run.log" "$out/depth$depth/failed_${args//[^a-z0-9_]/_}.log"
      status=1
    fi
  done
done
exit $status
