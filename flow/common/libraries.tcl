# Technology and libraries

# Read the technology, standard cells and macros
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

# Read the slow corner, macros last
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
