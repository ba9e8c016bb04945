# -----------------------------------------------------------------------------
# eco.mk : eqcheck run between the base and patched netlists
# -----------------------------------------------------------------------------

# $(call compare_netlists,DESIGN,FOLDER,GOLDEN,CANDIDATE,LIST)
# Registers are paired by name, and every point that eqcheck finds to differ
# goes to LIST, one a line. Only exit 1 (not equivalent) goes on. A proof of
# equality leaves no patch to make, and exit 2 leaves points undecided. The
# report lists 16 differences unless max_reported_differences is raised. The
# checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
ECO_COMPARE_LIBS = $(EQ_LIBS) $(abspath $(P_VIEWS))/pcs_partition_SS.lib

define compare_netlists
	rm -rf $(2)
	mkdir -p $(2)/in
	cp $(3) $(2)/in/golden.v
	cp $(4) $(2)/in/candidate.v
	printf '%s\n' "input_paths: ['in/golden.v', 'in/candidate.v']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(ECO_COMPARE_LIBS),'$(lib)'))]" \
	  "registers: paired" \
	  "clock: ['clk', 'pclk']" \
	  "max_reported_differences: 100000" \
	  "threads: $(NUM_CORES)" \
	  "budget_wall_s: 900" \
	  "report_json: 'report.json'" > $(2)/job.yaml
	cd "$$(realpath $(2))" && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep -E '^(NOT-)?EQUIVALENT|points that differ' eqcheck.log; \
	  test $$status -ne 0 || { echo "the patched netlist equals the base, so there is no change to make"; exit 1; }; \
	  test $$status -eq 1 || { echo "eqcheck exit $$status, see $(2)/eqcheck.log"; exit 1; }
	$(PYTHON) $(TOOLS_DIR)/eco_points.py $(2)/report.json > $(5)
endef
