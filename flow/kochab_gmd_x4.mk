# the four-lane derivative
DESIGN_JSON = designs/kochab_gmd_x4.json
BUILD = build/x4
FLOW_SETTINGS = flow/kochab_gmd_x4.tcl
