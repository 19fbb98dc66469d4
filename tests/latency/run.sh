#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/../.."

KIT_CELLS="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
BUILD=${LATENCY_WORK:-build/final_targets/latency}
mkdir -p "$BUILD"

fail() {
  echo "tile_latency: $*" >&2
  echo "TARGETS FAIL"
  exit 1
}

require() {
  local file
  for file in "$@"; do
    [[ -f $file ]] || fail "missing file $file"
  done
}

# The limit comes from the targets file, the tile's RTL from its own file list
LIMIT=$(echo 'source flow/check/final_targets_targets.tcl; puts $tile_latency_limit' | tclsh) || fail "cannot read the limit"
[[ $LIMIT =~ ^[0-9]+$ ]] || fail "limit '$LIMIT' is not a cycle count"
read -r -a RTL_FILES <<< "$(python3 flow/lib/sources.py dgr_tile)" || fail "cannot read the tile's file list"
[[ ${#RTL_FILES[@]} -gt 0 ]] || fail "the tile's file list is empty"
require "${RTL_FILES[@]}" "$KIT_CELLS" tests/latency/latency_tb.sv tests/latency/late_tile.sv

# Compiles and runs one case; succeeds only when it prints its pass line and no fail line.
# Icarus cannot take concurrent assertions, so it is told to skip them.
simulate() {
  local name=$1
  shift
  if ! iverilog -g2012 -gsupported-assertions -s latency_tb -o "$BUILD/$name.vvp" "$@" \
      "${RTL_FILES[@]}" "$KIT_CELLS" tests/latency/latency_tb.sv > "$BUILD/$name.compile.log" 2>&1; then
    cat "$BUILD/$name.compile.log" >&2
    fail "$name does not compile"
  fi
  if ! vvp -n "$BUILD/$name.vvp" > "$BUILD/$name.log" 2>&1; then
    cat "$BUILD/$name.log" >&2
    fail "$name simulation stopped with an error"
  fi
  grep -E '^(PASS|FAIL|TARGETS) ' "$BUILD/$name.log" || true
  grep -q '^TARGETS PASS' "$BUILD/$name.log" && ! grep -q '^FAIL ' "$BUILD/$name.log"
}

# Each bad case must fail with the line that names its fault
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  echo "-- $name"
  if simulate "$name" "$@"; then
    echo "FAIL self-test/$name the check passed it"
    return 1
  fi
  if ! grep -q -E "^FAIL tile_latency/job[0-9]+ $pattern" "$BUILD/$name.log"; then
    echo "FAIL self-test/$name no failure '$pattern' reported"
    return 1
  fi
  echo "PASS self-test/$name rejected"
}

if [[ ${1:-} == --self-test ]]; then
  status=0
  echo "-- tile at its limit"
  simulate tile "-Platency_tb.LATENCY_LIMIT=$LIMIT" || fail "the tile itself does not pass, so the self-test cannot judge"
  MEASURED=$(grep -m1 -o -E '^PASS tile_latency/job0 [0-9]+' "$BUILD/tile.log" | awk '{print $3}')
  expect_failure short_limit "$MEASURED cycles" "-Platency_tb.LATENCY_LIMIT=$((MEASURED - 1))" || status=1
  expect_failure late_tile "$((MEASURED + 4)) cycles" -DTILE_MODULE=late_tile tests/latency/late_tile.sv || status=1
  expect_failure silent_tile "no result" -DTILE_MODULE=late_tile -DLATE_STAGES=200 tests/latency/late_tile.sv || status=1
  if [[ $status -ne 0 ]]; then
    echo "SELFTEST FAIL"
    exit 1
  fi
  echo "SELFTEST PASS"
  exit 0
fi

simulate tile "-Platency_tb.LATENCY_LIMIT=$LIMIT" || exit 1
