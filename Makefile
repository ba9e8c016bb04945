# -----------------------------------------------------------------------------
# Makefile : PCS build from RTL to both signed-off levels
# -----------------------------------------------------------------------------

PROJECT_DIR  := $(abspath .)
BUILD        ?= build
KIT_DIR      := $(BUILD)/kit
NUM_CORES    ?= 6
FLOW_HOME    ?= /opt/orfs/flow
PYTHON       ?= python3

include tools/flow.mk
include tb/rules.mk
include tools/sim.mk
include tools/scan.mk

# =============================================================================
# Kit
# =============================================================================

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NLDM         := $(PLATFORM_DIR)/lib/NLDM
VT_TAGS      := LVT RVT SLVT
LIB_GROUPS   := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz \
                OA_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib \
                SIMPLE_%_SS_nldm_211120.lib.gz
SLOW_LIBS    := $(foreach vt,$(VT_TAGS),$(addprefix $(NLDM)/asap7sc7p5t_,$(subst %,$(vt),$(LIB_GROUPS))))
FAST_LIBS    := $(subst _SS_,_FF_,$(SLOW_LIBS))
CELL_LEFS    := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# Platform and stock flow files that the kit set-up and the layout steps read
KIT_FILES        := $(wildcard $(PLATFORM_DIR)/lef/*.lef $(PLATFORM_DIR)/lib/NLDM/fake*.lib \
                      $(PLATFORM_DIR)/verilog/fake*)
STOCK_FLOW_FILES := $(TECH_LEF) $(CELL_LEFS) $(SLOW_LIBS) $(FAST_LIBS) \
                    $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
                    $(addprefix $(PLATFORM_DIR)/,config.mk setRC.tcl fastroute.tcl liberty_suppressions.tcl \
                      rcx_patterns.rules KLayout/asap7.lyt KLayout/asap7.lyp openRoad/make_tracks.tcl \
                      openRoad/tapcell.tcl) \
                    $(FLOW_HOME)/Makefile $(wildcard $(FLOW_HOME)/scripts/*.tcl $(FLOW_HOME)/scripts/*.mk \
                      $(FLOW_HOME)/scripts/*.py $(FLOW_HOME)/util/def2stream.py)

RTL          := rtl/pcs_pkg.sv $(filter-out rtl/pcs_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Timing mode of synthesis and layout, func (888.9 ps) or func_1g25 (800 ps).
# The speed grade's SDC sets its period and reads the func file beside it, so
# the stamps list both files and the flow's results folder gets a copy of
# each.
export FLOW_MODE ?= func
mode_sdcs = $(sort constraints/$(1).func.sdc constraints/$(1).$(FLOW_MODE).sdc)

# =============================================================================
# Content stamps
# =============================================================================

# The build folder outlives checkouts, and a fresh checkout dates every source
# after the results. A long stage therefore depends on STAMPS/NAME.sum, which
# holds the sha256 of each source and platform file that the stage reads and
# of its settings, with the version that its tool prints, and is rewritten
# only when one of them changes. Its rule runs on every call, -n and -q
# included. Outputs of earlier stages still chain by date. Recipes are not in
# the digest, so a stage whose recipe was edited is rerun by deleting its
# stamp. Sign-off has no stamp and runs on every call, because the command
# reads files that make does not list and a verdict must come from a run.
STAMPS          := $(BUILD)/stamps
SYNTH_SETTINGS   = $(SYNTHESIZER_VERSION) $(SYNTH_DONT_USE) $(SYNTH_LEAK_PRICE) $(value synthesize)
LAYOUT_SETTINGS  = $(LAYOUT_TOOL_VERSION) $(FLOW_HOME) $(value ORFS)

.PHONY: FORCE
FORCE:

$(STAMPS)/%.sum: FORCE
	+@$(PYTHON) flow/stamp.py $@ $(filter-out FORCE,$^)

# =============================================================================
# Partition
# =============================================================================

PARTITION    := $(BUILD)/pcs_partition
P_CONFIG     := flow/pcs_partition/config.mk
P_SYNTH      := $(PARTITION)/synth
P_WORK       := $(PARTITION)/flow
P_RESULTS    := $(P_WORK)/results/asap7/pcs_partition/base
P_PLACED     := $(PARTITION)/pcs_partition.placed.def
P_ROUTED     := $(P_RESULTS)/5_route.odb
P_FINAL      := $(PARTITION)/final
P_DEF        := $(P_FINAL)/pcs_partition.def
P_LEFS       := $(TECH_LEF) $(CELL_LEFS) $(abspath $(KIT_DIR))/lef/fakeregfile_64x64.lef
P_SDC        := constraints/pcs_partition.$(FLOW_MODE).sdc
P_SDCS       := $(call mode_sdcs,pcs_partition)
P_FLOW_FILES := $(P_CONFIG) $(P_SDCS) \
                $(addprefix flow/,pdn.tcl pin_constraints.tcl place_macros.tcl report_placed.tcl scan_stitch.tcl scan_swap.tcl \
                  scan_enable_tree.tcl macro_clock_gates.tcl macro_gate_placement.tcl)
P_ROUTE_FILES := $(P_CONFIG) $(P_SDCS) flow/clock_tree.tcl flow/clock_tree_repair.tcl \
                 flow/macro_clock_gates.tcl flow/hold_repair.tcl flow/pcs_partition/hold_cells.tcl \
                 tools/hold_options.tcl tools/swap_options.tcl

.PHONY: all setup synth-partition place-partition check-floorplan early-partition \
        equiv-partition image-partition image-routed image-path-partition route-partition final-partition check-partition \
        signoff-partition clean

all: check-floorplan equiv-partition

setup: $(KIT_DIR)/macros.mk

$(STAMPS)/kit.sum: flow/setup_kit.py $(KIT_FILES)
$(STAMPS)/kit.sum: export STAMP_SETTINGS = $(FLOW_HOME)

$(KIT_DIR)/macros.mk: $(STAMPS)/kit.sum
	$(PYTHON) flow/setup_kit.py --out $(KIT_DIR)

synth-partition: $(P_SYNTH)/pcs_partition.v

$(STAMPS)/partition_synth.sum: $(RTL) $(P_SDCS) tools/synth.tcl $(SLOW_LIBS)
$(STAMPS)/partition_synth.sum: export STAMP_SETTINGS = $(SYNTH_SETTINGS)

$(P_SYNTH)/pcs_partition.v: $(STAMPS)/partition_synth.sum $(KIT_DIR)/macros.mk
	$(call synthesize,pcs_partition,$(P_SDC),$(P_SYNTH),$(RTL))
	$(PYTHON) flow/check_withdrawn.py $@ $(KIT_DIR)

# The outline is frozen. The script reports the netlist's utilization in it and
# fails when the netlist no longer fits.
P_OUTLINE    := flow/pcs_partition/outline.mk

$(STAMPS)/partition_floorplan.sum: flow/floorplan.py $(P_OUTLINE) $(CELL_LEFS)

$(PARTITION)/floorplan.rpt: $(P_SYNTH)/pcs_partition.v $(STAMPS)/partition_floorplan.sum
	$(PYTHON) flow/floorplan.py --netlist $< --lef $(CELL_LEFS) $(KIT_DIR)/lef/fakeregfile_64x64.lef \
	  --outline $(P_OUTLINE) --pending signoff/pending --out $@

# The flow takes the netlist and SDC as its own synthesis results and runs
# each step from there.
place-partition: $(P_PLACED)

$(STAMPS)/partition_place.sum: $(P_FLOW_FILES) $(STOCK_FLOW_FILES)
$(STAMPS)/partition_place.sum: export STAMP_SETTINGS = $(LAYOUT_SETTINGS)

$(P_PLACED): $(PARTITION)/floorplan.rpt $(STAMPS)/partition_place.sum
	rm -rf $(P_WORK)
	mkdir -p $(P_RESULTS)
	cp $(P_SYNTH)/pcs_partition.v $(P_RESULTS)/1_2_yosys.v
	cp $(P_SDC) $(P_RESULTS)/1_2_yosys.sdc
	$(if $(filter-out func,$(FLOW_MODE)),cp constraints/pcs_partition.func.sdc $(P_RESULTS)/)
	$(call ORFS,$(P_CONFIG),$(P_WORK)) do-1_synth do-floorplan do-place > $(PARTITION)/flow.log 2>&1 \
	  || (tail -40 $(PARTITION)/flow.log; exit 1)
	cp $(P_RESULTS)/3_place.def $@
	$(PYTHON) flow/check_withdrawn.py $@ $(P_RESULTS)/1_2_yosys.v

check-floorplan: $(P_PLACED)
	$(PYTHON) flow/check_floorplan.py --def $(P_PLACED) --config $(P_CONFIG) --outline $(P_OUTLINE) \
	  --lef $(CELL_LEFS) $(KIT_DIR)/lef/fakeregfile_64x64.lef --report $(P_WORK)/reports/asap7/pcs_partition/base/placed_summary.rpt \
	  --logs $(P_WORK)/logs/asap7/pcs_partition/base --unmatched '$(SDC_NOT_FOUND_LINE)'

early-partition: $(P_PLACED)
	signoff run signoff/pcs_partition.toml --early $(P_PLACED)

# The RTL is proved against the synthesized netlist, and that netlist against
# the placed one with its scan chains.
equiv-partition: $(P_PLACED)
	$(call equivalence,pcs_partition,$(PARTITION),$(abspath $(RTL)),$(P_SYNTH)/pcs_partition.v)
	$(call equivalence_scan,pcs_partition,$(PARTITION),$(P_SYNTH)/pcs_partition.v,$(P_RESULTS)/3_place.v)

image-partition: $(P_PLACED)
	mkdir -p doc/images
	DEF=$(abspath $(P_PLACED)) IMAGE=$(PROJECT_DIR)/doc/images/pcs_partition_placed.png \
	  LEFS="$(TECH_LEF) $(CELL_LEFS) $(abspath $(KIT_DIR))/lef/fakeregfile_64x64.lef" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/save_image.tcl

# =============================================================================
# Partition clock tree, routing and sign-off
# =============================================================================

route-partition: $(P_ROUTED)

$(STAMPS)/partition_route.sum: $(P_ROUTE_FILES) $(STOCK_FLOW_FILES)
$(STAMPS)/partition_route.sum: export STAMP_SETTINGS = $(LAYOUT_SETTINGS) $(PARTITION_TREE)

# The tree step and global routing each end their repair with one checked
# line of hold_repair.tcl, so a step that repaired without it stops the rule.
$(P_ROUTED): $(P_PLACED) $(STAMPS)/partition_route.sum
	$(call ORFS,$(P_CONFIG),$(P_WORK)) $(PARTITION_TREE) do-cts do-route > $(PARTITION)/route.log 2>&1 \
	  || (tail -40 $(PARTITION)/route.log; exit 1)
	grep -E '$(PARTITION_ROUTE_LINES)' $(PARTITION)/route.log
	grep '$(PARTITION_ROUTE_DRC)' $(PARTITION)/route.log | tail -1
	test "$$(grep -c '^hold repair: [0-9]* hold buffers' $(PARTITION)/route.log)" -eq 2

# A flop whose input net repair may not pad must stop the checked repair.
HOLD_CASE      := tests/cases/hold_repair_bad
HOLD_CASE_LIBS := $(filter %SEQ_RVT_FF_nldm_220123.lib %INVBUF_RVT_FF_nldm_220122.lib.gz,$(FAST_LIBS))

.PHONY: check-hold-case

check-hold-case:
	PROJECT_DIR=$(PROJECT_DIR) HOLD_SLACK_MARGIN=10 SETUP_SLACK_MARGIN=10 LEFS="$(TECH_LEF) $(CELL_LEFS)" \
	  LIBS="$(HOLD_CASE_LIBS)" $(LAYOUT_SESSION) $(HOLD_CASE)/session.tcl

final-partition: $(P_DEF)

$(STAMPS)/partition_final.sum: $(P_CONFIG) $(STOCK_FLOW_FILES)
$(STAMPS)/partition_final.sum: export STAMP_SETTINGS = $(LAYOUT_SETTINGS)

$(P_DEF): $(P_ROUTED) $(STAMPS)/partition_final.sum
	$(call ORFS,$(P_CONFIG),$(P_WORK)) do-finish do-gds > $(PARTITION)/final.log 2>&1 \
	  || (tail -40 $(PARTITION)/final.log; exit 1)
	mkdir -p $(P_FINAL)
	cp $(P_RESULTS)/6_final.gds $(P_FINAL)/pcs_partition.gds
	cp $(P_RESULTS)/6_final.v $(P_FINAL)/pcs_partition.v
	cp $(P_RESULTS)/6_final.spef $(P_FINAL)/pcs_partition.spef
	cp $(P_RESULTS)/6_final.sdc $(P_FINAL)/pcs_partition.sdc
	cp $(P_RESULTS)/6_final.def $@
	$(PYTHON) flow/check_withdrawn.py $(P_FINAL)

# Clock arrivals are taken from the extracted layout, one corner a session.
CORNER_LIBS_slow := $(SLOW_LIBS)
CORNER_LIBS_fast := $(FAST_LIBS)

$(P_FINAL)/clock_%.tsv: $(P_DEF) flow/clock_arrivals.tcl
	LEFS="$(P_LEFS)" LIBS="$(CORNER_LIBS_$*) $(abspath $(KIT_DIR))/lib/fakeregfile_64x64.lib" \
	  DEF=$(abspath $(P_DEF)) SPEF=$(abspath $(P_FINAL))/pcs_partition.spef \
	  SDC=$(PROJECT_DIR)/constraints/pcs_partition.func.sdc OUT=$(abspath $@) \
	  openroad -no_init -no_splash -exit flow/clock_arrivals.tcl > $(P_FINAL)/clock_$*.log 2>&1 \
	  || (tail -20 $(P_FINAL)/clock_$*.log; exit 1)

check-partition: $(P_FINAL)/clock_slow.tsv $(P_FINAL)/clock_fast.tsv flow/check_routed.py
	$(PYTHON) flow/check_routed.py --def $(P_DEF) --lef $(P_LEFS) --core $(P_OUTLINE) \
	  --arrivals $(P_FINAL)/clock_slow.tsv $(P_FINAL)/clock_fast.tsv --report $(P_FINAL)/check_routed.rpt

image-routed: $(P_DEF)
	mkdir -p doc/images
	DEF=$(abspath $(P_DEF)) IMAGE=$(PROJECT_DIR)/doc/images/pcs_partition_routed.png LEFS="$(P_LEFS)" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/save_image.tcl

# The worst setup path of sign-off's last run at SS, marked with the spare
# clusters on the routed partition. The graphical session exits with 0 even
# on a fault, so the rule reads its log.
P_SETUP_REPORT := $(BUILD)/signoff/pcs_partition/timing/func/SS/setup.rpt

image-path-partition: $(P_DEF)
	mkdir -p doc/images
	DEF=$(abspath $(P_DEF)) LEFS="$(P_LEFS)" SETUP_REPORT=$(abspath $(P_SETUP_REPORT)) WIDTH=600 \
	  IMAGE=$(PROJECT_DIR)/doc/images/pcs_partition_worst_path.png \
	  xvfb-run -a openroad -gui -no_init -no_splash flow/path_picture.tcl > $(PARTITION)/path_picture.log 2>&1
	grep 'path_picture:' $(PARTITION)/path_picture.log
	grep -q 'path cells marked' $(PARTITION)/path_picture.log

# The command runs for some minutes and empties build/signoff/NAME first. Its
# log stays beside that folder. SIGNOFF_ARGS=--record writes the figures to
# runs/signoff.csv. Each level runs on every call, after its layout is up to
# date.

# $(call run_signoff,DESIGN)
define run_signoff
	mkdir -p $(BUILD)/signoff
	signoff run signoff/$(1).toml -j $(NUM_CORES) $(SIGNOFF_ARGS) > $(BUILD)/signoff/$(1).log 2>&1; \
	  status=$$?; tail -4 $(BUILD)/signoff/$(1).log; exit $$status
endef

signoff-partition: $(P_DEF)
	$(call run_signoff,pcs_partition)

clean:
	rm -rf $(PARTITION) $(KIT_DIR)

include flow/pcs_top/rules.mk
include flow/records.mk
include flow/spares.mk

# =============================================================================
# Continuous integration
# =============================================================================

# The partition through placement with its floorplan and equivalence
# checks, both levels' early sign-off, the hand-off views, the clock gates'
# test enable in both levels' netlists, the check tests, both levels'
# function checks with their mutants and coverage, and the four-state,
# latency and scan shift simulations. The tops' configurations read the bump
# points of the placed top, and the read-back tests the routed partition and
# the hand-off folder, so the layout comes first. Each sign-off run gets its
# own folder.
CI_DIR := $(BUILD)/ci

.PHONY: ci ci-tests ci-function ci-layout ci-sims signoff signoff-checks handoff check-handoff-sdc check-handoff-sdc-bad \
        check-floorplan-top check-routed-top check-gate-scan

ci: ci-layout handoff check-gate-scan ci-tests ci-function ci-sims

ci-tests:
	$(PYTHON) -m pytest -q model tests

ci-function:
	signoff lock
	signoff run signoff/pcs_top.toml --only lock,design,bench,mutants,coverage -j $(NUM_CORES) --out $(CI_DIR)/top_function
	signoff run signoff/pcs_partition.toml --only lock,design,bench,mutants,coverage -j $(NUM_CORES) \
	  --out $(CI_DIR)/partition_function

ci-layout: check-floorplan equiv-partition
	signoff run signoff/pcs_partition.toml --early $(P_PLACED) --out $(CI_DIR)/partition_early
	$(MAKE) --no-print-directory place-top bumps-top check-floorplan-top
	signoff run signoff/pcs_top.toml --early $(T_PLACED) --out $(CI_DIR)/top_early

ci-sims: sim-xprop sim-latency scan-shift-partition

# =============================================================================
# Sign-off of both levels
# =============================================================================

# Both levels are rebuilt to GDS, the partition is signed off before the
# top, whose levels check reads the partition's report, and the project's
# own checks follow.
signoff: signoff-partition
	$(MAKE) --no-print-directory signoff-top; status=$$?; \
	  $(MAKE) --no-print-directory signoff-checks; exit $$(( status | $$? ))

signoff-checks: check-partition check-routed-top check-top check-gate-scan spare-report-partition spare-report-top \
                sim-xprop sim-latency scan-shift-partition scan-shift-top reset-bypass-top

# The equivalence proofs hold scan_en at 0, so they pass a register-file
# clock gate whose test enable has lost scan_en. Each of the partition's 16
# gates must take SE from scan_en through buffers alone, and so must each
# partition's scan_en pin at the top, in the synthesized and final netlists
# of both levels and in the placed partition.
GATE_SCAN_PARTITION := --instances '\.u_ram\.u_(read|write)_gate\.u_icg$$' --cell '^ICGx' --pin SE --expect 16
GATE_SCAN_TOP       := --instances '^u_partition_[0-9]+$$' --cell '^pcs_partition$$' --pin scan_en --expect 6

check-gate-scan: $(P_DEF) $(T_DEF) flow/check_gate_scan.py
	status=0; \
	for netlist in $(P_SYNTH)/pcs_partition.v $(P_RESULTS)/3_place.v $(P_FINAL)/pcs_partition.v; do \
	  $(PYTHON) flow/check_gate_scan.py --netlist $$netlist $(GATE_SCAN_PARTITION) || status=1; \
	done; \
	for netlist in $(T_SYNTH)/pcs_top.v $(T_FINAL)/pcs_top.v; do \
	  $(PYTHON) flow/check_gate_scan.py --netlist $$netlist $(GATE_SCAN_TOP) || status=1; \
	done; \
	exit $$status

# The top's floorplan against its targets. A miss listed in signoff/pending
# prints as open and does not fail. A routed DEF adds the SLVT share of the
# top's own cells.
# $(call check_top_floorplan,[ROUTED_DEF])
check_top_floorplan = $(PYTHON) flow/pcs_top/check_floorplan.py --def $(T_PLACED) --floorplan $(TOP)/floorplan.mk \
	  --outline $(T_OUTLINE) --partition-width $$(awk '/^DIEAREA/ {print $$7 / 1000}' $(P_DEF)) \
	  --pending signoff/pending $(if $(1),--final-def $(1))

check-floorplan-top: $(T_PLACED)
	$(call check_top_floorplan)

# =============================================================================
# Hand-off views
# =============================================================================

# GDS, LEF, Liberty by corner, netlists, parasitics and constraints of both
# levels. Views are made in a work folder, and the hand-off folder is filled
# afresh from it on each run, so that it holds the listed views alone. No
# SDC of the layout flow is handed off, because the tree hook edits the
# mission constraints in memory.
HANDOFF         := $(BUILD)/handoff
HANDOFF_WORK    := $(BUILD)/handoff_work
HANDOFF_LIBS_SS := $(VIEW_LIBS_SS) $(abspath $(P_VIEWS))/pcs_partition_SS.lib
HANDOFF_LIBS_TT := $(VIEW_LIBS_TT) $(abspath $(P_VIEWS))/pcs_partition_TT.lib
HANDOFF_LIBS_FF := $(VIEW_LIBS_FF) $(abspath $(P_VIEWS))/pcs_partition_FF.lib

# Top abstract and timing views
$(HANDOFF_WORK)/pcs_top.views.sdc: constraints/pcs_top.func.sdc
	mkdir -p $(HANDOFF_WORK)
	grep -v '^set_driving_cell' $< > $@

# The slow session also writes the abstract.
$(HANDOFF_WORK)/pcs_top_%.lib: $(T_DEF) $(P_VIEWS)/pcs_partition_%.lib $(HANDOFF_WORK)/pcs_top.views.sdc \
                               flow/handoff_views.tcl
	VIEW_CORNER=$* VIEW_DIR=$(abspath $(HANDOFF_WORK)) DESIGN_DB=$(abspath $(T_FINAL_DB)) \
	  DESIGN_SPEF=$(abspath $(T_FINAL))/pcs_top.spef VIEW_SDC=$(abspath $(HANDOFF_WORK))/pcs_top.views.sdc \
	  VIEW_LIBS="$(HANDOFF_LIBS_$*)" $(if $(filter SS,$*),VIEW_LEF=$(abspath $(HANDOFF_WORK))/pcs_top.lef) \
	  $(LAYOUT_SESSION) flow/handoff_views.tcl > $(HANDOFF_WORK)/views_$*.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/views_$*.log; exit 1)

# Each level and mode is written from its routed layout at one corner. The
# port budgets count from a register's clock pin, so one file serves every
# corner, and the corner named in it is the one at which that register was
# picked. Each file is read back at the slow and the fast corner. The top's
# shift mode is written and read with the partition's shift views, which
# keep the arcs of scan_en and SI, and its mission mode with the mission
# views.
HANDOFF_CORNER        := SS
HANDOFF_CHECK_CORNERS := SS FF
HANDOFF_MODES         := func shift
HANDOFF_SDCS          := $(foreach level,pcs_partition pcs_top,$(foreach mode,$(HANDOFF_MODES),$(level).$(mode).sdc))

# $(call partition_view_lib,MODE,CORNER)
partition_view_lib = pcs_partition_$(if $(filter shift,$(1)),shift_)$(2).lib

# $(call write_handoff_sdc,DESIGN,MODE,DATABASE,SPEF,LIBS,OUTPUT)
define write_handoff_sdc
	mkdir -p $(HANDOFF_WORK)
	DESIGN=$(1) MODE=$(2) CORNER=$(HANDOFF_CORNER) DESIGN_DB=$(abspath $(3)) DESIGN_SPEF=$(abspath $(4)) \
	  LIBS="$(5)" SDC=$(PROJECT_DIR)/constraints/$(1).$(2).sdc OUT=$(abspath $(6)) \
	  $(LAYOUT_SESSION) flow/write_handoff_sdc.tcl > $(6:.sdc=.log) 2>&1 || (tail -20 $(6:.sdc=.log); exit 1)
endef

$(HANDOFF_WORK)/pcs_partition.%.sdc: $(P_DEF) constraints/pcs_partition.%.sdc flow/write_handoff_sdc.tcl
	$(call write_handoff_sdc,pcs_partition,$*,$(P_FINAL_DB),$(P_FINAL)/pcs_partition.spef,$(VIEW_LIBS_$(HANDOFF_CORNER)),$@)

$(HANDOFF_WORK)/pcs_top.%.sdc: $(T_DEF) $(P_VIEWS)/pcs_partition.lef constraints/pcs_top.%.sdc flow/write_handoff_sdc.tcl
	$(call write_handoff_sdc,pcs_top,$*,$(T_FINAL_DB),$(T_FINAL)/pcs_top.spef,\
	  $(VIEW_LIBS_$(HANDOFF_CORNER)) $(abspath $(P_VIEWS))/$(call partition_view_lib,$*,$(HANDOFF_CORNER)),$@)

# The read-back links a level's netlist from VIEWS, a folder laid out as the
# hand-off, with the corner's libraries alone, and reads the file and the
# parasitics in a fresh session. It fails on a query that matches nothing, on
# an unconstrained port or endpoint, and on a file that sources another.
# $(call read_back_sdc,SDC,VIEWS,CORNER,LOG)
sdc_design     = $(firstword $(subst ., ,$(notdir $(1))))
sdc_mode       = $(word 2,$(subst ., ,$(notdir $(1))))
read_back_libs = $(VIEW_LIBS_$(3)) \
                 $(if $(filter pcs_top,$(call sdc_design,$(1))),$(abspath $(2))/$(call partition_view_lib,$(call sdc_mode,$(1)),$(3)))
read_back_sdc  = (DESIGN=$(call sdc_design,$(1)) CORNER=$(3) SDC=$(abspath $(1)) TIMER_LINES=$(PROJECT_DIR)/$(TIMER_LINES) \
                  NETLIST=$(abspath $(2))/$(call sdc_design,$(1)).v SPEF=$(abspath $(2))/$(call sdc_design,$(1)).spef \
                  LIBS="$(call read_back_libs,$(1),$(2),$(3))" \
                  $(LAYOUT_SESSION) $(PROJECT_DIR)/flow/check_handoff_sdc.tcl > $(4) 2>&1; \
                  status=$$?; grep '^read-back' $(4); exit $$status)

# One file by hand: make check-handoff-sdc CHECK_SDC=FILE [CHECK_VIEWS=DIR CHECK_CORNER=FF]
CHECK_SDC    ?= $(HANDOFF)/pcs_top.func.sdc
CHECK_VIEWS  ?= $(HANDOFF)
CHECK_CORNER ?= $(HANDOFF_CORNER)
CHECK_LOG    ?= $(HANDOFF_WORK)/$(notdir $(CHECK_SDC:.sdc=))_$(CHECK_CORNER).check.log

check-handoff-sdc:
	mkdir -p $(dir $(CHECK_LOG))
	$(call read_back_sdc,$(CHECK_SDC),$(CHECK_VIEWS),$(CHECK_CORNER),$(CHECK_LOG))

# A faulty file against the routed partition must fail the read-back, with
# an unmatched port and unconstrained outputs among its lines.
HANDOFF_BAD_SDC := tests/cases/handoff_sdc_bad/pcs_partition.func.sdc

check-handoff-sdc-bad:
	mkdir -p $(HANDOFF_WORK)
	! $(call read_back_sdc,$(HANDOFF_BAD_SDC),$(P_FINAL),$(HANDOFF_CORNER),$(HANDOFF_WORK)/bad.check.log)
	grep -q "$(call SDC_PORT_NOT_FOUND,mac_tx_sop)" $(HANDOFF_WORK)/bad.check.log
	grep -q '$(SDC_UNCONSTRAINED): lane_' $(HANDOFF_WORK)/bad.check.log
	@echo "read-back refused $(HANDOFF_BAD_SDC)"

HANDOFF_VIEWS := pcs_top.gds pcs_top.lef pcs_partition.lef \
                 $(foreach corner,SS TT FF,pcs_top_$(corner).lib pcs_partition_$(corner).lib) \
                 $(foreach corner,SS FF,pcs_partition_shift_$(corner).lib) \
                 pcs_top.v pcs_partition.v pcs_top.spef pcs_partition.spef $(HANDOFF_SDCS)

# The top's GDS already holds the partitions' layout.
handoff: $(foreach corner,SS TT FF,$(HANDOFF_WORK)/pcs_top_$(corner).lib) $(P_VIEWS)/pcs_partition.lef \
         $(addprefix $(HANDOFF_WORK)/,$(HANDOFF_SDCS)) flow/handoff_manifest.py flow/check_handoff_sdc.tcl
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(T_FINAL)/pcs_top.gds $(T_FINAL)/pcs_top.v $(T_FINAL)/pcs_top.spef $(HANDOFF)/
	cp $(HANDOFF_WORK)/pcs_top.lef $(foreach corner,SS TT FF,$(HANDOFF_WORK)/pcs_top_$(corner).lib) $(HANDOFF)/
	cp $(P_FINAL)/pcs_partition.v $(P_FINAL)/pcs_partition.spef $(P_VIEWS)/pcs_partition.lef $(HANDOFF)/
	cp $(foreach corner,SS TT FF,$(P_VIEWS)/pcs_partition_$(corner).lib) $(HANDOFF)/
	cp $(foreach corner,SS FF,$(P_VIEWS)/pcs_partition_shift_$(corner).lib) $(HANDOFF)/
	cp $(addprefix $(HANDOFF_WORK)/,$(HANDOFF_SDCS)) $(HANDOFF)/
	$(PYTHON) flow/handoff_manifest.py --dir $(HANDOFF) --out $(HANDOFF)/MANIFEST.txt $(HANDOFF_VIEWS)
	$(foreach sdc,$(HANDOFF_SDCS),$(foreach corner,$(HANDOFF_CHECK_CORNERS),\
	  $(call read_back_sdc,$(HANDOFF)/$(sdc),$(HANDOFF),$(corner),$(HANDOFF_WORK)/$(sdc:.sdc=)_$(corner).check.log) &&)) true
	$(PYTHON) flow/check_withdrawn.py $(HANDOFF)

# The same targets on the routed top
check-routed-top: $(T_DEF) $(T_PLACED)
	$(call check_top_floorplan,$(T_DEF))

# =============================================================================
# Values for the tests
# =============================================================================

# make -s print-NAME [ARG=VALUE] prints a variable, with ARG as its first
# argument, so that the tests take the tools' texts from tools/.
print-%:
	@:$(info $(call $*,$(ARG)))
