#!/bin/bash
# ============================================================================
# late_clear.sh
# Port reset cleared one core cycle late
# ============================================================================
#
# Usage: scripts/late_clear.sh [RTL_FOLDER]
#
# A port's reset clears its registers through asynchronous arcs that static
# timing does not check, so the clear may land after the next core edge. The
# chip bench's resets test runs here with each port's core reset held off until
# just past that edge, and no table request, set, way or counter event may come
# from a port once its port_in_reset is high. RTL_FOLDER replaces rtl/ in the
# design's file list, to run the check on a modified copy.

set -euo pipefail
cd "$(dirname "$0")/.."

rtl_folder=${1:-rtl}
out=build/late_clear
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

for tool in verilator make c++ python3; do
  command -v "$tool" >/dev/null || { echo "LATE CLEAR FAIL: $tool not found"; exit 1; }
done

# The PHY's port declaration gives way to its simulation model
design=$(python3 -c "import json, sys; print(' '.join(f.replace('rtl/', sys.argv[1].rstrip('/') + '/', 1) for f in json.load(open('design.json'))['files'] if not f.endswith('/phy_1000bx.sv')))" "$rtl_folder")

# Kit SRAM models as they are, own zero-delay models of the other kit cells
sources="$design
  tb/qbox_tb_pkg.sv
  tb/qbox_model_pkg.sv
  tb/phy_1000bx_model.sv
  $kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  $kit/RM_IHPSG13_1P_256x16_c2_bm_bist.v
  $kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  tests/late_clear/cell_models.sv
  tb/qbox_tb.sv
  tests/late_clear/late_clear.sv"

for file in $sources; do
  [ -f "$file" ] || { echo "LATE CLEAR FAIL: $file missing"; exit 1; }
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

rm -rf "$out/obj"
if ! timeout 900 verilator --binary --timing -j 2 --top-module qbox_tb \
    --timescale 1ns/1ps -DFUNCTIONAL --x-initial unique --x-assign unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -Mdir "$out/obj" -o qbox_late_clear $sources > "$out/build.log" 2>&1; then
  grep -m 5 "%Error" "$out/build.log" || tail -n 5 "$out/build.log"
  echo "LATE CLEAR FAIL: build failed, see $out/build.log"
  exit 1
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

# Errors are counted to the end, so every late input is listed
status=0
timeout 300 "$out/obj/qbox_late_clear" +test=resets +period_ns=40 +verilator+error+limit+100000 \
  > "$out/run.log" 2>&1 || status=$?

grep -E "^(BENCH|LATE CLEAR)" "$out/run.log" || true
errors=$(grep -c "%Error" "$out/run.log" || true)
if [ "$errors" -ne 0 ]; then
  echo "$errors error lines, among them:"
  grep "%Error" "$out/run.log" > "$out/errors.log" || true
  { grep -v "late_clear.sv" "$out/errors.log" | head -n 5 || true
    grep "after a late clear" "$out/errors.log" | head -n 5 || true
    head -n 3 "$out/errors.log"; } | awk '!seen[$0]++'
fi

if [ "$status" -ne 0 ]; then
  echo "LATE CLEAR FAIL: simulation exited with status $status, see $out/run.log"
  exit 1
fi
if [ "$errors" -ne 0 ] || ! grep -q "^BENCH PASS" "$out/run.log" || ! grep -q "^LATE CLEAR PASS" "$out/run.log" \
    || grep -q -E "^BENCH FAIL|^LATE CLEAR FAIL" "$out/run.log"; then
  echo "late clear: FAIL (see $out/run.log)"
  exit 1
fi
echo "late clear: PASS"
