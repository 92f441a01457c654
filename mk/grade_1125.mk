# THE 1.125 GHZ GRADE: SETTINGS
# Read in the grade's own tree (mk/grade.mk) with GRADE=1125.  Every stage
# script is the 1.0625 GHz grade's; the constraints, the bench's period and
# what the hand-off takes differ.
CONSTRAINTS := constraints/1125
BENCH_PERIOD_NS := 0.888

# HAND-OFF
# The grade's top needs no ECO: its synthesis takes the patched RTL.
HANDOFF_BUILDS := slice-views gds-top top-views flat-timing
HANDOFF_TOP_PNR := build/rde_top/pnr
HANDOFF_TOP_VIEWS := build/rde_top/views
HANDOFF_TOP_GDS := build/rde_top/final.gds
