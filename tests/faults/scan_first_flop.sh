#!/usr/bin/env bash
# the partition's first scan flop takes a constant on its scan input, so its chain stops shifting there
set -euo pipefail
netlist=build/sau_part/layout/final.v
grep -q '\.SCD(' $netlist
sed -i "0,/\.SCD([^)]*)/s//.SCD(1'b0)/" $netlist
