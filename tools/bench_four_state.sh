#!/bin/sh
# usage: tools/bench_four_state.sh [OUT_DIR] [DESIGN_JSON]
# Every bench run of the design file (design.json for release 1.0, eco/design.json for the
# patched copy of release 1.1) in the four-state simulator poppy, with the kit's cell and SRAM
# models; the runs that ask Verilator for a random start (+verilator+rand+reset) also start the
# design from a random two-state state here. Exits 1 if any run fails.
set -e
cd "$(dirname "$0")/.."
out=${1:-build/bench_four_state}
design=${2:-design.json}
[ -r "$design" ] || { echo "FAIL: cannot read $design"; exit 1; }
mkdir -p "$out"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
list="$out/files.f"
{
  echo "-DFUNCTIONAL"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  for model in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist; do
    echo "$kit/sg13g2_sram/verilog/$model.v"
  done
  python3 -c 'import json; d = json.load(open("'"$design"'")); print("\n".join(d["files"] + d["bench"]["files"]))'
} > "$list"
period=$(python3 -c 'import json; print(json.load(open("'"$design"'"))["clocks"][0]["period_ns"])')
status=0
python3 -c 'import json; print("\n".join(json.load(open("'"$design"'"))["bench"]["plusargs"]))' > "$out/runs.txt"
while read -r plusargs; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  start=""
  case "$plusargs" in
    *rand+reset*) start="--two-state=random:7 --two-state-module dongying_pcp" ;;
  esac
  if poppy sim -f "$list" --top dongying_pcp_tb --seed 1 --threads 2 $start $plusargs +period_ns=$period > "$out/$name.log" 2>&1 \
      && tail -n 5 "$out/$name.log" | grep -q '^BENCH PASS'; then
    echo "pass $name"
  else
    echo "FAIL $name: $(grep -m 1 -E 'BENCH FAIL|Error|error' "$out/$name.log")"
    status=1
  fi
done < "$out/runs.txt"
exit $status
