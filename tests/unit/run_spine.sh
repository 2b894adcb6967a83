#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${SPINE_BUILD:-$root/build/spine/verilator}
mkdir -p "$out"
cd "$root"

# the package and the AXI ports carry more than these units read
waiver=$out/waiver.vlt
cat > "$waiver" <<'VLT'
`verilator_config
lint_off -rule UNUSEDPARAM -file "*birch_sau_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*sau_axi_regs.sv" -match "Bits of signal are not used: 's_axi_*"
VLT

common="rtl/birch_sau_pkg.sv rtl/clock_gate.sv tests/models/sg13g2_slgcp_1.sv"
units=${*:-"sau_merge sau_bank_queue sau_axi_regs sau_tile_port"}
failed=0

for unit in $units; do
  if ! verilator --lint-only -Wall "$waiver" $common "rtl/$unit.sv" --top-module "$unit"; then
    echo "$unit: lint FAILED"
    failed=1
  fi
done

for unit in $units; do
  bench=$out/$unit
  log=$bench.log
  rm -rf "$bench"
  if ! verilator --binary --timing --assert -Wno-fatal -j 4 -Mdir "$bench" --top-module "${unit}_tb" \
       $common "rtl/$unit.sv" "tests/unit/${unit}_tb.sv" > "$bench.build.log" 2>&1; then
    echo "$unit: build FAILED"
    tail -20 "$bench.build.log"
    failed=1
    continue
  fi
  if "$bench/V${unit}_tb" > "$log" 2>&1 && grep -q "${unit}_tb PASSED" "$log"; then
    echo "$unit: pass"
  else
    echo "$unit: FAILED"
    tail -8 "$log"
    failed=1
  fi

  # reset values must load with rst_n low from the start, whatever state the flops wake in
  if [ "$unit" = sau_axi_regs ]; then
    for seed in 2 3 8 22; do
      held=$bench.held_reset_$seed.log
      if "$bench/V${unit}_tb" +held_reset +verilator+rand+reset+2 +verilator+seed+$seed > "$held" 2>&1 \
         && grep -q "${unit}_tb PASSED" "$held"; then
        echo "$unit: reset held from the start, seed $seed: pass"
      else
        echo "$unit: reset held from the start, seed $seed: FAILED"
        grep -m 4 "error" "$held" || tail -4 "$held"
        failed=1
      fi
    done
  fi

  # a read path longer than the credits cover must cost the sweep its rate
  if [ "$unit" = sau_tile_port ]; then
    if "$bench/V${unit}_tb" +extra_stages=1 > "$bench.extra_stage.log" 2>&1; then
      echo "$unit: a read path one stage too long passed"
      failed=1
    elif grep -q "full-rate sweep missed a cycle" "$bench.extra_stage.log"; then
      echo "$unit: a read path one stage too long is caught"
    else
      echo "$unit: the long read path failed for another reason"
      tail -8 "$bench.extra_stage.log"
      failed=1
    fi
  fi

  # the queue's overflow assertion must fire when admission is broken
  if [ "$unit" = sau_bank_queue ]; then
    if "$bench/V${unit}_tb" +overflow > "$bench.overflow.log" 2>&1; then
      echo "$unit: overflow run was not stopped"
      failed=1
    elif grep -q "queue overflow" "$bench.overflow.log"; then
      echo "$unit: overflow assertion fires"
    else
      echo "$unit: overflow run failed without the assertion"
      tail -8 "$bench.overflow.log"
      failed=1
    fi
  fi
done

exit $failed
