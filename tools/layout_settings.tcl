# The place-and-route tool's own settings that the layout scripts share.
# Its repairs would otherwise buffer every net into or over a hardened block
# against crosstalk, which no limit of the design asks for: 6,937 buffers on
# the top's global routes.
set_signoff_parts -noise_cures 0

# Hold repair by default also pads ends that already meet the margin, for
# coupling and variation that sign-off's tables do not add.  On the top's
# routed database that put 2,797 cells on 172 ends that missed, and on paths
# with 18.7 ps of hold at FF against a margin of 8 ps.  The top's hold repairs
# give cells only to ends that miss.
set hold_repair_options {-hold_missed_only}
