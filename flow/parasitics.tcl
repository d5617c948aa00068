source $::env(PLATFORM_DIR)/setRC.tcl

# clock nets at the resistance of M5, where the tree's trunks run, not at the platform's average wire
set_wire_rc -clock -layer M5

# M8 and M9 carry only the supply mesh, but the grid analysis needs their resistance
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
