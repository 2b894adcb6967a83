#!/bin/sh
# Lints the whole RTL and runs the integration smoke bench of birch_sau under Verilator.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${TOP_BUILD:-$root/build/top/verilator}
mkdir -p "$out"
cd "$root"

: "${PDK_ROOT:?PDK_ROOT must point at the kit}"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="tests/models/sg13g2_slgcp_1.sv $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for model in $models; do
  [ -f "$model" ] || { echo "missing model $model"; exit 1; }
done

rtl="$root/rtl/birch_sau_pkg.sv $(ls "$root"/rtl/*.sv | grep -v birch_sau_pkg.sv)"

# reserved operation bits and the top's own scan chains are read by nothing until layout;
# the lane's own waivers come from its file
waiver=$out/waiver.vlt
cat > "$waiver" <<'VLT'
`verilator_config
lint_off -rule UNUSEDPARAM -file "*birch_sau_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*birch_sau.sv" -match "Bits of signal are not used: 'bundle_data'*"
lint_off -rule UNUSEDSIGNAL -file "*birch_sau.sv" -match "Bits of signal are not used: 'scan_in'*"
lint_off -rule UNUSEDSIGNAL -file "*sau_axi_regs.sv" -match "Bits of signal are not used: 's_axi_*"
lint_off -file "*/sg13g2_sram/*"
VLT

failed=0
if ! verilator --lint-only -Wall "$waiver" tests/unit/sau_lane_lint.vlt +define+FUNCTIONAL $rtl $models --top-module birch_sau > "$out/lint.log" 2>&1; then
  grep "%Warning\|%Error" "$out/lint.log" | grep -v "^%Error: Exiting"
  echo "birch_sau lint: FAIL"
  failed=1
else
  echo "birch_sau lint: pass"
fi

rm -rf "$out/obj"
if ! verilator --binary --timing --assert -Wno-fatal -j 4 -Mdir "$out/obj" --top-module birch_sau_smoke_tb \
     +define+FUNCTIONAL $rtl $models tests/unit/birch_sau_smoke_tb.sv > "$out/build.log" 2>&1; then
  echo "birch_sau smoke: build FAILED"
  tail -20 "$out/build.log"
  exit 1
fi

log=$out/smoke.log
if "$out/obj/Vbirch_sau_smoke_tb" > "$log" 2>&1 && grep -q "birch_sau_smoke_tb PASSED" "$log"; then
  grep -v PASSED "$log" || true
  echo "birch_sau smoke: pass"
else
  echo "birch_sau smoke: FAIL (see $log)"
  tail -20 "$log"
  exit 1
fi

# the bench must fail on a wrong expectation
if "$out/obj/Vbirch_sau_smoke_tb" +corrupt > "$out/corrupt.log" 2>&1 && grep -q "birch_sau_smoke_tb PASSED" "$out/corrupt.log"; then
  echo "birch_sau smoke: a corrupted expectation passed"
  exit 1
fi
grep -q "FAIL .*pixel 5" "$out/corrupt.log" || { echo "birch_sau smoke: corrupted run failed for another reason"; tail -5 "$out/corrupt.log"; exit 1; }
echo "birch_sau smoke: corrupted expectation caught"
exit $failed
