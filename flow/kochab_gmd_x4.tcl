set config_name kochab_gmd_x4

# outline
# Standard-cell area of the four-lane netlist at the derivative's freeze, held fixed so that
# the outline stays 389.88 x 194.94 um: a later netlist does not move it.
set outline_cell_area 15273.6

# clock tree
set clock_tree_evening 1
set macro_clock_plan 1
set tree_hold_margin 0

# hold recovery
set hold_macro_allowance 8.0
set hold_extraction_allowance 3.5
