# Row tile, input drivers

source constraints/budgets.tcl

# Drive every input from the spine's buffer
set_driving_cell -lib_cell $port_driver -pin $port_driver_pin [all_inputs]
