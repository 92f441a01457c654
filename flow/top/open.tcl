# DESIGN FROM THE PREVIOUS STAGE
source [file dirname [info script]]/views.tcl
read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
