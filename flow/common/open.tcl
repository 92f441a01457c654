# DESIGN FROM THE PREVIOUS STAGE
source [file dirname [info script]]/libs.tcl
read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

# CELL CHOICE
# As in synthesis: no flop without a scan twin, no new scan flop or clock
# gate, and no small xp cell, whose pins crowd M1 and M2.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL*
    SDF* ICG*
}
