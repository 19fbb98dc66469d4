#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/../.."

SELF_TEST=0
if [[ ${1:-} == --self-test ]]; then
  SELF_TEST=1
  shift
fi
if [[ $# -gt 2 || ${1:-} == -* ]]; then
  echo "usage: $0 [--self-test] [LEVEL [DATABASE]]" >&2
  exit 2
fi
LEVEL=${1:-${LEVEL:-dgr_tile}}
DATABASE=${2:-}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
SCAN_THREADS=${SCAN_THREADS:-4}
SCAN_SEED=${SCAN_SEED:-1}
SCAN_PERIOD=${SCAN_PERIOD:-10.0}
WORK=${SCAN_WORK:-build/$LEVEL/scan_sim}
HERE=tests/scan
START=$SECONDS

fail() {
  echo "scan_sim: $*" >&2
  echo "SCAN FAIL"
  exit 1
}

require() {
  local file
  for file in "$@"; do
    [[ -f $file ]] || fail "missing file $file"
  done
}

# The furthest stage whose database is not older than an earlier stage's, so that a database
# left from an earlier run of the flow is not taken
latest_database() {
  local folder=$1 stage newest="" chosen=""
  for stage in 3_place 4_cts 6_final 8_eco 8_2_eco 8_3_slew 8_4_swap; do
    [[ -f $folder/$stage.odb ]] || continue
    if [[ -z $newest || ! $folder/$stage.odb -ot $newest ]]; then
      chosen=$folder/$stage.odb
      newest=$chosen
    fi
  done
  echo "$chosen"
}

# One step with its own log, whose end is shown when the step fails
step() {
  local name=$1
  shift
  if ! "$@" > "$WORK/$name.log" 2>&1; then
    tail -n 30 "$WORK/$name.log" >&2
    fail "$name failed, see $WORK/$name.log"
  fi
}

for tool in openroad yosys verilator python3 tclsh; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[[ -f flow/$LEVEL/setup.tcl ]] || fail "unknown level $LEVEL"
if [[ -z $DATABASE ]]; then
  DATABASE=$(latest_database build/$LEVEL)
  [[ -n $DATABASE ]] || fail "no placed database of $LEVEL in build/$LEVEL"
fi
require "$DATABASE"
mkdir -p "$WORK/models"
echo "scan_sim: $LEVEL from $DATABASE"

# NETLISTS
# A hardened tile is simulated from its own netlist, so the top's tile chains are flushed pin to pin
SCAN_DATABASE=$DATABASE SCAN_NETLIST=$WORK/netlist.v step netlist \
  openroad -exit -no_init -threads 1 $HERE/write_netlist.tcl
require "$WORK/netlist.v"
TILE_ARGUMENTS=()
NETLISTS=("$WORK/netlist.v")
BLACK_BOXES=()
BLACK_BOX_NAMES=()
if grep -q '^ *dgr_tile ' "$WORK/netlist.v"; then
  TILE_DATABASE=${TILE_DATABASE:-$(latest_database build/dgr_tile)}
  [[ -n $TILE_DATABASE ]] || fail "the top holds dgr_tile, but build/dgr_tile has no database"
  require "$TILE_DATABASE"
  echo "scan_sim: dgr_tile from $TILE_DATABASE"
  SCAN_DATABASE=$TILE_DATABASE SCAN_NETLIST=$WORK/dgr_tile.v step tile_netlist \
    openroad -exit -no_init -threads 1 $HERE/write_netlist.tcl
  TILE_ARGUMENTS=(--tile-netlist "$WORK/dgr_tile.v")
  NETLISTS+=("$WORK/dgr_tile.v")
fi
if grep -q '^ *fakeram' "$WORK/netlist.v"; then
  BLACK_BOX_NAMES=(fakeram7_64x256 fakeram_256x128)
  BLACK_BOXES=(tb/sram/fakeram7_64x256.sv tb/sram/fakeram_256x128.sv)
  require "${BLACK_BOXES[@]}"
fi

# CELL MODELS
# Functions of every flavour come from the typical Liberty files, read by Yosys where they lie
KIT_LIB=$FLOW_HOME/platforms/asap7/lib/NLDM
LIBERTY=()
SEQUENTIAL=()
for vt in RVT LVT SLVT; do
  LIBERTY+=("$KIT_LIB/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz" "$KIT_LIB/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz"
    "$KIT_LIB/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz" "$KIT_LIB/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz")
  SEQUENTIAL+=("$KIT_LIB/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib")
done
require "${LIBERTY[@]}" "${SEQUENTIAL[@]}"
READS=""
for file in "${LIBERTY[@]}" "${SEQUENTIAL[@]}"; do
  READS+="read_liberty -ignore_miss_func $file; "
done
TMPDIR=/tmp step models yosys -q -p "${READS}write_verilog -noattr $WORK/models/cells.v; write_json $WORK/models/cells.json"
step clock_gates python3 $HERE/scan_chains.py clock-gates --output "$WORK/models/clock_gates.v" "${SEQUENTIAL[@]}"

# CHAINS
SYNC_TEXT=$(tclsh /dev/stdin <<< "proc unknown args {}; source flow/$LEVEL/setup.tcl; puts \$scan_sync_first") ||
  fail "flow/$LEVEL/setup.tcl does not set scan_sync_first"
read -ra SYNC_FIRST <<< "$SYNC_TEXT"
ASYNC_INPUTS=()
if [[ $LEVEL == dgr_top ]]; then
  # The top's reset pin is asynchronous and goes straight into the synchronizer
  ASYNC_INPUTS=(rst_n)
fi
trace() {
  python3 $HERE/scan_chains.py trace --cells "$WORK/models/cells.json" --netlist "$1" "${TILE_ARGUMENTS[@]}" \
    --report "$2" --bench "$WORK" --black-boxes "${BLACK_BOX_NAMES[@]}" --sync-first "${SYNC_FIRST[@]}" \
    --async-inputs "${ASYNC_INPUTS[@]}" --seed "$SCAN_SEED" --period "$SCAN_PERIOD"
}
if ! trace "$WORK/netlist.v" "$WORK/chains.json" | tee "$WORK/trace.log"; then
  fail "chain trace of $DATABASE failed"
fi

# SIMULATION
simulate() {
  local name=$1
  shift
  rm -rf "$WORK/$name"
  step "${name}_build" verilator --binary --timing -j "$SCAN_THREADS" --build-jobs "$SCAN_THREADS" \
    --MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --top-module scan_tb -I"$WORK" $HERE/scan.vlt -Mdir "$WORK/$name" -o scan_sim \
    "$WORK/models/cells.v" "$WORK/models/clock_gates.v" "${BLACK_BOXES[@]}" "$@" $HERE/scan_tb.sv
  "$WORK/$name/scan_sim" > "$WORK/$name.log" 2>&1 || true
  rm -rf "$WORK/$name"
  grep -E '^(chain|MISMATCH|SCAN|[0-9]+ cycles)' "$WORK/$name.log" || true
  grep -q '^SCAN PASS' "$WORK/$name.log" && ! grep -q '^SCAN FAIL\|^MISMATCH' "$WORK/$name.log"
}

if [[ $SELF_TEST == 1 ]]; then
  step corrupt python3 $HERE/scan_chains.py corrupt --netlist "$WORK/netlist.v" --report "$WORK/chains.json" \
    --output "$WORK/bad_netlist.v"
  cat "$WORK/corrupt.log"
  mkdir -p "$WORK/bad"
  if trace "$WORK/bad_netlist.v" "$WORK/bad/chains.json" > "$WORK/bad_trace.log"; then
    fail "self-test: the trace passed a netlist with a moved chain link"
  fi
  grep "^FAIL" "$WORK/bad_trace.log" | head -n 5 || true

  # The bench keeps the good netlist's chain figures, so the simulation is judged on its own
  trace "$WORK/netlist.v" "$WORK/chains.json" > /dev/null
  BAD_NETLISTS=("$WORK/bad_netlist.v" "${NETLISTS[@]:1}")
  if simulate bad_simulation "${BAD_NETLISTS[@]}"; then
    fail "self-test: the simulation passed a netlist with a moved chain link"
  fi
  grep -q '^SCAN FAIL' "$WORK/bad_simulation.log" || fail "self-test: the simulation of the bad netlist did not finish"
  echo "scan_sim: self-test passed, the trace and the simulation both rejected the bad netlist ($((SECONDS - START)) s)"
  exit 0
fi

simulate simulation "${NETLISTS[@]}" || fail "shift simulation of $DATABASE failed"
echo "scan_sim: $LEVEL passed in $((SECONDS - START)) s"
