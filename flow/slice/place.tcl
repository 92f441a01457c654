source [file dirname [info script]]/../common/open.tcl

# LAYERS
# The slice routes up to M6; M1 serves only the cells' own pins.
set_routing_layers -signal M2-M6 -clock M2-M6

# GLOBAL PLACEMENT
# Timing-driven, with the ports timed against the clock tree still to come.
# A site of padding either side of each cell keeps room for the repairs.
# The logic has the rows south of the banks and beside the pins alone, so
# the density is set there: at 0.70 the destination pipeline's logic
# overflowed the global route by 3 tracks, at 0.65 it routed (runs/slice-09).
global_placement -timing_driven -routability_driven -virtual_cts \
    -density 0.65 -pad_left 1 -pad_right 1

source [file dirname [info script]]/../common/save.tcl
