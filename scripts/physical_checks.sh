#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

odb=$root/build/flow/results/sky130hd/washboard_tts/base/6_final.odb
logs=$root/build/flow/logs/sky130hd/washboard_tts/base
out=$root/build/physical_checks
spef_dir=""
spef_file=""
estimate=0
selftest=0
while [ $# -gt 0 ]; do
  case $1 in
    --odb) odb=$(realpath -m "$2"); shift 2 ;;
    --spef-dir) spef_dir=$(realpath -m "$2"); shift 2 ;;
    --spef) spef_file=$(realpath -m "$2"); shift 2 ;;
    --estimate) estimate=1; shift ;;
    --out) out=$(realpath -m "$2"); shift 2 ;;
    --selftest) selftest=1; shift ;;
    *)
      echo "usage: $0 [--odb FILE] [--spef-dir DIR | --spef FILE | --estimate] [--out DIR] [--selftest]" >&2
      exit 2 ;;
  esac
done

cd "$root"
corners="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95"
cell_libs=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib
sram_lib=build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
rm -rf "$out"
mkdir -p "$out"

# one openroad session and its log, which always ends in a verdict
run() {
  local log=$1 script=$2
  shift 2
  env "$@" timeout 3600 openroad -no_init -exit -threads 1 "$script" > "$log" 2>&1
  local status=$?
  if ! grep -q -E ': (passed|[0-9]+ failures)$' "$log"; then
    echo "FAIL $script stopped with status $status before its verdict" >> "$log"
    echo "$script: 1 failures" >> "$log"
    status=1
  fi
  return $status
}

# the inputs of one corner in the array setting. Sign-off writes its
# parasitics as CORNER.spef in one folder, and the flow's final stage writes
# one file for every corner.
corner_setting() {
  local corner=$1
  setting=(CHECK_ODB="$odb" CHECK_CORNER="$corner"
    CHECK_LIB_FILES="$cell_libs/sky130_fd_sc_hd__$corner.lib $sram_lib")
  if [ $estimate -eq 1 ]; then
    setting+=(CHECK_PARASITICS=estimate)
  elif [ -n "$spef_dir" ]; then
    setting+=(CHECK_SPEF="$spef_dir/$corner.spef")
  elif [ -n "$spef_file" ]; then
    setting+=(CHECK_SPEF="$spef_file")
  fi
}

timing_checks() {
  local corner=$1
  corner_setting "$corner"
  mkdir -p "$out/$corner"
  for mode in func shift; do
    run "$out/$corner/clocks_$mode.log" scripts/check_clocks.tcl "${setting[@]}" CHECK_MODE=$mode
    run "$out/$corner/hold_$mode.log" scripts/check_hold_area.tcl "${setting[@]}" CHECK_MODE=$mode \
      HOLD_LOGS="$(ls "$logs"/*.log 2> /dev/null | tr '\n' ' ')"
  done
  run "$out/$corner/gray.log" scripts/check_gray_skew.tcl "${setting[@]}"
}

# a database edited by one of tests/cases
build_case() {
  local name=$1
  CHECK_ODB="$odb" CASE_ODB="$out/cases/$name.odb" timeout 1800 \
    openroad -no_init -exit -threads 1 "tests/cases/$name.tcl" > "$out/cases/$name.log" 2>&1 \
    && [ -s "$out/cases/$name.odb" ]
}

# a bad case passes when its check failed with the expected line
expect_failure() {
  local name=$1 pattern=$2 log=$3 status=$4
  if [ "$status" -eq 0 ]; then
    echo "selftest $name: MISSED, the check passed"
    return 1
  fi
  if ! grep -q -- "$pattern" "$log"; then
    echo "selftest $name: MISSED, no line '$pattern' in $log"
    return 1
  fi
  echo "selftest $name: failed as expected, $(grep -m1 -- "$pattern" "$log")"
}

