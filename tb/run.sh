#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

work=${WORK:-build/tb/verilator}
period_ns=6.666
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

build=yes
if [ "${1:-}" = --no-build ]; then
  build=no
  shift
fi
levels=${*:-"sau_part birch_sau"}

passed=0
failed=0
total_start=$(date +%s.%N)

# the runs are those that sign-off makes, from the design's bench entry
runs_of() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "designs/$1.json"
}

# $1 bench top, $2 build folder, the rest the sources
build_bench() {
  top=$1
  folder=$2
  shift 2
  mkdir -p "$folder"
  [ "$build" = yes ] || return 0
  # shellcheck disable=SC2068
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module "$top" \
      +define+FUNCTIONAL -Mdir "$folder/obj" -o "$top" $@ \
      "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
      tests/models/sg13g2_slgcp_1.sv > "$folder/build.log" 2>&1; then
    grep -E '%Error' "$folder/build.log" | head -20
    echo "build of $top failed, see $folder/build.log"
    return 1
  fi
}

# $1 bench top, $2 build folder, $3 design
run_bench() {
  while read -r run; do
    [ -n "$run" ] || continue
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    log="$2/$name.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$2/obj/$1" $run "+period_ns=$period_ns" > "$log" 2>&1
    end=$(date +%s.%N)
    seconds=$(awk "BEGIN { print $end - $start }")
    figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
    last=$(grep -v -E '^(- |FIGURE )' "$log" | grep -v '^ *$' | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
      passed=$((passed + 1))
      printf 'pass  %-10s %-52s %6.2f s  %s\n' "$3" "$name" "$seconds" "$figures"
    else
      failed=$((failed + 1))
      printf 'FAIL  %-10s %-52s %6.2f s  %s\n' "$3" "$name" "$seconds" \
        "$(grep -m 1 -E 'ERROR|%Error' "$log" | cut -c1-160)"
    fi
  done <<EOF
$(runs_of "$3")
EOF
}

rtl="rtl/birch_sau_pkg.sv"
for file in rtl/*.sv; do
  [ "$file" = rtl/birch_sau_pkg.sv ] || rtl="$rtl $file"
done

for level in $levels; do
  case $level in
    sau_part)
      bench_top=sau_part_tb
      bench="tb/sau_part_tb.sv"
      ;;
    birch_sau)
      bench_top=birch_sau_tb
      bench="tb/stream_checker.sv tb/tile_checker.sv tb/axi_checker.sv tb/latency_checker.sv tb/part_boundary_checker.sv
        tb/birch_sau_tb.sv"
      ;;
    *)
      echo "unknown level $level, expected sau_part or birch_sau"
      exit 1
      ;;
  esac
  folder=$work
  [ "$level" = birch_sau ] || folder=$work/$level
  # shellcheck disable=SC2086
  if build_bench "$bench_top" "$folder" $rtl $bench; then
    run_bench "$bench_top" "$folder" "$level"
  else
    failed=$((failed + $(runs_of "$level" | grep -c .)))
  fi
done

total_end=$(date +%s.%N)
printf 'simulation wall time %.2f s\n' "$(awk "BEGIN { print $total_end - $total_start }")"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
