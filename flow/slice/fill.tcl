set ::clock_tree_built 1
source [file dirname [info script]]/../common/open_corners.tcl

# FILL
# Plain fillers only, in each Vt's implant: decap cells put in after routing
# can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

source [file dirname [info script]]/../common/save.tcl
