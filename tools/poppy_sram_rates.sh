#!/bin/bash
# usage: tools/poppy_sram_rates.sh OUT_DIR TEST..., run from the repository root (DESIGN_JSON names another design file)
set -euo pipefail

work=$1
shift
design=${DESIGN_JSON:-design.json}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p $work

read -r top timescale <<< "$(python3 -c 'import json, sys; b = json.load(open(sys.argv[1]))["bench"]; print(b["top"], b["timescale"])' $design)"
read -r -a sources <<< "$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' $design)"
read -r -a defines <<< "$(python3 -c 'import json, sys; print(" ".join("+define+" + d for d in json.load(open(sys.argv[1])).get("defines") or []))' $design)"

# the bench with a counter bound to every macro, one run per power workload
failed=0
for test in "$@"; do
  if poppy sim --threads 3 --timescale "$timescale" -top "$top" \
      -v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v \
      -v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
      -v $cells/asap7sc7p5t_AO_RVT_TT_201020.v \
      -v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
      -v $cells/asap7sc7p5t_OA_RVT_TT_201020.v \
      "${defines[@]}" "${sources[@]}" tb/models/fakeram_256x64.v tb/models/fakeram7_2048x39.v tb/sram_access_count.sv \
      "+test=$test" > $work/$test.log 2>&1 \
    && grep -q "^BENCH PASS" $work/$test.log && grep -q "^FIGURE sram_macros" $work/$test.log; then
    echo "$test: access counts in $work/$test.log"
  else
    echo "$test: FAIL, see $work/$test.log"
    failed=$((failed + 1))
  fi
done
[ $failed -eq 0 ]
