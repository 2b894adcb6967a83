#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

work=${WORK:-build/tb/verilator}
period_ns=6.666
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$work"

runs="+test=workload
+test=spread
+test=random
+test=unload
+test=window
+test=axi
+test=pulse_errors
+test=reset_core +verilator+rand+reset+2 +verilator+seed+3
+test=reset_axi +verilator+rand+reset+2 +verilator+seed+5
+test=reset_both +verilator+rand+reset+2 +verilator+seed+7
+test=reset_access +verilator+rand+reset+2 +verilator+seed+11
+test=reset_window +verilator+rand+reset+2 +verilator+seed+13"

build=yes
[ "${1:-}" = --no-build ] && build=no

rtl="rtl/birch_sau_pkg.sv"
for file in rtl/*.sv; do
  [ "$file" = rtl/birch_sau_pkg.sv ] || rtl="$rtl $file"
done

bench="tb/stream_checker.sv tb/tile_checker.sv tb/axi_checker.sv tb/latency_checker.sv tb/part_boundary_checker.sv tb/birch_sau_tb.sv"

# shellcheck disable=SC2086
if [ "$build" = yes ] && ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module birch_sau_tb \
    +define+FUNCTIONAL -Mdir "$work/obj" -o birch_sau_tb \
    $rtl "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    tests/models/sg13g2_slgcp_1.sv $bench > "$work/build.log" 2>&1; then
  grep -E '%Error' "$work/build.log" | head -20
  echo "build failed, see $work/build.log"
  echo "0 passed, $(echo "$runs" | grep -c .) failed"
  exit 1
fi

passed=0
failed=0
total_start=$(date +%s.%N)

while read -r run; do
  [ -n "$run" ] || continue
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$work/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$work/obj/birch_sau_tb" $run "+period_ns=$period_ns" > "$log" 2>&1
  end=$(date +%s.%N)
  seconds=$(awk "BEGIN { print $end - $start }")
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  last=$(grep -v -E '^(- |FIGURE )' "$log" | grep -v '^ *$' | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    passed=$((passed + 1))
    printf 'pass  %-52s %6.2f s  %s\n' "$name" "$seconds" "$figures"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-52s %6.2f s  %s\n' "$name" "$seconds" "$(grep -m 1 ERROR "$log" | cut -c1-160)"
  fi
done <<EOF
$runs
EOF

total_end=$(date +%s.%N)
printf 'simulation wall time %.2f s\n' "$(awk "BEGIN { print $total_end - $total_start }")"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
