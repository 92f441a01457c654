source [file dirname [info script]]/../common/open.tcl

# TAPS
# Rows keep 2 um from every macro.  A row piece under 14 um (between the
# register files) would get no tap, so it is dropped.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -distance 25 -halo_width_x 2 -halo_width_y 2 -row_min_width 14

source [file dirname [info script]]/../common/save.tcl
