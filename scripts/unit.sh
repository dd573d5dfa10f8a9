#!/usr/bin/env bash
# every unit bench in tests/unit, built against the whole rtl, four at a time
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/unit
rm -rf "$out"
mkdir -p "$out"

sram=sky130_sram_2kbyte_1rw1r_32x512_8
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
  "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$sram.v" > "$out/$sram.v"
grep -q 'parameter VERBOSE = 0' "$out/$sram.v"

mapfile -t rtl < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")

unit() {
  local -a rtl
  read -r -a rtl <<< "$rtl_list"
  local bench=$1
  local top
  top=$(basename "$bench" .sv)
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module "$top" \
       "${rtl[@]}" "$out/$sram.v" tests/models/sky130_fd_sc_hd__sdlclkp_1.v "$bench" \
       --Mdir "$out/$top" -o "$top" > "$out/$top.build.log" 2>&1; then
    echo "$top: FAIL (build)"
    return 1
  fi
  if timeout 300 "$out/$top/$top" > "$out/$top.log" 2>&1 && grep -q 'PASS' "$out/$top.log" \
     && ! grep -q 'FAIL' "$out/$top.log"; then
    echo "$top: pass"
  else
    echo "$top: FAIL"
    return 1
  fi
}
export -f unit
export out sram
export rtl_list="${rtl[*]}"

status=0
printf '%s\n' tests/unit/*_tb.sv | xargs -P 4 -I{} bash -c 'unit {}' || status=1
exit $status
