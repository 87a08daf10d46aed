# Technology and libraries at both corners

# Read the technology, standard cells and macros
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

# Read the slow and the fast corner, macros last in each
# The SRAM views are typical only, so both corners read the same file for them.
define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
