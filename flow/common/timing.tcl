# Timing setup

# Read the constraints and count those that match nothing
utl::teeStringBegin
foreach sdc $::env(SDC_FILE) {
  read_sdc $sdc
}
set sdc_log [utl::teeStringEnd]
set sdc_unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\] .*(not found|does nothing)} $sdc_log]

# Set wire parasitics, routing layers and cells barred from repair
source $::env(SET_RC_TCL)
set_routing_layers -signal $SIGNAL_LAYERS -clock $CLOCK_LAYERS
set_dont_use $DONT_USE_CELLS
