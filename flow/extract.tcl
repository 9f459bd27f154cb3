# Parasitics of the routed fbcd from its DEF, extracted as sign-off does

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The RC settings give via resistances in the library's units, so one
# library is read for them.
read_liberty [lindex $::env(LIB_FILES) 0]
source $::env(SET_RC_TCL)

define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract: $::env(EXTRACT_SPEF) from $::env(EXTRACT_DEF)"
