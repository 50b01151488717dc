#!/bin/bash
# usage: tools/poppy_xcheck.sh [rtl directory], run from the repository root (DESIGN_JSON names another design file, BUILD another build folder)
set -euo pipefail

rtl=${1:-rtl}
work=${BUILD:-build}/xcheck
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p $work

sources="$rtl/kochab_pkg.sv $(ls $rtl/*.sv | grep -v '/kochab_pkg.sv$')"
defines=$(python3 -c 'import json, sys; print(" ".join("+define+" + d for d in json.load(open(sys.argv[1])).get("defines") or []))' ${DESIGN_JSON:-design.json})
poppy sim --threads 3 --timescale 1ns/1ps -top xcheck_tb \
  -v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  -v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  -v $cells/asap7sc7p5t_AO_RVT_TT_201020.v \
  -v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  -v $cells/asap7sc7p5t_OA_RVT_TT_201020.v \
  $defines $sources tb/models/fakeram_256x64.v tb/models/fakeram7_2048x39.v tb/xcheck_tb.sv \
  | tee $work/xcheck.log
grep -q "XCHECK PASS" $work/xcheck.log
