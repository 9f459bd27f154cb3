# Routed layout, one corner's parasitics and one set of constraints, as
# sign-off reads them

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# OpenROAD cannot read the router's database, so it reads the final DEF, as
# sign-off does. The router's timer reads its own database.
if {[info exists ::env(DEF_FILE)]} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $::env(DEF_FILE)
} else {
  read_db $::env(DATABASE)
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
