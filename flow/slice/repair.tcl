source [file dirname [info script]]/../common/open.tcl
set_routing_layers -signal M2-M6 -clock M2-M6

# PORT BUFFERS
# Every input that switches meets a buffer at its pin, so that the top drives
# one known load; three inputs reached logic straight (runs/slice-09).
buffer_ports -inputs

# ELECTRICAL REPAIR
# scan_en is constant in the functional constraints, yet it reaches every
# scan flop, so its net is buffered too (-case_ports).
estimate_parasitics -placement
repair_design -case_ports -slew_margin 10 -cap_margin 10

# TIMING REPAIR
# Setup only; hold waits for the clock tree.
repair_timing -setup -setup_margin 0

# LEGAL PLACES
detailed_placement
check_placement -verbose

source [file dirname [info script]]/../common/save.tcl
