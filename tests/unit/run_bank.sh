#!/bin/sh
# Lints the image bank and runs its bench under Verilator with the kit's SRAM model.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BANK_BUILD:-$root/build/part/bank}
mkdir -p "$out"
cd "$root"

: "${PDK_ROOT:?PDK_ROOT must point at the kit}"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="tests/models/sg13g2_slgcp_1.sv $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for model in $models; do
  [ -f "$model" ] || { echo "missing model $model"; exit 1; }
done

rtl="rtl/birch_sau_pkg.sv rtl/clock_gate.sv rtl/sram_2p_256x32.sv rtl/sau_bank.sv"

# the package is shared and the kit's models are not ours to lint
waiver=$out/waiver.vlt
cat > "$waiver" <<'VLT'
`verilator_config
lint_off -rule UNUSEDPARAM -file "*birch_sau_pkg.sv"
lint_off -file "*/sg13g2_sram/*"
VLT

verilator --lint-only -Wall "$waiver" +define+FUNCTIONAL $rtl $models --top-module sau_bank

log=$out/sau_bank.log
rm -rf "$out/obj"
if verilator --binary --timing --assert -Wno-fatal -j 4 -Mdir "$out/obj" --top-module sau_bank_tb \
     +define+FUNCTIONAL $rtl $models tests/unit/sau_bank_tb.sv > "$out/build.log" 2>&1 \
   && "$out/obj/Vsau_bank_tb" > "$log" 2>&1 \
   && grep -q "sau_bank_tb PASSED" "$log"; then
  grep "^sau_bank_tb:" "$log"
  echo "sau_bank: pass"
else
  echo "sau_bank: FAIL (see $log)"
  tail -20 "$log" 2>/dev/null || tail -20 "$out/build.log"
  exit 1
fi
