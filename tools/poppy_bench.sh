#!/bin/bash
# usage: tools/poppy_bench.sh, run from the repository root (DESIGN_JSON names another design file, BUILD another build folder)
set -euo pipefail

design=${DESIGN_JSON:-design.json}
work=${BUILD:-build}/bench_sim
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p $work

read -r top timescale <<< "$(python3 -c 'import json, sys; b = json.load(open(sys.argv[1]))["bench"]; print(b["top"], b["timescale"])' $design)"
read -r -a sources <<< "$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' $design)"
read -r -a tests <<< "$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $design)"
read -r -a defines <<< "$(python3 -c 'import json, sys; print(" ".join("+define+" + d for d in json.load(open(sys.argv[1])).get("defines") or []))' $design)"
if [ ${#tests[@]} -eq 0 ]; then
  echo "no bench runs in $design"
  exit 1
fi

# every run of the bench, in four states, each judged by its exit and its last line
failed=0
for test in "${tests[@]}"; do
  name=${test#+test=}
  if poppy sim --threads 3 --timescale "$timescale" -top "$top" \
      -v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v \
      -v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
      -v $cells/asap7sc7p5t_AO_RVT_TT_201020.v \
      -v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
      -v $cells/asap7sc7p5t_OA_RVT_TT_201020.v \
      "${defines[@]}" "${sources[@]}" tb/models/fakeram_256x64.v tb/models/fakeram7_2048x39.v "$test" > $work/$name.log 2>&1 \
    && grep -q "^BENCH PASS" $work/$name.log; then
    echo "$name: pass"
  else
    echo "$name: FAIL, see $work/$name.log"
    failed=$((failed + 1))
  fi
done
echo "${#tests[@]} runs, $failed failed"
[ $failed -eq 0 ]
