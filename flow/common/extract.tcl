# PARASITICS AS SIGN-OFF EXTRACTS THEM
# Run in OpenROAD from the stage's DEF.  The place-and-route tool's own
# extraction read twice the capacitance of sign-off's on wires over the
# slices (34.2 fF against 16.9 fF on host_data[371], runs/top-18), which hid
# hold misses at the ports from the ECO.  This extraction gave sign-off's
# figure on that net exactly.
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF has no cut resistances.
foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# One rule set serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
