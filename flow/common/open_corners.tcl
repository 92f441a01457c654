# DESIGN FROM THE PREVIOUS STAGE, AT SS AND FF
source [file dirname [info script]]/corners.tcl
read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

# CELL CHOICE
# As before the tree: no flop without a scan twin, no new scan flop or clock
# gate, and no small xp cell.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL*
    SDF* ICG*
}
