# THE 1.125 GHZ GRADE: SETTINGS
# Read in the grade's own tree (mk/grade.mk) with GRADE=1125.  Every stage
# script is the 1.0625 GHz grade's; the constraints, the bench's period and
# what the hand-off takes differ.
CONSTRAINTS := constraints/1125
BENCH_PERIOD_NS := 0.888

# SLICE PLACEMENT AND GLOBAL ROUTE
# With the stock settings the grade's slice overflowed the global route by
# one track on 16 gcell edges south of the banks (runs/grade-02).  The bands
# where the channels' wires turn spread at half density, and the global
# route weighs congestion alone.
export FLOW_CHANNEL_BAND_DENSITY := 50
export FLOW_GROUTE_CRITICAL_NETS := 0

# TOP PORTS
# host_valid reached the enable of the ingress clock gates 26 ps late
# through an RVT port buffer (runs/grade-02).
export FLOW_INPUT_PORT_BUFFER := BUFx4f_ASAP7_75t_SL

# HAND-OFF
# The grade's top needs no ECO: its synthesis takes the patched RTL.
HANDOFF_BUILDS := slice-views gds-top top-views flat-timing
HANDOFF_TOP_PNR := build/rde_top/pnr
HANDOFF_TOP_VIEWS := build/rde_top/views
HANDOFF_TOP_GDS := build/rde_top/final.gds
