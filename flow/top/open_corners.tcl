# DESIGN FROM THE PREVIOUS STAGE, AT SS AND FF
source [file dirname [info script]]/../common/corners.tcl
read_lef $::env(SLICE_LEF)
read_liberty -corner SS $::env(SLICE_LIB)
read_liberty -corner FF $::env(SLICE_LIB_FAST)
read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
source [file dirname [info script]]/../../tools/layout_settings.tcl

# CELL CHOICE
# As in placement: no small xp cell, no flop without a scan twin, and no new
# scan flop or clock gate.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL*
    SDF* ICG*
}
