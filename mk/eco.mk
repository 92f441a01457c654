# ECO: CORE RESET DURING A REGISTER ACCESS
# The frozen design builds as it stands.  The ECO's RTL and bench changes are
# patches, applied here to a copy of rtl/ and tb/, and the ECO stage edits a
# copy of the released top's routed database.
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))
ECO_SYNTH_RTL := $(filter-out $(ECO_SRC)/rtl/slice/% $(ECO_SRC)/rtl/models/%,$(ECO_RTL))

.PHONY: eco-src eco-synth

# PATCHED SOURCES
eco-src: $(ECO_SRC)/applied
$(ECO_SRC)/key: FORCE
	$(call keyed,$(ECO_PATCHES) $(shell find rtl tb -type f | sort),)

$(ECO_SRC)/applied: $(ECO_SRC)/key
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	! find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep .
	touch $@

# SYNTHESIS OF THE PATCHED RTL
# The project's synthesis script, as for the frozen top.
eco-synth: $(ECO)/synth/synth.v
$(ECO)/synth/key: $(ECO_SRC)/applied FORCE
	$(call keyed,$(ECO_SYNTH_RTL) $(TOP_SDC) $(SLICE_LIB) tools/synth.tcl tools/tools.mk,$(THREADS))

$(ECO)/synth/synth.v: $(ECO)/synth/key $(SLICE_LIB)
	$(call synthesize,rde_top,$(ECO_SYNTH_RTL),$(TOP_SDC),$(ECO)/synth,$(SLICE_LIB))

# CONES OF THE CHANGED REGISTERS
# The registers whose next state the patch changes: the core half's new
# core_ready, and the fabric half's synchronizer of it.
ECO_REGISTERS := u_ahb_bridge_core.core_ready u_ahb_bridge_fabric.u_core_reset_sync.first_stage
ECO_PNR := $(ECO)/pnr

$(ECO_PNR)/edits.tcl: $(TOP)/synth/synth.v $(ECO)/synth/synth.v eco/cones.py scripts/scan_chains.py
	mkdir -p $(@D)
	python3 eco/cones.py --frozen $(TOP)/synth/synth.v --patched $(ECO)/synth/synth.v \
	    $(foreach register,$(ECO_REGISTERS),--register $(register)) --tcl $@ > $(ECO_PNR)/cones.txt \
	    || { cat $(ECO_PNR)/cones.txt; exit 1; }
	cat $(ECO_PNR)/cones.txt

# THE ECO STAGE
# On a copy of the released top's routed database, with its extracted wires.
.PHONY: eco-route
eco-route: $(ECO_PNR)/final.odb
$(ECO_PNR)/final.key: $(ECO_PNR)/edits.tcl $(TOP_PNR)/final.odb $(TOP_PNR)/final.spef FORCE
	$(call keyed,eco/eco.tcl $(ECO_PNR)/edits.tcl $(TOP_PNR)/final.odb $(TOP_PNR)/final.spef $(TOP_FLOW) $(TOP_SDC) \
	    $(SLICE_LEF) $(SLICE_LIB) $(SLICE_LIB_FAST),$(THREADS))

$(ECO_PNR)/final.odb: $(ECO_PNR)/final.key
	ECO_EDITS=$(ECO_PNR)/edits.tcl FLOW_SPEF=$(TOP_PNR)/final.spef \
	$(call layout_stage,eco/eco.tcl,$(TOP_PNR)/final.odb,$(ECO_PNR)/final,$(TOP_SDC),$(ECO_PNR)/final.log)

# PARASITICS AND TIMING OF THE RESULT
$(ECO_PNR)/final.spef: $(ECO_PNR)/final.odb flow/common/extract.tcl
	$(call extract,$(ECO_PNR)/final.def,$(TOP_EXTRACT_LEFS),$@,$(ECO_PNR)/final_extract.log)

.PHONY: eco-report
eco-report: $(ECO_PNR)/report.log
$(ECO_PNR)/report.log: $(ECO_PNR)/final.odb $(ECO_PNR)/final.spef eco/report.tcl
	FLOW_SPEF=$(ECO_PNR)/final.spef \
	$(call layout_stage,eco/report.tcl,$(ECO_PNR)/final.odb,$(ECO_PNR)/report,$(TOP_SDC),$@.new)
	mv $@.new $@
	grep -E '^(ECO path|tns|wns|worst slack|CLOCK hold cells|CELLS)' $@

# GDS
# The ECO's DEF streamed as the top's is, with a technology file of its own,
# since the LEF paths in it count from the DEF's folder.
.PHONY: eco-gds
eco-gds: $(ECO)/final.gds
$(ECO)/gds/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(TOP_LEFS)
	mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(TOP_LEFS) --reference-dir $(ECO_PNR)

