# TOP
TOP := build/rde_top
TOP_SDC := constraints/rde_top_func.sdc
TOP_PNR := $(TOP)/pnr
TOP_FLOW := flow/top/views.tcl flow/top/open.tcl $(FLOW_COMMON)

# The slices are black boxes here: their RTL is left out, and their timing
# comes from the slice's own views.
TOP_SYNTH_RTL := $(filter-out rtl/slice/% rtl/models/%,$(TOP_RTL))

# SLICE VIEWS
# The abstract and the slow-corner timing view of the placed slice, from the
# slice's flow.  SLICE_VIEWS may point elsewhere while that flow catches up.
SLICE_VIEWS ?= $(SLICE)/views
SLICE_LEF := $(SLICE_VIEWS)/rde_slice.lef
SLICE_LIB := $(SLICE_VIEWS)/rde_slice_slow.lib
export SLICE_LEF SLICE_LIB

synth-top: $(TOP)/synth/synth.v
place-top: $(TOP_PNR)/reports/figures.txt
top-picture: $(TOP_PNR)/placed.png
slice-views: $(SLICE_LEF) $(SLICE_LIB)

# SYNTHESIS
$(TOP)/synth/key: FORCE
	$(call keyed,$(TOP_SYNTH_RTL) $(TOP_SDC) $(SLICE_LIB) tools/synth.tcl tools/tools.mk,$(THREADS))

$(TOP)/synth/synth.v: $(TOP)/synth/key $(SLICE_LIB)
	$(call synthesize,rde_top,$(TOP_SYNTH_RTL),$(TOP_SDC),$(TOP)/synth,$(SLICE_LIB))

# LAYOUT THROUGH GLOBAL PLACEMENT
# $(call top_stage,NAME,SCRIPT,INPUT)
define top_stage
$(TOP_PNR)/$(1).key: $(3) FORCE
	$$(call keyed,$(2) $(3) $(TOP_FLOW) $(TOP_SDC) $(SLICE_LEF) $(SLICE_LIB),$$(THREADS))

$(TOP_PNR)/$(1).odb: $(TOP_PNR)/$(1).key
	$$(call layout_stage,$(2),$(3),$(TOP_PNR)/$(1),$(TOP_SDC),$(TOP_PNR)/$(1).log)
endef

$(eval $(call top_stage,1_floorplan,flow/top/floorplan.tcl,$(TOP)/synth/synth.v))
$(eval $(call top_stage,2_macros,flow/top/macros.tcl,$(TOP_PNR)/1_floorplan.odb))
$(eval $(call top_stage,3_pins,flow/top/pins.tcl,$(TOP_PNR)/2_macros.odb))
$(eval $(call top_stage,4_grid,flow/top/grid.tcl,$(TOP_PNR)/3_pins.odb))
$(eval $(call top_stage,5_scan,flow/common/scan_swap.tcl,$(TOP_PNR)/4_grid.odb))
$(eval $(call top_stage,6_tapcells,flow/top/tapcells.tcl,$(TOP_PNR)/5_scan.odb))
$(eval $(call top_stage,7_place,flow/top/place.tcl,$(TOP_PNR)/6_tapcells.odb))
$(eval $(call top_stage,8_stitch,flow/top/scan_stitch.tcl,$(TOP_PNR)/7_place.odb))
$(eval $(call top_stage,9_repair,flow/top/repair.tcl,$(TOP_PNR)/8_stitch.odb))

# Timing at SS and the stage's own checks: no unconstrained endpoint, no
# constraint that matches nothing, legal macros and connected supplies.
$(TOP_PNR)/report.key: $(TOP_PNR)/9_repair.odb FORCE
	$(call keyed,flow/top/report.tcl $(TOP_PNR)/9_repair.odb $(TOP_FLOW) $(TOP_SDC))

$(TOP_PNR)/reports/figures.txt: $(TOP_PNR)/report.key
	$(call layout_stage,flow/top/report.tcl,$(TOP_PNR)/9_repair.odb,$(TOP_PNR)/report,$(TOP_SDC),$(TOP_PNR)/report.log)

# PICTURE
$(TOP_PNR)/placed.png: $(TOP_PNR)/9_repair.odb
	IMAGE_DEF=$(TOP_PNR)/9_repair.def IMAGE_PNG=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/top/image.tcl > $(TOP_PNR)/image.log 2>&1 \
	    || { tail -20 $(TOP_PNR)/image.log; exit 1; }
	convert $@ -resize 40% -colors 32 $@

# EARLY SIGN-OFF
# On the placed DEF, with the slice's views named in signoff/rde_top.toml.
early-top: $(TOP_PNR)/9_repair.odb
	signoff run signoff/rde_top.toml --early $(TOP_PNR)/9_repair.def --out build/signoff-early/rde_top

.PHONY: synth-top place-top top-picture slice-views early-top
