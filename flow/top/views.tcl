source [file dirname [info script]]/../common/libs.tcl

# SLICE VIEWS
# The hardened slice enters as its abstract and its timing view at the corner
# of the run.
read_lef $::env(SLICE_LEF)
read_liberty $::env(SLICE_LIB)

# CELL CHOICE
# Repair and timing-driven placement keep to the cells that synthesis may use:
# the small xp cells crowd the M1 and M2 pins and drive long wires poorly.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
