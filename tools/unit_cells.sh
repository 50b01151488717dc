#!/bin/bash
# usage: tools/unit_cells.sh [threads], run from the repository root
# synthesizes each unit alone at the slow corner under the block's clock and prints its cells,
# for the size plan in the specification
set -euo pipefail

threads=${1:-4}
work=build/unit_cells
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p $work

libraries=()
for flavour in RVT LVT SLVT; do
  for group in AO INVBUF OA SIMPLE; do
    libraries+=(--lib "$(ls $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib.gz)")
  done
  libraries+=(--lib $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib)
done
libraries+=(--lib $lib_dir/fakeram_256x64.lib --lib $lib_dir/fakeram7_2048x39.lib)

read -r -a sources <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"
echo "create_clock -name clk -period 0.667 [get_ports clk]" > $work/unit.sdc

printf "%-22s %8s\n" unit cells
for unit in gmd_ingress gmd_fitter gmd_block_setup gmd_fetch gmd_window gmd_warp_lane gmd_predict_buffer \
    gmd_satd gmd_decide gmd_egress gmd_source_buffer gmd_clock_control gmd_reset_sync; do
  gatesyn --top $unit "${libraries[@]}" --threads "$threads" --sdc $work/unit.sdc --same-polarity \
    --dont-use '*x1p*_ASAP7*' --dont-use '*xp*_ASAP7*' --dont-use 'SDF*' --dont-use 'DFFHQx4*' \
    -o $work/$unit.v "${sources[@]}" > $work/$unit.log 2>&1 || { tail -5 $work/$unit.log; exit 1; }
  cells=$(grep -o '\[FLOW-040\] [0-9]* cells' $work/$unit.log | awk '{print $2}')
  printf "%-22s %8s\n" $unit "${cells:?no cell count in $work/$unit.log}"
done
