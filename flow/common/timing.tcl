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

# Leave the crosstalk buffering of nets into and over blocks off where the settings say so
# No limit asks for those buffers, and slew, capacitance and timing repairs still buffer what they need.
source $::env(LAYOUT_HOOKS)
if {[info exists CROSSTALK_BUFFERS]} {
  crosstalk_buffers $CROSSTALK_BUFFERS
}

# Hold a level's side of the port budgets at its blocks' pins, where the settings name a script for it
proc hold_budgets {} {
  if {[info exists ::BUDGET_SCRIPT]} {
    uplevel #0 [list source $::BUDGET_SCRIPT]
  }
}
