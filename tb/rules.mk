# -----------------------------------------------------------------------------
# rules.mk : testbench sources, model tests and vectors
# -----------------------------------------------------------------------------

# =============================================================================
# Sources
# =============================================================================
SIM_DIR       ?= build/bench
SIM_PERIOD_NS ?= 0.8889
SIM_JOBS      ?= 4
SIM_RUNS      ?= workload offset speeds phases faults reset regs linkfaults
SIM_1G25_RUNS ?= workload grade
SIM_ARGS      ?=
RTL_DIR       ?= rtl
TB_DIR        ?= tb

SIM_RTL       := $(RTL_DIR)/pcs_pkg.sv $(filter-out $(RTL_DIR)/pcs_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
SIM_MODELS    := $(TB_DIR)/models/fakeregfile_64x64.sv $(SIM_DIR)/models/clock_gates.sv
SIM_VECTORS   := tests/cases/tx_words.hex tests/cases/tx_blocks.hex
SIM_MONITOR   := tb/write_gate_monitor.sv

# =============================================================================
# Kit clock gates
# =============================================================================
# RTL may instantiate any clock gate of the kit.
SIM_CELL_LIBS  = $(filter $(NLDM)/asap7sc7p5t_SEQ_%,$(SLOW_LIBS))

# The libraries are set after this file is included, so the rule's
# prerequisites are expanded a second time, once all makefiles are read.
.SECONDEXPANSION:
$(SIM_DIR)/models/clock_gates.sv: $(TB_DIR)/clock_gate_models.py $$(SIM_CELL_LIBS)
	@mkdir -p $(dir $@)
	@$(PYTHON) $< --out $@ $(SIM_CELL_LIBS)

.PHONY: sim sim-model sim-vectors sim-top-1g25

sim: sim-model sim-top sim-top-1g25 sim-latency sim-xprop

# =============================================================================
# Runs at the 1.25 GHz grade
# =============================================================================
# These runs set the core period from +grade and ignore +period_ns.
sim-top-1g25:
	@$(MAKE) --no-print-directory sim-top SIM_RUNS="$(SIM_1G25_RUNS)" SIM_ARGS="$(SIM_ARGS) +grade=1g25" SIM_DIR=$(SIM_DIR)/1g25

# =============================================================================
# Reference model and its vectors
# =============================================================================
sim-model:
	cd model && PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider test_pcs_model.py

sim-vectors:
	PYTHONDONTWRITEBYTECODE=1 python3 tests/cases/gen_vectors.py
