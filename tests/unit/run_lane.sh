#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
work=${LANE_BUILD:-$root/build/lane/bench}
mkdir -p "$work"

sources="$root/rtl/birch_sau_pkg.sv
$root/rtl/clock_gate.sv
$root/rtl/sram_2p_256x32.sv
$root/rtl/sau_lane_windows.sv
$root/rtl/sau_lane_position.sv
$root/rtl/sau_lane_squares.sv
$root/rtl/sau_lane_sqrt.sv
$root/rtl/sau_lane_index.sv
$root/rtl/sau_lane_interp.sv
$root/rtl/sau_lane_table.sv
$root/rtl/sau_lane_rotate.sv
$root/rtl/sau_lane.sv
$root/tests/models/sg13g2_slgcp_1.sv
$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$root/tests/unit/sau_lane_tb.sv"

# lint of the lane alone, warnings are errors
verilator --lint-only -Wall +define+FUNCTIONAL --top-module sau_lane \
  "$root/tests/unit/sau_lane_lint.vlt" $sources

verilator --binary --timing -Wno-fatal +define+FUNCTIONAL --top-module sau_lane_tb \
  -Mdir "$work/obj" -o sau_lane_tb $sources >"$work/build.log" 2>&1 || {
  cat "$work/build.log"
  exit 1
}

status=0
for seed in ${*:-1 2 3}; do
  if "$work/obj/sau_lane_tb" +seed="$seed" >"$work/seed_$seed.log" 2>&1 \
    && grep -q '^PASS' "$work/seed_$seed.log"; then
    echo "seed $seed: $(grep '^checked' "$work/seed_$seed.log")"
  else
    tail -20 "$work/seed_$seed.log"
    echo "seed $seed: FAIL"
    status=1
  fi
done
exit $status
