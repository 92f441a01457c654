# SLICE
SLICE := build/rde_slice
SLICE_RTL := $(shell $(FIELD) designs/rde_slice.json files)
SLICE_SDC := constraints/rde_slice_func.sdc
SLICE_PNR := $(SLICE)/pnr
FLOW_COMMON := flow/common/libs.tcl flow/common/open.tcl flow/common/save.tcl

synth-slice: $(SLICE)/synth/synth.v
place-slice: $(SLICE_PNR)/reports/figures.txt

# SYNTHESIS
$(SLICE)/synth/key: FORCE
	$(call keyed,$(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl tools/tools.mk,$(THREADS))

$(SLICE)/synth/synth.v: $(SLICE)/synth/key
	$(call synthesize,rde_slice,$(SLICE_RTL),$(SLICE_SDC),$(SLICE)/synth)

# LAYOUT THROUGH GLOBAL PLACEMENT
# $(call slice_stage,NAME,SCRIPT,INPUT)
define slice_stage
$(SLICE_PNR)/$(1).key: $(3) FORCE
	$$(call keyed,$(2) $(3) $(FLOW_COMMON) $(SLICE_SDC),$$(THREADS))

$(SLICE_PNR)/$(1).odb: $(SLICE_PNR)/$(1).key
	$$(call layout_stage,$(2),$(3),$(SLICE_PNR)/$(1),$(SLICE_SDC),$(SLICE_PNR)/$(1).log)
endef

$(eval $(call slice_stage,1_floorplan,flow/slice/floorplan.tcl,$(SLICE)/synth/synth.v))
$(eval $(call slice_stage,2_scan,flow/common/scan_swap.tcl,$(SLICE_PNR)/1_floorplan.odb))
$(eval $(call slice_stage,3_macros,flow/slice/macros.tcl,$(SLICE_PNR)/2_scan.odb))
$(eval $(call slice_stage,4_tapcells,flow/slice/tapcells.tcl,$(SLICE_PNR)/3_macros.odb))
$(eval $(call slice_stage,5_grid,flow/slice/grid.tcl,$(SLICE_PNR)/4_tapcells.odb))
$(eval $(call slice_stage,6_reserve,flow/slice/reserve.tcl,$(SLICE_PNR)/5_grid.odb))
$(eval $(call slice_stage,7_pins,flow/slice/pins.tcl,$(SLICE_PNR)/6_reserve.odb))
$(eval $(call slice_stage,8_place,flow/slice/place.tcl,$(SLICE_PNR)/7_pins.odb))
$(eval $(call slice_stage,9_stitch,flow/common/scan_stitch.tcl,$(SLICE_PNR)/8_place.odb))
$(eval $(call slice_stage,10_repair,flow/slice/repair.tcl,$(SLICE_PNR)/9_stitch.odb))

# Timing at SS and the stage's own checks: no unconstrained endpoint, no
# constraint that matches nothing, legal macros and connected supplies.
$(SLICE_PNR)/report.key: $(SLICE_PNR)/10_repair.odb FORCE
	$(call keyed,flow/slice/report.tcl $(SLICE_PNR)/10_repair.odb $(FLOW_COMMON) $(SLICE_SDC))

$(SLICE_PNR)/reports/figures.txt: $(SLICE_PNR)/report.key
	$(call layout_stage,flow/slice/report.tcl,$(SLICE_PNR)/10_repair.odb,$(SLICE_PNR)/report,$(SLICE_SDC),$(SLICE_PNR)/report.log)

$(SLICE_PNR)/placed.v: $(SLICE_PNR)/10_repair.odb
	$(call layout_netlist,$<,$@)

# FLOORPLAN CHECK
# The floorplan against its size and the placed design against the floorplan
# and scan targets; then a placed design spoilt on purpose, which the check
# must refuse.
# $(call check_floorplan,STAGE,DEF,LOG)
define check_floorplan
	CHECK_STAGE=$(1) CHECK_DEF=$(2) CHECK_FLOW=flow/slice PLATFORM_DIR=$(PLATFORM_DIR) \
	openroad -no_init -exit scripts/check_floorplan.tcl > $(3) 2>&1
endef

check-floorplan: $(SLICE_PNR)/reports/figures.txt
	$(call check_floorplan,floorplan,$(SLICE_PNR)/4_tapcells.def,$(SLICE_PNR)/check_floorplan.log) \
	    || { grep CHECK $(SLICE_PNR)/check_floorplan.log; exit 1; }
	$(call check_floorplan,placed,$(SLICE_PNR)/10_repair.def,$(SLICE_PNR)/check_placed.log) \
	    || { grep CHECK $(SLICE_PNR)/check_placed.log; exit 1; }
	grep -h '^CHECK' $(SLICE_PNR)/check_floorplan.log $(SLICE_PNR)/check_placed.log

check-floorplan-fails: $(SLICE_PNR)/reports/figures.txt
	python3 tests/cases/spoil_floorplan.py < $(SLICE_PNR)/10_repair.def > $(SLICE_PNR)/spoilt.def
	if $(call check_floorplan,placed,$(SLICE_PNR)/spoilt.def,$(SLICE_PNR)/check_spoilt.log); then \
	    echo "the floorplan check passed a spoilt floorplan"; exit 1; fi
	grep '^CHECK FAIL banks' $(SLICE_PNR)/check_spoilt.log

# EQUIVALENCE
# The placed, scan-stitched netlist against the RTL, in functional mode.
equiv-slice: $(SLICE_PNR)/placed.v $(SLICE)/synth/synth.v
	$(call equivalence,rde_slice,$(SLICE_RTL),$(SLICE_PNR)/placed.v,$(SLICE)/synth/stages,$(abspath $(SLICE))/equiv)

# EARLY SIGN-OFF
early-slice: $(SLICE_PNR)/10_repair.odb
	signoff run signoff/rde_slice.toml --early $(SLICE_PNR)/10_repair.def --out build/signoff-early/rde_slice

# PICTURE
# Drawn in full, then cut to eight colours to keep the file small.
$(SLICE_PNR)/placed.png: $(SLICE_PNR)/10_repair.odb
	IMAGE_DEF=$(SLICE_PNR)/10_repair.def IMAGE_PNG=$(SLICE_PNR)/placed_full.png PLATFORM_DIR=$(PLATFORM_DIR) \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/slice/image.tcl > $(SLICE_PNR)/image.log 2>&1 \
	    || { tail -20 $(SLICE_PNR)/image.log; exit 1; }
	convert $(SLICE_PNR)/placed_full.png -colors 8 PNG8:$@

runs/rde_slice_placed.png: $(SLICE_PNR)/placed.png
	cp $< $@

.PHONY: synth-slice place-slice check-floorplan check-floorplan-fails equiv-slice early-slice

# VIEWS FOR THE TOP
# The abstract and the timing views of the placed slice, one corner a session.
SLICE_VIEW_DIR := $(SLICE)/views
slice-views: $(SLICE_VIEW_DIR)/rde_slice.lef $(SLICE_VIEW_DIR)/rde_slice_slow.lib $(SLICE_VIEW_DIR)/rde_slice_fast.lib

$(SLICE_VIEW_DIR)/rde_slice.lef: $(SLICE_PNR)/10_repair.odb flow/slice/abstract.tcl
	mkdir -p $(@D)
	$(call layout_stage,flow/slice/abstract.tcl,$<,$(SLICE_VIEW_DIR)/rde_slice,$(SLICE_SDC),$(SLICE_VIEW_DIR)/abstract.log)

$(SLICE_VIEW_DIR)/rde_slice_slow.lib: $(SLICE_PNR)/10_repair.odb flow/common/timing_view.tcl $(SLICE_SDC)
	mkdir -p $(@D)
	FLOW_CORNER=SS $(call layout_stage,flow/common/timing_view.tcl,$<,$(SLICE_VIEW_DIR)/rde_slice_slow,$(SLICE_SDC),$(SLICE_VIEW_DIR)/slow.log)

$(SLICE_VIEW_DIR)/rde_slice_fast.lib: $(SLICE_PNR)/10_repair.odb flow/common/timing_view.tcl $(SLICE_SDC)
	mkdir -p $(@D)
	FLOW_CORNER=FF $(call layout_stage,flow/common/timing_view.tcl,$<,$(SLICE_VIEW_DIR)/rde_slice_fast,$(SLICE_SDC),$(SLICE_VIEW_DIR)/fast.log)

.PHONY: slice-views
