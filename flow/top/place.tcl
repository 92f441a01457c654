source [file dirname [info script]]/open.tcl

# LAYERS
# The top routes M2 to M7; over the slices only their free M6 tracks and M7
# are open, which their abstract shows.
set_routing_layers -signal M2-M7 -clock M2-M7

# GLOBAL PLACEMENT
# Clocks are ideal until the tree is built.  The arm's rows are near 70% full
# once taps and repair are in, so the target density is set above that.
global_placement -timing_driven -routability_driven -density 0.80

source [file dirname [info script]]/../common/save.tcl
