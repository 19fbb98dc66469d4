#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/../.."

KIT_CELLS="${FLOW_HOME:?FLOW_HOME must point at the OpenROAD flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
BUILD=build/xcheck
mkdir -p "$BUILD"

require() {
  local file
  for file in "$@"; do
    if [[ ! -f $file ]]; then
      echo "xcheck: missing file $file" >&2
      exit 1
    fi
  done
}

# Package first, then every other RTL file, the memory models and the kit's clock gate
require rtl/dgr_pkg.sv rtl/dgr_top.sv rtl/dgr_tile.sv tb/sram/fakeram7_64x256.sv tb/sram/fakeram_256x128.sv \
  "$KIT_CELLS" tests/xcheck/xcheck_top.sv tests/xcheck/xcheck_tile.sv tests/xcheck/bad_reset.sv
RTL_FILES=(rtl/dgr_pkg.sv)
for file in rtl/*.sv; do
  [[ $file == rtl/dgr_pkg.sv ]] || RTL_FILES+=("$file")
done
MODEL_FILES=(tb/sram/fakeram7_64x256.sv tb/sram/fakeram_256x128.sv "$KIT_CELLS")

# Compiles and runs one harness; succeeds only when it prints its pass line and no fail line.
# Icarus cannot take concurrent assertions, so it is told to skip them.
simulate() {
  local name=$1
  shift
  if ! iverilog -g2012 -gsupported-assertions -o "$BUILD/$name.vvp" "$@" > "$BUILD/$name.compile.log" 2>&1; then
    cat "$BUILD/$name.compile.log" >&2
    echo "xcheck: $name does not compile" >&2
    exit 1
  fi
  if ! vvp -n "$BUILD/$name.vvp" > "$BUILD/$name.log" 2>&1; then
    cat "$BUILD/$name.log" >&2
    echo "xcheck: $name simulation stopped with an error" >&2
    exit 1
  fi
  cat "$BUILD/$name.log"
  grep -q '^XCHECK PASS' "$BUILD/$name.log" && ! grep -q '^XCHECK FAIL' "$BUILD/$name.log"
}

if [[ ${1:-} == --self-test ]]; then
  if simulate bad_reset -s xcheck_tile -DTILE_MODULE=bad_reset tests/xcheck/xcheck_tile.sv tests/xcheck/bad_reset.sv; then
    echo "xcheck: the check passed a module whose res_valid is never reset" >&2
    exit 1
  fi
  if ! grep -q '^XCHECK FAIL' "$BUILD/bad_reset.log"; then
    echo "xcheck: the check did not report the unknown res_valid" >&2
    exit 1
  fi
  echo "xcheck: self-test passed, the bad module was rejected"
  exit 0
fi

status=0
simulate tile -s xcheck_tile "${RTL_FILES[@]}" "${MODEL_FILES[@]}" tests/xcheck/xcheck_tile.sv || status=1
simulate top -s xcheck_top "${RTL_FILES[@]}" "${MODEL_FILES[@]}" tests/xcheck/xcheck_top.sv || status=1
if [[ $status -ne 0 ]]; then
  echo "xcheck: FAIL" >&2
  exit 1
fi
echo "xcheck: PASS"
