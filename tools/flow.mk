# -----------------------------------------------------------------------------
# flow.mk : tool commands of the build
# -----------------------------------------------------------------------------

# =============================================================================
# Tools
# =============================================================================

SYNTHESIZER   ?= gatesyn
LAYOUT_TOOL   ?= /usr/local/bin/laypnr
EQUIVALENCE   ?= eqcheck
SIMULATOR     ?= poppy
TOOLS_DIR     := $(PROJECT_DIR)/tools

# Stage stamps hold these lines, so a tool updated in place reruns its stages.
# A tool that prints no version stops make.
tool_version         = $(or $(shell $(1) --version 2>/dev/null),$(error $(1) --version printed nothing))
SYNTHESIZER_VERSION  = $(call tool_version,$(SYNTHESIZER))
LAYOUT_TOOL_VERSION  = $(call tool_version,$(LAYOUT_TOOL))

# =============================================================================
# Synthesis
# =============================================================================

# tools/synth.tcl reads these from the environment.
SYNTH_DONT_USE   = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*
SYNTH_LEAK_PRICE = 0.04

# $(call synthesize,DESIGN,SDC,OUTPUT_DIR,RTL)
define synthesize
	mkdir -p $(3)
	cd $(3) && DESIGN_NAME=$(1) SYNTH_DIR=$(abspath $(3)) SYNTH_SDC=$(abspath $(2)) \
	  SYNTH_RTL="$(abspath $(4))" SYNTH_LIBS="$(SLOW_LIBS) $(abspath $(KIT_DIR))/lib/fakeregfile_64x64.lib" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) NUM_CORES=$(NUM_CORES) \
	  $(SYNTHESIZER) $(TOOLS_DIR)/synth.tcl > synth.log 2>&1 || (tail -30 synth.log; exit 1)
	grep -E 'FLOW-04[0-2]|PROOF-001' $(3)/synth.log || true
endef

# =============================================================================
# Layout
# =============================================================================

# The stock flow runs its steps in the layout tool and reads the synthesized
# netlist as is.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(1)) WORK_HOME=$(abspath $(2)) \
	OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(NUM_CORES) \
	BUILD_DIR=$(abspath $(BUILD)) KIT_DIR=$(abspath $(KIT_DIR)) PROJECT_DIR=$(PROJECT_DIR)

# laypnr's tree builder spends skew on data paths unless -max_skew bounds it.
# 25 ps holds the routed partition well inside its 50 ps share. The top's
# builder works on the band nets and pclk, bounded to 20 ps.
PARTITION_TREE = TREE_SKEW_ARGS="-max_skew 25"
TOP_TREE       = TREE_SKEW_ARGS="-max_skew 20"

# Route log summary lines
PARTITION_ROUTE_LINES = CTS-0901|worst slack|hold buffers
PARTITION_ROUTE_DRC   = Number of violations
TOP_ROUTE_LINES       = CTS-0901|worst slack|GRT-0096|Number of violations = [0-9]+\.$$

# Timer warning on a constraint that matches nothing, in any step's log
SDC_NOT_FOUND_LINE    = \[WARNING STA-[0-9]+\] .* not found

# =============================================================================
# Equivalence
# =============================================================================

comma := ,

# Scan outputs leave the port list of a netlist copy and become inner wires,
# because the RTL ties them low and the stitched chains drive them.
drop_scan_outputs = perl -0pe 's/(module $(1)\s*\((?:[^;])*?),\s*scan_out\b/$$1/s; s/\boutput(\s+\[\d+:0\]\s+)scan_out\s*;/wire$$1scan_out;/' $(2) > $(3)

EQ_LIBS   = $(SLOW_LIBS) $(abspath $(KIT_DIR))/lib/fakeregfile_64x64.lib
EQ_CLOCKS = clk
eq_list   = [$(subst $(eval) ,$(comma) ,$(foreach item,$(1),'$(item)'))]

# With a second clock the control rule is off, as eqcheck asks, so glitches
# and crossings go unchecked there.
eq_control = $(if $(filter-out clk,$(EQ_CLOCKS)),"control_rule: off")

# $(call equivalence,DESIGN,LEVEL_DIR,RTL,NETLIST[,scan])
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below. A netlist with
# scan is proved with scan_en held at 0 and without its scan outputs.
define equivalence
	rm -rf $(2)/eqcheck
	mkdir -p $(2)/eqcheck/in
	$(SYNTHESIZER) ref --top $(1) $(addprefix --lib ,$(EQ_LIBS)) $(if $(5),--remove-port scan_out) \
	  -o $(2)/eqcheck/in/ref.v --findings $(2)/eqcheck/in/ref.found $(3) > $(2)/eqcheck/ref.log 2>&1 \
	  || (tail -20 $(2)/eqcheck/ref.log; exit 1)
	$(if $(5),$(call drop_scan_outputs,$(1),$(4),$(2)/eqcheck/in/net.v),cp $(4) $(2)/eqcheck/in/net.v)
	cp -r $(2)/synth/stages $(2)/eqcheck/in/stages
	printf '%s\n' "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: $(call eq_list,$(EQ_LIBS))" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: $(call eq_list,$(EQ_CLOCKS))" $(eq_control) $(if $(5),"constants: {scan_en: 0}") \
	  "hints: ['in/stages']" \
	  "budget_wall_s: 900" \
	  "threads: $(NUM_CORES)" \
	  "report_json: 'report.json'" > $(2)/eqcheck/job.yaml
	cd $(realpath $(2))/eqcheck && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep -E 'Verdict|Found difference' eqcheck.log; exit $$status
endef

# $(call equivalence_scan,DESIGN,LEVEL_DIR,SYNTH_NETLIST,PLACED_NETLIST)
# The placed netlist is proved against the synthesized one, register by
# register, with scan held off. Its new readers are the scan inputs, so the
# control rule is off. The spare flops have no twin in the synthesized
# netlist and no reader, so eqcheck leaves them unpaired, and the proof
# stands only when they are the only unpaired registers.
define equivalence_scan
	rm -rf $(2)/eqcheck_scan
	mkdir -p $(2)/eqcheck_scan/in
	$(call drop_scan_outputs,$(1),$(3),$(2)/eqcheck_scan/in/synth.v)
	$(call drop_scan_outputs,$(1),$(4),$(2)/eqcheck_scan/in/placed.v)
	printf '%s\n' "input_paths: ['in/synth.v', 'in/placed.v']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: $(call eq_list,$(EQ_LIBS))" \
	  "registers: paired" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: $(call eq_list,$(EQ_CLOCKS))" \
	  "constants: {scan_en: 0}" \
	  "control_rule: off" \
	  "budget_wall_s: 900" \
	  "threads: $(NUM_CORES)" \
	  "report_json: 'report.json'" > $(2)/eqcheck_scan/job.yaml
	cd $(realpath $(2))/eqcheck_scan && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep -E 'Verdict|Found difference' eqcheck.log; exit $$status
	$(PYTHON) $(TOOLS_DIR)/eq_registers.py --report $(2)/eqcheck_scan/report.json --netlist $(4)
endef
