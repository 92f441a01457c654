# THE 1.125 GHZ GRADE
# A second implementation of the RTL with the ECO's patch, with clk at
# 888 ps.  It builds in a tree of links under build/grade-1125, whose rtl/
# and tb/ are the patched copies (eco-src) and whose build/ is its own, and
# make runs there with GRADE=1125, which picks the grade's constraints and
# settings (mk/grade_1125.mk).  Its sign-off configurations run from here.
GRADE_TREE := build/grade-1125
GRADE_BUILD := $(GRADE_TREE)/build
GRADE_MAKE = $(MAKE) --no-print-directory -C $(GRADE_TREE) GRADE=1125

.PHONY: grade-tree place-slice-1125 route-1125 signoff-1125 handoff-1125 checks-1125 early-slice-1125 estimate-1125

grade-tree: $(ECO_SRC)/applied
	mkdir -p $(GRADE_BUILD)
	for entry in $(filter-out build rtl tb,$(wildcard *)); do ln -sfn $(CURDIR)/$$entry $(GRADE_TREE)/$$entry; done
	ln -sfn $(CURDIR)/$(ECO_SRC)/rtl $(GRADE_TREE)/rtl
	ln -sfn $(CURDIR)/$(ECO_SRC)/tb $(GRADE_TREE)/tb

# LAYOUT
# The slice through placement, for CI; then both levels to GDS and the
# slice's views, as for the 1.0625 GHz grade.
place-slice-1125: grade-tree
	$(GRADE_MAKE) place-slice check-floorplan

early-slice-1125: place-slice-1125
	signoff run signoff/rde_slice_1125.toml --early $(GRADE_BUILD)/rde_slice/pnr/10_repair.def \
	    --out build/signoff-early/rde_slice-1125

route-1125: grade-tree
	$(GRADE_MAKE) route-slice gds-slice slice-views
	$(GRADE_MAKE) route-top gds-top

# SIGN-OFF
# Both levels from the RTL to GDS, the command under the release bars, flat
# timing across both levels and the project's checks, all on the grade.
signoff-1125: route-1125
	signoff run signoff/rde_slice_1125.toml -j 8 --release --out build/signoff/rde_slice-1125
	signoff run signoff/rde_top_1125.toml -j 8 --release --out build/signoff/rde_top-1125
	$(GRADE_MAKE) flat-timing flat-timing-fails
	$(GRADE_MAKE) checks

checks-1125: grade-tree
	$(GRADE_MAKE) checks

# HAND-OFF VIEWS
# The grade's hand-off, built in its tree as for the 1.0625 GHz grade, lands
# in build/handoff-1125.
handoff-1125: grade-tree
	$(GRADE_MAKE) handoff
	rm -rf build/handoff-1125
	cp -r $(GRADE_BUILD)/handoff build/handoff-1125

# FIRST ESTIMATE
# The released 1.0625 GHz layouts (the slice, the top after the ECO, and both
# flat) timed under the grade's constraints, with the endpoints that fail or
# come within 60 ps by path class.  Flat timing fails its checks there, so
# its verdict is ignored and its reports are read.
ESTIMATE := build/estimate-1125
estimate-1125: $(ESTIMATE)/slice/reports/setup_SS.txt $(ESTIMATE)/top/reports/setup_SS.txt \
    $(ESTIMATE)/flat/flat_timing_SS.txt $(ESTIMATE)/flat/flat_timing_FF.txt
	grep -h -A8 '^class' $(ESTIMATE)/*/reports/*.txt $(ESTIMATE)/flat/classes_*.txt
	grep -h '^CHECK' $(ESTIMATE)/flat/flat_timing_*.txt

$(ESTIMATE)/slice/reports/setup_SS.txt: $(SLICE_PNR)/final.spef scripts/slack_report.tcl scripts/slack_classes.tcl
	mkdir -p $(ESTIMATE)/slice
	SLACK_LEVEL=slice FLOW_SPEF=$(SLICE_PNR)/final.spef \
	$(call layout_stage,scripts/slack_report.tcl,$(SLICE_PNR)/final.odb,$(ESTIMATE)/slice/slack,constraints/1125/rde_slice_func.sdc,$(ESTIMATE)/slice/slack.log)

$(ESTIMATE)/top/reports/setup_SS.txt: $(ECO_PNR)/final.spef scripts/slack_report.tcl scripts/slack_classes.tcl
	mkdir -p $(ESTIMATE)/top
	SLACK_LEVEL=top FLOW_SPEF=$(ECO_PNR)/final.spef \
	$(call layout_stage,scripts/slack_report.tcl,$(ECO_PNR)/final.odb,$(ESTIMATE)/top/slack,constraints/1125/rde_top_func.sdc,$(ESTIMATE)/top/slack.log)

$(ESTIMATE)/flat/flat_timing_%.txt: $(ECO_PNR)/final.spef $(FLAT)/rde_slice.v $(SLICE_PNR)/final.spef scripts/flat_timing.tcl \
    scripts/slack_classes.tcl
	-$(MAKE) --no-print-directory $(ESTIMATE)/flat/run_$*.log
	test -s $@

$(ESTIMATE)/flat/run_%.log:
	mkdir -p $(@D)
	FLOW_CORNER=$* FLAT_OUT=$(@D) FLAT_SDC=constraints/1125/rde_top_func.sdc FLAT_TOP_NETLIST=$(ECO_PNR)/final.v \
	FLAT_TOP_SPEF=$(ECO_PNR)/final.spef FLAT_SLICE_NETLIST=$(FLAT)/rde_slice.v FLAT_SLICE_SPEF=$(SLICE_PNR)/final.spef \
	$(call layout_stage,scripts/flat_timing.tcl,$(ECO_PNR)/final.odb,$(@D)/flat,constraints/1125/rde_top_func.sdc,$@)

# PICTURE
runs/rde_top_1125_routed.png: grade-tree
	$(GRADE_MAKE) build/rde_top/pnr/routed.png
	cp $(GRADE_BUILD)/rde_top/pnr/routed.png $@
