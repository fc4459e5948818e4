#!/bin/sh
# The grade's locked bench on a list of design files, built as the sign-off bench check builds it
# (the simulator Verilator with the kit's cell and SRAM models, -DFUNCTIONAL), each run of
# grade/design.json at the grade's clock period. One line a run, then the count of runs that fail.
# usage, from the project folder: run_bench.sh BUILD_DIR FILES [MATCH [PLUSARGS]]
#   FILES     a file that lists the design and bench sources, one a line, in compile order
#   MATCH     only the runs whose plusargs hold this text (all runs if empty)
#   PLUSARGS  added to each run
# exit 0: every run passes; 1: a run fails; 2: the bench could not be built or run
set -u
build=$1
files=$2
match=${3:-}
extra=${4:-}
design=grade/design.json
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

mkdir -p "$build" || exit 2
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module dongying_pcp_tb \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  $(cat "$files") -Mdir "$build/obj" -o bench > "$build/build.log" 2>&1 \
  || { grep -m 10 Error "$build/build.log"; echo "bench not built: see $build/build.log"; exit 2; }

period=$(python3 -c "import json; print(json.load(open('$design'))['clocks'][0]['period_ns'])") || exit 2
runs=$(python3 -c "import json; print('\n'.join(json.load(open('$design'))['bench']['plusargs']))") || exit 2
total=0
failed=0
names=
for plusargs in $(echo "$runs" | tr ' ' '@'); do
  plusargs=$(echo "$plusargs" | tr '@' ' ')
  case "$plusargs" in
    *"$match"*) ;;
    *) continue ;;
  esac
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  start=$(date +%s.%N)
  "$build/obj/bench" $plusargs $extra +period_ns=$period > "$build/$name.log" 2>&1
  end=$(date +%s.%N)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$build/$name.log" | tail -n 1)
  awk -v n="$name" -v a="$start" -v b="$end" -v v="${verdict:-no verdict}" 'BEGIN { printf "  %-58s %5.1f s  %s\n", n, b - a, v }'
  total=$((total + 1))
  if [ "$verdict" != "BENCH PASS" ]; then
    failed=$((failed + 1))
    run=${name%%,*}
    names="$names ${run#test=}"
  fi
done
[ $total -gt 0 ] || { echo "no run matches '$match'"; exit 2; }
echo "  $failed of $total runs fail${names:+:$names}"
[ $failed -eq 0 ]