if [ $selftest -eq 1 ]; then
  failed=0
  corner_setting ss_100C_1v60
  mkdir -p "$out/cases"

  # missing inputs
  run "$out/outline_missing.log" scripts/check_outline.tcl CHECK_ODB="$out/none.odb"
  expect_failure outline-missing "FAIL no database" "$out/outline_missing.log" $? || failed=1
  run "$out/chains_missing.log" scripts/check_chains.tcl CHECK_ODB="$out/none.odb"
  expect_failure chains-missing "FAIL no database" "$out/chains_missing.log" $? || failed=1
  run "$out/clocks_no_spef.log" scripts/check_clocks.tcl "${setting[@]}" CHECK_MODE=func \
    CHECK_PARASITICS= CHECK_SPEF="$out/none.spef"
  expect_failure clocks-no-spef "FAIL no SPEF" "$out/clocks_no_spef.log" $? || failed=1

  # edited databases
  if build_case pins_off_edge; then
    run "$out/outline_pins.log" scripts/check_outline.tcl CHECK_ODB="$out/cases/pins_off_edge.odb"
    status=$?
    expect_failure outline-pin-edge 'FAIL pin scan_in\[0\] is on the south edge' "$out/outline_pins.log" $status || failed=1
    expect_failure outline-pin-outside 'FAIL pin host_irq has a shape outside the die' "$out/outline_pins.log" $status || failed=1
  else
    echo "selftest outline-pins: MISSED, the case could not be built"
    failed=1
  fi
  if build_case lockup_bypassed; then
    run "$out/chains_lockup.log" scripts/check_chains.tcl CHECK_ODB="$out/cases/lockup_bypassed.odb"
    expect_failure chains-lockup 'without a lockup latch' "$out/chains_lockup.log" $? || failed=1
  else
    echo "selftest chains-lockup: MISSED, the case could not be built"
    failed=1
  fi

  # limits below the real figures, three sessions at once
  run "$out/clocks_limit.log" scripts/check_clocks.tcl "${setting[@]}" CHECK_MODE=func \
    CLOCK_INSERTION_LIMIT=0.001 CLOCK_SKEW_LIMIT=0.001 &
  clocks=$!
  run "$out/hold_limit.log" scripts/check_hold_area.tcl "${setting[@]}" CHECK_MODE=func \
    HOLD_AREA_LIMIT_PERCENT=0 HOLD_SLACK_LIMIT=100 &
  hold=$!
  run "$out/gray_limit.log" scripts/check_gray_skew.tcl "${setting[@]}" GRAY_SKEW_LIMIT=0.0001 &
  gray=$!
  wait $clocks
  status=$?
  expect_failure clocks-insertion 'FAIL clk_core insertion' "$out/clocks_limit.log" $status || failed=1
  expect_failure clocks-skew 'FAIL clk_core skew' "$out/clocks_limit.log" $status || failed=1
  wait $hold
  status=$?
  expect_failure hold-area 'FAIL hold cells take' "$out/hold_limit.log" $status || failed=1
  expect_failure hold-slack 'FAIL worst hold slack' "$out/hold_limit.log" $status || failed=1
  wait $gray
  expect_failure gray-skew 'bits arrive' "$out/gray_limit.log" $? || failed=1
  exit $failed
fi

# database checks, then the three corners side by side
run "$out/outline.log" scripts/check_outline.tcl CHECK_ODB="$odb"
run "$out/chains.log" scripts/check_chains.tcl CHECK_ODB="$odb"
for corner in $corners; do
  timing_checks "$corner" &
done
wait

# the hold report of every corner and mode
for corner in $corners; do
  for mode in func shift; do
    sed -n '/^hold cells/,$p' "$out/$corner/hold_$mode.log" | grep -v '^\[' || echo "hold $mode $corner: no report"
    echo
  done
done > "$out/hold_report.txt"

status=0
for log in "$out"/outline.log "$out"/chains.log "$out"/*/*.log; do
  verdict=$(grep -E ': (passed|[0-9]+ failures)$' "$log" | tail -1)
  if [ -z "$verdict" ] || ! grep -q ': passed$' <<< "$verdict"; then
    status=1
  fi
  echo "${log#"$out"/}: ${verdict:-no verdict}"
done
grep -h '^FAIL' "$out"/*.log "$out"/*/*.log | sort | uniq -c | sort -rn | head -40
[ $estimate -eq 1 ] && echo "parasitics estimated from placement, figures are estimates"
[ -n "$spef_file" ] && echo "one SPEF, $spef_file, read at every corner"
exit $status
