#!/bin/bash
set -euo pipefail

netlist=$(realpath "$1")
synthesized=$(realpath "$2")
stages=$(realpath "$3")
folder=$4
shift 4
tools=$(dirname "$(realpath "$0")")
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$folder"
folder=$(realpath "$folder")
rtl=()
for file in "$@"; do
  rtl+=("$(realpath "$file")")
done

# a job folder with unpacked libraries
prepare() {
  rm -rf "$1"
  mkdir -p "$1/in/lib"
  for file in "$lib_dir"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{R,L,SL}VT_SS_nldm_2*.lib.gz; do
    gzip -dc "$file" > "$1/in/lib/$(basename "$file" .gz)"
  done
  cp "$lib_dir"/asap7sc7p5t_SEQ_{R,L,SL}VT_SS_nldm_220123.lib "$lib_dir"/fakeram_256x64.lib "$lib_dir"/fakeram7_2048x39.lib "$1/in/lib/"
}

# RTL against the synthesized netlist, both without the scan outputs
prepare "$folder/rtl"
cd "$folder/rtl"
lib_args=()
for file in in/lib/*.lib; do
  lib_args+=(--lib "$file")
done
gatesyn ref --top kochab_gmd ${EQUIV_DEFINES:-} "${lib_args[@]}" --all-boxes --remove-port scan_out --findings in/reference.findings -o in/reference.v "${rtl[@]}"
tclsh "$tools/remove_port.tcl" "$synthesized" in/netlist.v scan_out
cp -r "$stages" in/stages
cp "$tools/equiv_rtl.yaml" job.yaml
eqcheck --config job.yaml

# the layout keeps register names but moves registers between the four group gates and clones
# functional gates, so the second step pairs registers by name with every group gate opened,
# which holds while scan_en is 0.
if [ "$netlist" != "$synthesized" ]; then
  prepare "$folder/layout"
  cd "$folder/layout"
  tclsh "$tools/remove_port.tcl" "$synthesized" in/synthesized_scan.v scan_out
  tclsh "$tools/open_group_gates.tcl" in/synthesized_scan.v in/synthesized.v
  tclsh "$tools/remove_port.tcl" "$netlist" in/netlist_scan.v scan_out
  tclsh "$tools/open_group_gates.tcl" in/netlist_scan.v in/netlist.v
  cp "$tools/equiv_layout.yaml" job.yaml
  eqcheck --config job.yaml
fi
