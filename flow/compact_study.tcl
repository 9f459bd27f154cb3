# Global routing of one arrangement of the compact floorplan, from its clock
# tree, with the routing stage's layers and adjustment: usage and overflow by
# layer, wire length by layer, and the congestion report for the map

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DIR)/cts.odb
read_sdc $::env(SDC_FILE)
read_sdc $::env(IMPLEMENTATION_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_LAYER_ADJUSTMENT)

global_route -verbose -allow_congestion -congestion_report_file $::env(LAYOUT_DIR)/study_congestion.rpt
report_wire_length -summary -global_route

estimate_parasitics -global_routing
report_worst_slack -max