$(ECO)/final.gds: $(ECO_PNR)/final.odb $(ECO)/gds/klayout.lyt $(SLICE_GDS)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=rde_top -rd in_def=$(ECO_PNR)/final.def \
	    -rd in_files="$(TOP_CELL_GDS) $(SLICE_GDS)" -rd seal_file= -rd layer_map= \
	    -rd tech_file=$(ECO)/gds/klayout.lyt -rd out_file=$@ \
	    -r $(FLOW_HOME)/util/def2stream.py > $(ECO)/gds/merge.log 2>&1 || { tail -20 $(ECO)/gds/merge.log; exit 1; }
	grep -E '^\[(INFO|WARNING)\] (All LEF|No orphan|LEF Cell)' $(ECO)/gds/merge.log

# FLAT TIMING
# The top after the ECO with the unchanged slice, at SS and FF, as for the
# released top.
ECO_FLAT := $(ECO)/flat
.PHONY: eco-flat-timing
eco-flat-timing: $(ECO_FLAT)/flat_timing_SS.txt $(ECO_FLAT)/flat_timing_FF.txt
$(ECO_FLAT)/flat_timing_%.txt: $(ECO_PNR)/final.odb $(ECO_PNR)/final.spef $(FLAT)/rde_slice.v $(SLICE_PNR)/final.spef \
    scripts/flat_timing.tcl scripts/port_budgets.tcl $(TOP_SDC)
	mkdir -p $(@D)
	FLOW_CORNER=$* FLAT_OUT=$(@D) FLAT_SDC=$(TOP_SDC) FLAT_TOP_NETLIST=$(ECO_PNR)/final.v \
	FLAT_TOP_SPEF=$(ECO_PNR)/final.spef FLAT_SLICE_NETLIST=$(FLAT)/rde_slice.v FLAT_SLICE_SPEF=$(SLICE_PNR)/final.spef \
	$(call layout_stage,scripts/flat_timing.tcl,$(ECO_PNR)/final.odb,$(@D)/flat,$(TOP_SDC),$(@D)/flat_$*.log)
	grep '^CHECK' $@

# THE PROJECT'S CHECKS ON THE ECO
# make checks runs as it stands in a tree of links whose rtl/ and tb/ are the
# patched copies, and whose top databases are the ECO's.  The linked
# databases are held: a check that made one again would write the top's own
# flow through the link over the ECO's database.  The held slice files are
# made here first, since make signoff builds the slice's placed netlist for
# no other step.  The ECO has one database, so the checks of the placed top
# netlist read it too.  The slice's results are the frozen flow's, and no
# stage of either flow runs again there.
ECO_TREE := $(ECO)/tree
ECO_HELD := build/rde_slice/pnr/placed.v build/rde_slice/pnr/final.odb build/rde_slice/pnr/final.def \
    build/rde_slice/pnr/final.spef build/rde_slice/views/rde_slice.v build/rde_slice/views/rde_slice.lef \
    build/rde_slice/views/rde_slice_slow.lib build/rde_slice/views/rde_slice_fast.lib \
    build/rde_top/pnr/9_repair.odb build/rde_top/pnr/final.odb build/rde_top/pnr/final.spef
.PHONY: eco-tree eco-checks
eco-tree: $(ECO_SRC)/applied $(ECO_PNR)/final.odb $(ECO_PNR)/final.spef $(filter build/rde_slice/%,$(ECO_HELD))
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)/build/rde_top/pnr
	for entry in $(filter-out build rtl tb,$(wildcard *)); do ln -s $(CURDIR)/$$entry $(ECO_TREE)/$$entry; done
	ln -s $(CURDIR)/$(ECO_SRC)/rtl $(ECO_TREE)/rtl
	ln -s $(CURDIR)/$(ECO_SRC)/tb $(ECO_TREE)/tb
	ln -s $(CURDIR)/$(SLICE) $(ECO_TREE)/build/rde_slice
	ln -s $(CURDIR)/$(ECO_PNR)/final.odb $(ECO_TREE)/build/rde_top/pnr/9_repair.odb
	for file in final.odb final.def final.v final.spef; do ln -s $(CURDIR)/$(ECO_PNR)/$$file $(ECO_TREE)/build/rde_top/pnr/$$file; done

