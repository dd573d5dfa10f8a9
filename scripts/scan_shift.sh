#!/usr/bin/env bash
# usage: scripts/scan_shift.sh NETLIST | scripts/scan_shift.sh --selftest NETLIST
set -uo pipefail
caller=$PWD
cd "$(dirname "$0")/.."
work=$(realpath -m "${GATESIM_WORK:-build/gatesim}")/scan_shift

fail() {
  echo "FAIL scan shift: $*"
  exit 1
}

run_check() {
  local netlist=$1 dir=$2
  local liberty=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
  local clock_gate=tests/models/sky130_fd_sc_hd__sdlclkp_1.v

  for tool in yosys verilator python3 make c++; do
    command -v "$tool" > /dev/null || fail "$tool not found"
  done
  [[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
  for file in "$netlist" "$liberty" "$clock_gate"; do
    [[ -s $file ]] || fail "missing $file"
  done
  rm -rf "$dir"
  mkdir -p "$dir"

  # behavioural cell models from the liberty, the clock gates have no function there
  yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $dir/cells.v" \
    > "$dir/cells.log" 2>&1 || fail "yosys could not read $liberty, see $dir/cells.log"
  [[ $(grep -c '^module sky130_fd_sc_hd__sdf' "$dir/cells.v") -ge 10 ]] || fail "no scan flop models in $dir/cells.v"
  grep -q '^module sky130_fd_sc_hd__sdlclkp_' "$dir/cells.v" && fail "the liberty now models sdlclkp, drop $clock_gate"

  # the other drive strengths of the clock gate share its function
  for size in 1 2 4; do
    sed "s/^module sky130_fd_sc_hd__sdlclkp_1\b/module sky130_fd_sc_hd__sdlclkp_$size/" "$clock_gate"
  done > "$dir/clock_gates.v"
  [[ $(grep -c '^module sky130_fd_sc_hd__sdlclkp_[124] ' "$dir/clock_gates.v") == 3 ]] ||
    fail "$clock_gate does not declare sky130_fd_sc_hd__sdlclkp_1 as expected"
  scripts/gatesim/sram_model.sh "$dir/sram.v" || fail "no sram model"
  local models=("$dir/cells.v" "$dir/clock_gates.v" "$dir/sram.v")

  if ! python3 scripts/gatesim/scan_chains.py trace "$netlist" --models "${models[@]}" --stubs "$dir/stubs.v" \
       --json "$dir/chains.json" --stimulus "$dir/stimulus.hex" > "$dir/trace.log" 2>&1; then
    grep '^FAIL' "$dir/trace.log" || fail "the trace stopped, see $dir/trace.log"
    exit 1
  fi

  # the sram delays are dropped, its outputs reach only functional data pins
  if ! timeout 3600 verilator --cc --exe --build -j 3 --no-timing --top-module washboard_tts \
       -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
       -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir "$dir/obj" -o scan_shift \
       "${models[@]}" "$dir/stubs.v" "$netlist" scripts/gatesim/scan_shift.cpp > "$dir/build.log" 2>&1; then
    grep -m5 '%Error' "$dir/build.log"
    fail "verilator could not build $netlist, see $dir/build.log"
  fi

  # every flop starts from a random value, and the clock pins rise in turn so
  # that each crossing between trees is shifted with its capture clock last
  local responses=()
  for order in port,apb,core core,apb,port; do
    timeout 1200 "$dir/obj/scan_shift" "$dir/stimulus.hex" "$dir/$order.hex" "$order" \
      +verilator+rand+reset+2 +verilator+seed+5 > "$dir/sim_$order.log" 2>&1 ||
      fail "the simulation stopped, see $dir/sim_$order.log"
    responses+=("$dir/$order.hex")
  done
  python3 scripts/gatesim/scan_chains.py compare "$dir/chains.json" "${responses[@]}" > "$dir/compare.log" 2>&1
  local status=$?
  grep 'FAIL' "$dir/compare.log"
  [[ $status == 0 ]] || { grep -q '^FAIL' "$dir/compare.log" || fail "the comparison stopped, see $dir/compare.log"; exit 1; }
  grep '^PASS scan shift' "$dir/compare.log" || fail "no verdict in $dir/compare.log"
}

if [[ ${1:-} == --selftest ]]; then
  [[ $# == 2 ]] || fail "usage: $0 --selftest NETLIST"
  netlist=$(cd "$caller" && realpath "$2")
  status=0
  for mutant in 'scan-swap:traces back to|in no chain|loops' 'scan-enable:do not shift as traced' \
                'lockup-bypass:do not shift as traced'; do
    name=${mutant%%:*}
    expected=${mutant#*:}
    mkdir -p "$work/mutants"
    python3 tests/cases/netlist_mutant.py "$name" "$netlist" "$work/mutants/$name.v" ||
      fail "mutant $name could not be made"
    output=$(scripts/scan_shift.sh "$work/mutants/$name.v")
    code=$?
    caught=$(grep '^FAIL' <<< "$output" | grep -m1 -E "$expected")
    if [[ $code != 0 && -n $caught ]]; then
      echo "self-test $name: failed as expected: $caught"
    else
      echo "self-test $name: not caught"
      echo "$output" | tail -3
      status=1
    fi
  done
  [[ $status == 0 ]] || fail "the self-test found a mutant that the check passes"
  echo "PASS scan shift self-test: 3 mutants of $netlist caught"
  exit 0
fi

[[ $# == 1 ]] || fail "usage: $0 NETLIST"
run_check "$(cd "$caller" && realpath "$1")" "$work/$(basename "$1" .v)"
