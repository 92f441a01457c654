source [file dirname [info script]]/../common/libs.tcl
read_db $::env(FLOW_IN)

# NETLIST OF THE ROUTED SLICE
# For the flat timing of both levels, without fill and taps.  Its parasitics
# come from the extraction that sign-off uses (flow/common/extract.tcl).
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(FLOW_OUT).v
