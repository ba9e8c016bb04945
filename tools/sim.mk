# -----------------------------------------------------------------------------
# sim.mk : Poppy runs of the testbenches
# -----------------------------------------------------------------------------
# Sources and run settings come from tb/rules.mk.

.PHONY: sim-top sim-latency sim-xprop sim-write-gates $(addprefix sim-top-,$(SIM_RUNS)) \
        $(addprefix sim-write-gates-,$(SIM_RUNS))

# =============================================================================
# Top-level bench, with Poppy
# =============================================================================
$(SIM_DIR)/top/files.f: $(SIM_RTL) $(SIM_MODELS) $(TB_DIR)/pcs_top_tb.sv
	@mkdir -p $(SIM_DIR)/top
	@printf '%s\n' $(SIM_RTL) $(SIM_MODELS) $(TB_DIR)/pcs_top_tb.sv > $@

# Four-state from X. A run passes only when the simulator exits 0, which a
# failed RTL assertion prevents, and the last line is BENCH PASS.
$(addprefix sim-top-,$(SIM_RUNS)): sim-top-%: $(SIM_DIR)/top/files.f $(SIM_VECTORS)
	@poppy sim -f $(SIM_DIR)/top/files.f --top pcs_top_tb --threads $(SIM_JOBS) \
	    --build-threads $(SIM_JOBS) +test=$* $(SIM_ARGS) +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/top/$*.log 2>&1; \
	  status=$$?; \
	  grep -m 12 "ERROR" $(SIM_DIR)/top/$*.log; \
	  grep -E "BENCH FAIL|FIGURE|latency" $(SIM_DIR)/top/$*.log | head -20; \
	  test $$status -eq 0 && tail -1 $(SIM_DIR)/top/$*.log | grep -qx "BENCH PASS" \
	  && echo "$*: BENCH PASS" || (echo "$*: failed, see $(SIM_DIR)/top/$*.log"; exit 1)

sim-top: $(addprefix sim-top-,$(SIM_RUNS))

# =============================================================================
# Partition latencies, four-state, with Poppy
# =============================================================================
$(SIM_DIR)/latency/files.f: $(SIM_RTL) $(SIM_MODELS) $(TB_DIR)/partition_latency_tb.sv
	@mkdir -p $(SIM_DIR)/latency
	@printf '%s\n' $(SIM_RTL) $(SIM_MODELS) $(TB_DIR)/partition_latency_tb.sv > $@

sim-latency: $(SIM_DIR)/latency/files.f
	poppy sim -f $(SIM_DIR)/latency/files.f --top partition_latency_tb $(SIM_ARGS) +period_ns=$(SIM_PERIOD_NS) \
	  > $(SIM_DIR)/latency/run.log 2>&1; status=$$?; \
	  grep -m 12 "ERROR" $(SIM_DIR)/latency/run.log; \
	  grep -E "^(receive|transmit) latency|FIGURE|BENCH" $(SIM_DIR)/latency/run.log; \
	  test $$status -eq 0 && tail -1 $(SIM_DIR)/latency/run.log | grep -qx "BENCH PASS"

# =============================================================================
# Known control outputs after reset, four-state, with Poppy
# =============================================================================
$(SIM_DIR)/xprop/files.f: $(SIM_RTL) $(SIM_MODELS) $(TB_DIR)/xprop_tb.sv
	@mkdir -p $(SIM_DIR)/xprop
	@printf '%s\n' $(SIM_RTL) $(SIM_MODELS) $(TB_DIR)/xprop_tb.sv > $@

sim-xprop: $(SIM_DIR)/xprop/files.f
	poppy sim -f $(SIM_DIR)/xprop/files.f --top xprop_tb $(SIM_ARGS) +period_ns=$(SIM_PERIOD_NS) \
	  > $(SIM_DIR)/xprop/run.log 2>&1; status=$$?; \
	  grep -E "ERROR|BENCH" $(SIM_DIR)/xprop/run.log | head -24; \
	  test $$status -eq 0 && tail -1 $(SIM_DIR)/xprop/run.log | grep -qx "BENCH PASS"

# =============================================================================
# Transmit write edges without a write, with Poppy
# =============================================================================
$(SIM_DIR)/write_gates/files.f: $(SIM_RTL) $(SIM_MODELS) $(TB_DIR)/pcs_top_tb.sv $(SIM_MONITOR)
	@mkdir -p $(SIM_DIR)/write_gates
	@printf '%s\n' $(SIM_RTL) $(SIM_MODELS) $(TB_DIR)/pcs_top_tb.sv $(SIM_MONITOR) > $@

# The monitor prints its counts after the testbench's last line.
$(addprefix sim-write-gates-,$(SIM_RUNS)): sim-write-gates-%: $(SIM_DIR)/write_gates/files.f $(SIM_VECTORS)
	@poppy sim -f $(SIM_DIR)/write_gates/files.f --top pcs_top_tb --threads $(SIM_JOBS) \
	    --build-threads $(SIM_JOBS) +test=$* $(SIM_ARGS) +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/write_gates/$*.log 2>&1; \
	  status=$$?; \
	  grep -m 12 "ERROR" $(SIM_DIR)/write_gates/$*.log; \
	  grep -E "BENCH FAIL|^note: .*(latency|trials)|^write gates:" $(SIM_DIR)/write_gates/$*.log | sed 's/^/$*: /'; \
	  test $$status -eq 0 && grep -v "^write gates:" $(SIM_DIR)/write_gates/$*.log | tail -1 | grep -qx "BENCH PASS" \
	  && echo "$*: BENCH PASS" || (echo "$*: failed, see $(SIM_DIR)/write_gates/$*.log"; exit 1)

sim-write-gates: $(addprefix sim-write-gates-,$(SIM_RUNS))
