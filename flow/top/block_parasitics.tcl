source [file dirname [info script]]/../common/libs.tcl
read_db $::env(FLOW_IN)

# NETLIST AND PARASITICS OF THE ROUTED SLICE
# For the flat timing of both levels: the netlist without fill and taps,
# and the slice's own extraction, which serves every copy.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(FLOW_OUT).v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUT).spef