eco-checks: eco-tree
	@failed=""; \
	for target in eco-held-wires eco-held-wires-fails eco-bench-frozen-fails bridge-response bridge-response-fails; do \
	    echo "== $$target"; \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	echo "== checks on the ECO"; \
	$(MAKE) --no-print-directory -C $(ECO_TREE) CHECKS_HELD="$(ECO_HELD)" checks || failed="$$failed checks"; \
	if [ -n "$$failed" ]; then echo "ECO CHECKS FAILED:$$failed"; exit 1; fi; \
	echo "ECO CHECKS PASSED"

# WIRES THAT THE ECO KEEPS
# The H-tree's nets, from the clock port to the four taps, keep their wires
# exactly.  [frozen] holds the power layers.  The same check on a DEF whose
# trunk moved by one track must fail.
HTREE_NETS := clk clk_htree_*
.PHONY: eco-held-wires eco-held-wires-fails
eco-held-wires: $(ECO_PNR)/final.odb eco/held_wires.py
	python3 eco/held_wires.py --start $(TOP_PNR)/final.def --final $(ECO_PNR)/final.def \
	    $(foreach net,$(HTREE_NETS),--net '$(net)')

eco-held-wires-fails: $(ECO_PNR)/final.odb eco/held_wires.py tests/cases/moved_htree_wire.py
	mkdir -p $(ECO)/spoilt
	python3 tests/cases/moved_htree_wire.py < $(ECO_PNR)/final.def > $(ECO)/spoilt/final.def
	! python3 eco/held_wires.py --start $(TOP_PNR)/final.def --final $(ECO)/spoilt/final.def \
	    $(foreach net,$(HTREE_NETS),--net '$(net)') > $(ECO)/spoilt/held_wires.log
	grep -x 'HELD WIRES FAIL: clk_htree_root_out changed' $(ECO)/spoilt/held_wires.log

# THE FAILING CASE ON THE FROZEN RTL
# The patched bench's core reset run on the frozen RTL: a core reset of one
# clk edge between two hclk edges leaves a register access waiting for good.
# It must fail, and on the patched RTL it must pass.
ECO_FROZEN_RUN := +test=reset_core +seed=10 +period_ns=0.941
ECO_BENCH_FILES := $(patsubst tb/%,$(ECO_SRC)/tb/%,$(BENCH_FILES))
.PHONY: eco-bench-frozen-fails
eco-bench-frozen-fails: $(ECO_SRC)/applied
	mkdir -p $(ECO)/bench
	@! $(call simulate_check,$(BENCH_TOP),$(MODEL_FILES) $(TOP_RTL) $(ECO_BENCH_FILES),$(ECO_FROZEN_RUN),$(ECO)/bench/frozen.log,BENCH)
	grep -m 3 'had not ended' $(ECO)/bench/frozen.log
	@$(call simulate_check,$(BENCH_TOP),$(MODEL_FILES) $(ECO_RTL) $(ECO_BENCH_FILES),$(ECO_FROZEN_RUN),$(ECO)/bench/patched.log,BENCH)

# BRIDGE RESPONSE UNDER RESETS
# The slave and both halves of the bridge at the two clocks, with both resets
# free at every edge of their own clock, as in test mode.  Every access must
# end within 15 hclk cycles and take one done.  The frozen RTL must fail at the
# interface's 24 cycles, because a core reset of one clk edge between hclk
# edges leaves the fabric half in REQUEST and the core half in WAIT_LOW.  The
# patched RTL must fail at 14 cycles, and with a fabric half that gives done
# without a request.
BRIDGE_RESPONSE := $(ECO)/bridge-response

.PHONY: bridge-response bridge-response-fails

bridge-response: $(ECO_SRC)/applied
	python3 scripts/prove_bridge_response.py eco --source $(ECO_SRC) --out $(BRIDGE_RESPONSE)

bridge-response-fails: $(ECO_SRC)/applied
	mkdir -p $(BRIDGE_RESPONSE)
	! python3 scripts/prove_bridge_response.py frozen --cycles 24 --out $(BRIDGE_RESPONSE) > $(BRIDGE_RESPONSE)/frozen.txt
	cat $(BRIDGE_RESPONSE)/frozen.txt
	grep -q 'FAIL bridge-response-frozen-24: a data phase outlasts 24 hclk cycles' $(BRIDGE_RESPONSE)/frozen.txt
	grep -q ' REQUEST .* WAIT_LOW ' $(BRIDGE_RESPONSE)/frozen-24/trace.txt
	! python3 scripts/prove_bridge_response.py eco --source $(ECO_SRC) --cycles 14 --out $(BRIDGE_RESPONSE) > $(BRIDGE_RESPONSE)/tight.txt
	cat $(BRIDGE_RESPONSE)/tight.txt
	grep -q 'FAIL bridge-response-eco-14: a data phase outlasts 14 hclk cycles' $(BRIDGE_RESPONSE)/tight.txt
	! python3 scripts/prove_bridge_response.py eco --source $(ECO_SRC) --done-without-request --out $(BRIDGE_RESPONSE) \
	    > $(BRIDGE_RESPONSE)/stray.txt
	cat $(BRIDGE_RESPONSE)/stray.txt
	grep -q "FAIL bridge-response-eco-15-done-without-request: a done comes without the slave's request" $(BRIDGE_RESPONSE)/stray.txt
	@echo "BRIDGE RESPONSE FAILS PASS: the frozen RTL, a bound of 14 cycles and a done without a request are caught"

