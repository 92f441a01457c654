source [file dirname [info script]]/open.tcl

# TAPS
# A tap every 25 um of row keeps every cell within the kit's 30 um.  Rows keep
# the 1.08 um cut around the macros from the macro stage.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -distance 25 -halo_width_x 1.08 -halo_width_y 1.08 -row_min_width 14
global_connect

source [file dirname [info script]]/../common/save.tcl
