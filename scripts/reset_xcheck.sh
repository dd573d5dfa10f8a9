#!/usr/bin/env bash
# usage: scripts/reset_xcheck.sh NETLIST | scripts/reset_xcheck.sh --selftest NETLIST
set -uo pipefail
caller=$PWD
cd "$(dirname "$0")/.."
work=$(realpath -m "${GATESIM_WORK:-build/gatesim}")/reset_xcheck

fail() {
  echo "FAIL reset check: $*"
  exit 1
}

run_check() {
  local netlist=$1 dir=$2
  local cells=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

  for tool in iverilog vvp; do
    command -v "$tool" > /dev/null || fail "$tool not found"
  done
  [[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
  for file in "$netlist" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
    [[ -s $file ]] || fail "missing $file"
  done
  rm -rf "$dir"
  mkdir -p "$dir"

  scripts/gatesim/sram_model.sh "$dir/sram.v" || fail "no sram model"

  python3 scripts/gatesim/flop_lists.py "$netlist" "$dir/flop_lists.svh" || fail "no flop lists from $netlist"

  # functional cell models, flops and latches switch one unit after their clock
  if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s reset_xcheck_tb -o "$dir/sim.vvp" -I "$dir" \
       scripts/gatesim/reset_xcheck_tb.sv "$dir/sram.v" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
       "$netlist" > "$dir/build.log" 2>&1; then
    tail -5 "$dir/build.log"
    fail "icarus could not build $netlist, see $dir/build.log"
  fi

  timeout 1200 vvp -n "$dir/sim.vvp" "+reset_flop_names=$dir/flop_lists.svh.names" > "$dir/sim.log" 2>&1
  local status=$?
  grep '^FAIL' "$dir/sim.log"
  [[ $status == 0 ]] || fail "simulation ended with status $status, see $dir/sim.log"
  grep -q '^FAIL' "$dir/sim.log" && exit 1
  grep '^PASS reset check' "$dir/sim.log" || fail "no verdict in $dir/sim.log"
}

if [[ ${1:-} == --selftest ]]; then
  [[ $# == 2 ]] || fail "usage: $0 --selftest NETLIST"
  netlist=$(cd "$caller" && realpath "$2")
  status=0
  for mutant in 'port-state-reset:rmii_tx_en[0] is x' 'valid-reset:host_tx_valid is x' \
                'host-state-reset:flop u_host_port/tx_state' 'output-cut:apb_pready is z'; do
    name=${mutant%%:*}
    expected=${mutant#*:}
    mkdir -p "$work/mutants"
    python3 tests/cases/netlist_mutant.py "$name" "$netlist" "$work/mutants/$name.v" ||
      fail "mutant $name could not be made"
    output=$(scripts/reset_xcheck.sh "$work/mutants/$name.v")
    code=$?
    caught=$(grep '^FAIL' <<< "$output" | grep -m1 -F "$expected")
    if [[ $code != 0 && -n $caught ]]; then
      echo "self-test $name: failed as expected: $caught"
    else
      echo "self-test $name: not caught"
      echo "$output" | tail -3
      status=1
    fi
  done
  [[ $status == 0 ]] || fail "the self-test found a mutant that the check passes"
  echo "PASS reset check self-test: 4 mutants of $netlist caught"
  exit 0
fi

[[ $# == 1 ]] || fail "usage: $0 NETLIST"
run_check "$(cd "$caller" && realpath "$1")" "$work/$(basename "$1" .v)"
