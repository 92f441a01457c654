source [file dirname [info script]]/libs.tcl
read_db $::env(FLOW_IN)

# TIMING VIEW
# One corner a session, since with several loaded every view gets the slow
# corner's clock-to-output.  The ports' driving cell is left out: the model
# would count it into every arc, and the top drives these pins itself.
rename set_driving_cell set_driving_cell_in_constraints
proc set_driving_cell {args} {}
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
write_timing_model -library_name [$block getName]_$corner -cell_name [$block getName] $::env(FLOW_OUT).lib
