#!/usr/bin/env bash
# The tile bench and the top bench on the RTL built at LANES = 2, the other value of the range
# (2 or 4) that rtl/dgr_pkg.sv does not set. The sign-off command's bench, mutants and coverage run
# at the package's value alone, where the lane sequence has two phases held in one bit; a fault in
# the phase count, the held samples or the phase select that the one-bit sequence hides shows here.
#
#   tests/lanes/run.sh               every run of both benches must pass at LANES = 2
#   tests/lanes/run.sh --self-test   the same runs on a copy of the RTL whose lane sequence ends at
#                                    phase PHASES + 1 (1 in two bits) must fail at both levels
#
# Each bench is built by Verilator from its design file's list, with the package replaced by a copy
# that sets LANES = 2, and each of its plusargs entries runs once with the design's clock period.
# A run passes when it exits 0, its last line other than Verilator's own is BENCH PASS, and it
# prints no BENCH FAIL, %Error or failed assertion.
set -euo pipefail

cd "$(dirname "$0")/../.."

SELF_TEST=0
if [[ ${1:-} == --self-test ]]; then
  SELF_TEST=1
  shift
fi
if [[ $# -ne 0 ]]; then
  echo "usage: $0 [--self-test]" >&2
  exit 2
fi

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
KIT_CELLS="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
LANES_VALUE=2
RUN_SECONDS=${LANES_RUN_SECONDS:-120}
BUILD_JOBS=${LANES_BUILD_JOBS:-4}
if [[ $SELF_TEST -eq 1 ]]; then
  WORK=${LANES_WORK:-build/lanes}/self_test
else
  WORK=${LANES_WORK:-build/lanes}/check
fi
LEVELS=(dgr_tile:designs/dgr_tile.json dgr_top:design.json)

fail() {
  echo "lanes: $*" >&2
  echo "LANES FAIL"
  exit 1
}

require() {
  local file
  for file in "$@"; do
    [[ -f $file ]] || fail "missing file $file"
  done
}

command -v verilator > /dev/null || fail "verilator is not on the PATH"
command -v python3 > /dev/null || fail "python3 is not on the PATH"
require rtl/dgr_pkg.sv rtl/dgr_tile.sv "$KIT_CELLS" designs/dgr_tile.json design.json
rm -rf "$WORK"
mkdir -p "$WORK/rtl"

# The package at LANES = 2: the one LANES line must be found and changed
[[ $(grep -c -E '^ *localparam int LANES = [0-9]+;' rtl/dgr_pkg.sv) -eq 1 ]] ||
  fail "rtl/dgr_pkg.sv has no single 'localparam int LANES = N;' line"
sed -E "s/^( *localparam int LANES = )[0-9]+;/\1$LANES_VALUE;/" rtl/dgr_pkg.sv > "$WORK/rtl/dgr_pkg.sv"
[[ $(grep -c -E "^ *localparam int LANES = $LANES_VALUE;" "$WORK/rtl/dgr_pkg.sv") -eq 1 ]] ||
  fail "the package copy does not set LANES = $LANES_VALUE"

# The self-test's fault, in a copy of the tile: exactly one line must change
if [[ $SELF_TEST -eq 1 ]]; then
  sed "s/= PHASE_BITS'(PHASES - 1);/= PHASE_BITS'(PHASES + 1);/" rtl/dgr_tile.sv > "$WORK/rtl/dgr_tile.sv"
  changed=$(diff rtl/dgr_tile.sv "$WORK/rtl/dgr_tile.sv" | grep -c '^>' || true)
  [[ $changed -eq 1 ]] || fail "the self-test's fault changed $changed lines of rtl/dgr_tile.sv, not 1"
fi

# One line a field: bench top, clock period, then FILE and RUN lines
bench_plan() {
  python3 - "$1" << 'EOF'
import json
import sys

design = json.load(open(sys.argv[1]))
bench = design["bench"]
if not bench or not bench.get("plusargs") or not design.get("clocks"):
    sys.exit(f"{sys.argv[1]}: no bench, plusargs or clock")
if bench.get("inc") or design.get("inc") or bench.get("defines") or design.get("defines"):
    sys.exit(f"{sys.argv[1]}: include folders or defines, which this script does not pass on")
print(bench["top"])
print(design["clocks"][0]["period_ns"])
for name in design["files"] + bench["files"]:
    print("FILE", name)
for plusargs in bench["plusargs"]:
    print("RUN", plusargs)
EOF
}

status=0
for entry in "${LEVELS[@]}"; do
  level=${entry%%:*}
  design=${entry#*:}
  plan=$(bench_plan "$design") || fail "cannot read the bench of $design"
  bench_top=$(sed -n 1p <<< "$plan")
  period=$(sed -n 2p <<< "$plan")
  files=()
  runs=()
  while read -r kind rest; do
    case $kind in
      FILE)
        # A file with a copy in the work folder (the package, the faulty tile) is taken from there
        if [[ -f $WORK/$rest && $rest == rtl/* ]]; then
          files+=("$WORK/$rest")
        else
          files+=("$rest")
        fi
        ;;
      RUN) runs+=("$rest") ;;
    esac
  done < <(sed -n '3,$p' <<< "$plan")
  require "${files[@]}"
  [[ ${files[0]} == "$WORK/rtl/dgr_pkg.sv" ]] || fail "$design does not list rtl/dgr_pkg.sv first"

  echo "-- $level: $bench_top at LANES = $LANES_VALUE, ${#runs[@]} runs"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      --x-initial unique --x-assign unique --Mdir "$WORK/$level.obj" --top-module "$bench_top" -o bench \
      -j "$BUILD_JOBS" "${files[0]}" "$KIT_CELLS" "${files[@]:1}" > "$WORK/$level.build.log" 2>&1; then
    tail -20 "$WORK/$level.build.log" >&2
    fail "the $level bench does not build at LANES = $LANES_VALUE"
  fi

  failed=0
  for plusargs in "${runs[@]}"; do
    name=$(tr ' +' '_' <<< "$plusargs" | sed 's/^_//')
    log="$WORK/$level.$name.log"
    # shellcheck disable=SC2086
    if timeout "$RUN_SECONDS" "$WORK/$level.obj/bench" +verilator+seed+1 $plusargs "+period_ns=$period" \
        > "$log" 2>&1; then
      rc=0
    else
      rc=$?
    fi
    last=$(grep -v '^- ' "$log" | tail -1 || true)
    if [[ $rc -eq 0 && $last == "BENCH PASS" ]] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
      echo "PASS $level/$name"
    else
      reason=$(grep -m1 -E 'BENCH FAIL|ERROR|%Error|Assertion failed' "$log" || true)
      [[ $rc -eq 124 ]] && reason="time-out after $RUN_SECONDS s"
      echo "FAIL $level/$name (exit $rc): ${reason:-last line '$last'}"
      failed=$((failed + 1))
    fi
  done

  if [[ $SELF_TEST -eq 1 ]]; then
    if [[ $failed -eq 0 ]]; then
      echo "lanes: self-test: the $level bench passed every run of the faulty tile" >&2
      status=1
    else
      echo "self-test $level: $failed of ${#runs[@]} runs failed on the faulty tile, as they must"
    fi
  elif [[ $failed -ne 0 ]]; then
    status=1
  fi
done

if [[ $status -ne 0 ]]; then
  echo "LANES FAIL"
  exit 1
fi
if [[ $SELF_TEST -eq 1 ]]; then
  echo "lanes: self-test passed, the fault was caught at both levels"
else
  echo "LANES PASS"
fi
