set config_name kochab_gmd_x4

# outline
# Standard-cell area of the four-lane netlist at the derivative's freeze, held fixed so that
# the outline stays 389.88 x 194.94 um: a later netlist does not move it.
set outline_cell_area 15273.6

# hold recovery
set hold_repair_setup_bar 10.5
