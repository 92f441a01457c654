source [file dirname [info script]]/views.tcl
read_db $::env(FLOW_IN)

# ABSTRACT
# The block for the chip: its outline, signal pins, the bump landings on M9
# as its supply pins, and every routed layer as obstruction around them.
write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUT).lef
