# the four-lane derivative
DESIGN_JSON = designs/kochab_gmd_x4.json
BUILD = build/x4
FLOW_SETTINGS = flow/kochab_gmd_x4.tcl

# the whole sign-off run of about 118,000 placed cells on fewer cores, to stay within memory
SIGNOFF_CORES = 6

# its own pin table beside the released block's
PIN_TABLE = doc/pins_x4.rst
PIN_TABLE_TARGET = x4-pin-table
