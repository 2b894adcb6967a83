#!/usr/bin/env bash
# the list of spare flops out of scan loses the clear request's flop, which the change still clocks
set -euo pipefail
list=eco/out_of_scan.txt
grep -q '^spare_2_sdfrbp_1_0 ' $list
sed -i '/^spare_2_sdfrbp_1_0 /d' $list
