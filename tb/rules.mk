# -----------------------------------------------------------------------------
# rules.mk : testbench builds, model tests and vectors
# -----------------------------------------------------------------------------

# =============================================================================
# Sources
# =============================================================================
SIM_DIR       ?= build/bench
SIM_PERIOD_NS ?= 0.8889
SIM_JOBS      ?= 4
SIM_RUNS      ?= workload offset speeds phases faults reset regs
SIM_ARGS      ?=
RTL_DIR       ?= rtl

SIM_RTL       := $(RTL_DIR)/pcs_pkg.sv $(filter-out $(RTL_DIR)/pcs_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
SIM_MODELS    := tb/models/fakeregfile_64x64.sv tb/models/ICGx1_ASAP7_75t_L.sv
SIM_VECTORS   := tests/cases/tx_words.hex tests/cases/tx_blocks.hex

# Verilator runs the RTL assertions unless --no-assert is given, as in the
# sign-off build.
VERILATOR_FLAGS := --binary --timing -j $(SIM_JOBS) --build-jobs $(SIM_JOBS) \
                   -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY

.PHONY: sim sim-top sim-model sim-vectors $(addprefix sim-top-,$(SIM_RUNS))

sim: sim-model sim-top sim-latency sim-xprop

# =============================================================================
# Top-level bench, built and run as sign-off runs it
# =============================================================================
$(SIM_DIR)/top/Vpcs_top_tb: $(SIM_RTL) $(SIM_MODELS) tb/pcs_top_tb.sv
	@mkdir -p $(SIM_DIR)/top
	verilator $(VERILATOR_FLAGS) --top-module pcs_top_tb -Mdir $(SIM_DIR)/top \
	  $(SIM_RTL) $(SIM_MODELS) tb/pcs_top_tb.sv > $(SIM_DIR)/top/build.log 2>&1 \
	  || (tail -30 $(SIM_DIR)/top/build.log; exit 1)

# Each run passes only when its last line is BENCH PASS
$(addprefix sim-top-,$(SIM_RUNS)): sim-top-%: $(SIM_DIR)/top/Vpcs_top_tb $(SIM_VECTORS)
	@$(SIM_DIR)/top/Vpcs_top_tb +test=$* $(SIM_ARGS) +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/top/$*.log 2>&1; \
	  grep -E "BENCH FAIL|FIGURE|latency|Verilator: cpu" $(SIM_DIR)/top/$*.log | head -20; \
	  grep -v "^- " $(SIM_DIR)/top/$*.log | tail -1 | grep -qx "BENCH PASS" \
	  && echo "$*: BENCH PASS" || (echo "$*: failed, see $(SIM_DIR)/top/$*.log"; exit 1)

sim-top: $(addprefix sim-top-,$(SIM_RUNS))

# =============================================================================
# Reference model and its vectors
# =============================================================================
sim-model:
	cd model && PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider test_pcs_model.py

sim-vectors:
	PYTHONDONTWRITEBYTECODE=1 python3 tests/cases/gen_vectors.py
