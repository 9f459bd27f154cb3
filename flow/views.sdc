# fbcd functional constraints for the timing models, without input drivers

# write_timing_model counts a port's driving cell into every arc that it
# writes, so the drivers of the functional constraints are left out here
# and the parent's own take their place.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] .. constraints fbcd_func.sdc]
rename set_driving_cell ""
rename views_set_driving_cell set_driving_cell
