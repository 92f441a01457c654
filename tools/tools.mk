# TOOLS
# Command lines of synthesis (gatesyn), place and route (laypnr), simulation
# (poppy) and equivalence (eqcheck).  Every other file names only the steps.

THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PLATFORM_LIBS := $(PLATFORM_DIR)/lib/NLDM
MACRO_LIBS := fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64

# Liberty at SS for the reference of the equivalence check: the cells the RTL
# instantiates (the clock gate) and the macros, whose pins are compared.
EQUIV_LIBS := $(PLATFORM_LIBS)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
              $(foreach vt,RVT LVT SLVT,$(PLATFORM_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(PLATFORM_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                  $(PLATFORM_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(PLATFORM_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
              $(foreach vt,LVT SLVT,$(PLATFORM_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
              $(foreach macro,$(MACRO_LIBS),$(PLATFORM_LIBS)/$(macro).lib)

# SYNTHESIS
# $(call synthesize,TOP,RTL FILES,SDC,OUT FOLDER[,LIBERTY OF HARDENED BLOCKS])
define synthesize
	rm -rf $(4)/stages
	SYNTH_TOP=$(1) SYNTH_RTL="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) SYNTH_BLOCK_LIBS="$(5)" \
	SYNTH_THREADS=$(THREADS) SYNTH_MACROS="$(MACRO_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	gatesyn --run-record $(4)/run.json tools/synth.tcl > $(4)/synth.log 2>&1 \
	    || { tail -30 $(4)/synth.log; exit 1; }
	grep -E '^Note: \[FLOW-04[0-2]\]' $(4)/synth.log
endef

# LINT
# $(call lint,TOP,FILES)
define lint
	gatesyn lint --rules chip --top $(1) $(2)
endef

# PLACE AND ROUTE
# One stage is one script in a fresh session.  The stage's inputs come by
# environment: FLOW_IN (database), FLOW_OUT (result without suffix),
# FLOW_NETLIST, FLOW_SDC, FLOW_REPORTS.
# $(call layout_stage,SCRIPT,IN,OUT,SDC,LOG)
define layout_stage
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_IN=$(2) FLOW_OUT=$(3) FLOW_NETLIST=$(2) FLOW_SDC=$(4) \
	FLOW_REPORTS=$(dir $(3))reports \
	laypnr -threads $(THREADS) -exit $(1) > $(5) 2>&1 || { tail -30 $(5); exit 1; }
	! grep -E '^\[WARNING STA-[0-9]+\] .* not found|STA-0471' $(5)
endef

# The netlist of a stage, for the equivalence check and the simulator.
# $(call layout_netlist,IN,OUT)
define layout_netlist
	printf 'source flow/common/libs.tcl\nread_db %s\nwrite_verilog -remove_cells {TAPCELL* FILLER*} %s\n' $(1) $(2) > $(2).tcl
	PLATFORM_DIR=$(PLATFORM_DIR) laypnr -threads $(THREADS) -exit $(2).tcl > $(2).log 2>&1 \
	    || { tail -30 $(2).log; exit 1; }
endef

# SIMULATION
# The simulator's own warnings may follow the bench's verdict line.
# $(call simulate,TOP,FILES,PLUSARGS,LOG)
define simulate
	poppy sim --threads $(THREADS) --top $(1) $(2) $(3) > $(4) 2>&1 || { tail -30 $(4); exit 1; }
	grep -qx 'BENCH PASS' $(4) && ! grep -q 'BENCH FAIL' $(4) || { tail -30 $(4); exit 1; }
	grep -x 'BENCH PASS' $(4)
endef

# EQUIVALENCE
# The checker refuses links and inputs in its working folder, so it runs in
# the real folder with the netlists one folder below.  scan_en is held at 0;
# the scan outputs, which the RTL ties low, leave both sides.
# $(call equivalence,TOP,RTL FILES,NETLIST,STAGES,WORK FOLDER)
define equivalence
	rm -rf $(5) && mkdir -p $(5)/in
	gatesyn ref --top $(1) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	    --findings $(5)/in/findings.txt -o $(5)/in/ref.v $(2) > $(5)/ref.log 2>&1 || { tail -30 $(5)/ref.log; exit 1; }
	python3 tools/drop_ports.py scan_out < $(3) > $(5)/in/net.v
	cp -r $(4) $(5)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(abspath $(lib))'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(5)/job.yaml
	cd $(5) && eqcheck --config job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }
	tail -3 $(5)/run.log
endef

empty :=
space := $(empty) $(empty)
comma := ,
