source [file dirname [info script]]/open.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 feed the cells of the arm, and M5 straps lift them to the
# M8 and M9 mesh that spans the whole die, slices included.  M6 and M7 stay
# free in the arm for the buses and the clock trunk; the M5 to M8 via stacks,
# four cuts deep, leave only small landing pads there.  V6 and V7 cuts need
# 0.078 um and V8 cuts 0.114 um of pitch, which pdngen's default arrays do
# not keep.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICES
# The slice's supply pins are M6 straps between its free tracks.  M7 straps
# across them join the top's M8 mesh.
define_pdn_grid -name slice -macro -cells rde_slice -voltage_domains CORE
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slice -layers {M7 M8} -cut_pitch 0.078

# PEER TABLE
# The banks' M4 supply pins meet the core grid's M5 straps that pass over them.
define_pdn_grid -name bank -macro -cells fakeram_256x64 -voltage_domains CORE
add_pdn_connect -grid bank -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
source [file dirname [info script]]/../common/save.tcl
