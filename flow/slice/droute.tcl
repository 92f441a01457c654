set ::clock_tree_built 1
source [file dirname [info script]]/../common/open_corners.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
set reports $::env(FLOW_REPORTS)
file mkdir $reports

# DETAILED ROUTE
# On the global routes of the previous stage, M2 to M6, clear of the
# reserved M6 tracks.
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1

source [file dirname [info script]]/../common/save.tcl