# VIEWS FOR THE CHIP
# The top's abstract and timing views from the ECO's database, one corner a
# session, as for the released top.
ECO_VIEW_DIR := $(ECO)/views
.PHONY: eco-views
eco-views: $(ECO_VIEW_DIR)/rde_top.lef $(ECO_VIEW_DIR)/rde_top_slow.lib $(ECO_VIEW_DIR)/rde_top_fast.lib \
    $(ECO_VIEW_DIR)/rde_top_typical.lib

$(ECO_VIEW_DIR)/rde_top.lef: $(ECO_PNR)/final.odb flow/top/abstract.tcl
	mkdir -p $(@D)
	$(call layout_stage,flow/top/abstract.tcl,$<,$(ECO_VIEW_DIR)/rde_top,$(TOP_SDC),$(ECO_VIEW_DIR)/abstract.log)

$(ECO_VIEW_DIR)/rde_top_slow.lib: $(ECO_PNR)/final.odb $(ECO_PNR)/final.spef flow/common/timing_view.tcl $(TOP_SDC)
	mkdir -p $(@D)
	FLOW_LIBS=flow/top/views.tcl FLOW_CORNER=SS FLOW_TREE_BUILT=1 FLOW_ROUTED=1 FLOW_SPEF=$(ECO_PNR)/final.spef \
	$(call layout_stage,flow/common/timing_view.tcl,$<,$(ECO_VIEW_DIR)/rde_top_slow,$(TOP_SDC),$(ECO_VIEW_DIR)/slow.log)

$(ECO_VIEW_DIR)/rde_top_fast.lib: $(ECO_PNR)/final.odb $(ECO_PNR)/final.spef flow/common/timing_view.tcl $(TOP_SDC)
	mkdir -p $(@D)
	FLOW_LIBS=flow/top/views.tcl FLOW_CORNER=FF FLOW_TREE_BUILT=1 FLOW_ROUTED=1 FLOW_SPEF=$(ECO_PNR)/final.spef SLICE_LIB=$(SLICE_LIB_FAST) \
	$(call layout_stage,flow/common/timing_view.tcl,$<,$(ECO_VIEW_DIR)/rde_top_fast,$(TOP_SDC),$(ECO_VIEW_DIR)/fast.log)

$(ECO_VIEW_DIR)/rde_top_typical.lib: $(ECO_PNR)/final.odb $(ECO_PNR)/final.spef flow/common/timing_view.tcl $(TOP_SDC)
	mkdir -p $(@D)
	FLOW_LIBS=flow/top/views.tcl FLOW_CORNER=TT FLOW_TREE_BUILT=1 FLOW_ROUTED=1 FLOW_SPEF=$(ECO_PNR)/final.spef SLICE_LIB=$(SLICE_VIEW_DIR)/rde_slice_typical.lib \
	$(call layout_stage,flow/common/timing_view.tcl,$<,$(ECO_VIEW_DIR)/rde_top_typical,$(TOP_SDC),$(ECO_VIEW_DIR)/typical.log)

# CELLS THAT THE ECO TOUCHED
# Every cell added, removed, resized or rewired, against the released top's
# netlist.
.PHONY: eco-touched
eco-touched: $(ECO)/touched.txt
$(ECO)/touched.txt: $(TOP_PNR)/final.odb $(ECO_PNR)/final.odb eco/touched.py
	python3 eco/touched.py --released $(TOP_PNR)/final.v --eco $(ECO_PNR)/final.v > $@ || { cat $@; exit 1; }
	cat $@

# PICTURE
$(ECO_PNR)/routed.png: $(ECO_PNR)/final.odb flow/top/image.tcl
	IMAGE_DEF=$(ECO_PNR)/final.def IMAGE_PNG=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/top/image.tcl > $(ECO_PNR)/image_routed.log 2>&1 \
	    || { tail -20 $(ECO_PNR)/image_routed.log; exit 1; }
	convert $@ -resize 40% -colors 32 $@

runs/rde_top_eco_routed.png: $(ECO_PNR)/routed.png
	cp $< $@
