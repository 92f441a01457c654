# The place-and-route tool's own settings that the layout scripts share.
# Its repairs would otherwise buffer every net into or over a hardened block
# against crosstalk, which no limit of the design asks for: 6,937 buffers on
# the top's global routes.
set_signoff_parts -noise_cures 0
