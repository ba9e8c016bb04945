# -----------------------------------------------------------------------------
# scan.mk : scan shift and reset bypass simulations of the netlists
# -----------------------------------------------------------------------------

# =============================================================================
# Netlists and models
# =============================================================================
BUILD          ?= build
PYTHON         ?= python3
FLOW_HOME      ?= /opt/orfs/flow
SCAN_DIR       ?= $(BUILD)/scan
SCAN_THREADS   ?= 3
SCAN_CELLS     ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MACROS    ?= tb/models/fakeregfile_64x64.sv

# The partition is shifted as placed, the top as routed, with the routed
# partition netlist inside it.
SCAN_PARTITION ?= $(BUILD)/pcs_partition/flow/results/asap7/pcs_partition/base/3_place.v
SCAN_TOP       ?= $(BUILD)/pcs_top/final/pcs_top.v
SCAN_HARDENED  ?= $(BUILD)/pcs_partition/final/pcs_partition.v

.PHONY: scan-shift scan-shift-partition scan-shift-top reset-bypass reset-bypass-top

# =============================================================================
# Shift through every chain, with Poppy
# =============================================================================
# The chains are traced in the netlist first. The bench then shifts a random
# pattern through each chain and passes when every scan output repeats it
# after exactly the traced number of flops, in the traced polarity. Spare
# flops are plain flops on no chain, and the trace counts them apart.
scan-shift-partition: SCAN_NAME     = partition
scan-shift-partition: SCAN_DESIGN   = pcs_partition
scan-shift-partition: SCAN_NETLISTS = $(SCAN_PARTITION)
scan-shift-partition: SCAN_CHAINS   = 8
scan-shift-partition: SCAN_CLOCKS   = clk
scan-shift-partition: SCAN_HOLDS    = scan_en=1 test_mode=1 rst_n=1

scan-shift-top: SCAN_NAME     = top
scan-shift-top: SCAN_DESIGN   = pcs_top
scan-shift-top: SCAN_NETLISTS = $(SCAN_TOP) $(SCAN_HARDENED)
scan-shift-top: SCAN_CHAINS   = 16
scan-shift-top: SCAN_CLOCKS   = clk pclk
scan-shift-top: SCAN_HOLDS    = scan_en=1 test_mode=1 rst_n=1 presetn=1

SCAN_NAME  ?= netlist
SCAN_PORTS ?= --scan-in scan_in --scan-out scan_out

scan-shift scan-shift-partition scan-shift-top:
	@for netlist in $(SCAN_NETLISTS); do \
	  test -f $$netlist || { echo "$@: FAIL, netlist $$netlist is missing"; exit 1; }; done
	@rm -rf $(SCAN_DIR)/$(SCAN_NAME)
	@mkdir -p $(SCAN_DIR)/$(SCAN_NAME)
	@$(PYTHON) flow/scan_shift_bench.py --netlist $(SCAN_NETLISTS) --top $(SCAN_DESIGN) --chains $(SCAN_CHAINS) \
	  $(SCAN_PORTS) --clock $(SCAN_CLOCKS) --hold $(SCAN_HOLDS) --cell-models $(SCAN_CELLS) \
	  --macro-models $(SCAN_MACROS) --out $(SCAN_DIR)/$(SCAN_NAME) > $(SCAN_DIR)/$(SCAN_NAME)/trace.log 2>&1; \
	  traced=$$?; grep -E "broken|ends at|error|scan flops|spare flops" $(SCAN_DIR)/$(SCAN_NAME)/trace.log; \
	  test -f $(SCAN_DIR)/$(SCAN_NAME)/files.f || exit 1; \
	  poppy sim -f $(SCAN_DIR)/$(SCAN_NAME)/files.f --top scan_shift_tb -nospecify --threads $(SCAN_THREADS) \
	    > $(SCAN_DIR)/$(SCAN_NAME)/run.log 2>&1; status=$$?; \
	  grep -E "^chain|BENCH|error" $(SCAN_DIR)/$(SCAN_NAME)/run.log; \
	  test $$traced -eq 0 && test $$status -eq 0 && tail -1 $(SCAN_DIR)/$(SCAN_NAME)/run.log | grep -qx "BENCH PASS"

# =============================================================================
# Resets through the test-mode bypass, with Poppy
# =============================================================================
# A mission copy of the netlist, reset through its synchronizers, gives the
# reset value of every flop that the resets reach. A test copy, with the
# bypass selected and scan_en at 0, asserts the resets twice with a release
# between, and passes when each of those flops takes its reset value two
# edges sooner than the mission copy wherever both synchronizer stages stood
# in its way. Free inputs are unknown throughout.
RESET_DIR ?= $(BUILD)/reset_bypass

reset-bypass-top: RESET_NAME     = top
reset-bypass-top: RESET_DESIGN   = pcs_top
reset-bypass-top: RESET_NETLISTS = $(SCAN_TOP) $(SCAN_HARDENED)
reset-bypass-top: RESET_CLOCKS   = clk pclk
reset-bypass-top: RESET_PORTS    = rst_n presetn
reset-bypass-top: RESET_BYPASS   = test_mode=1
reset-bypass-top: RESET_HOLDS    = scan_en=0

RESET_NAME  ?= netlist
RESET_HOLDS ?= scan_en=0

reset-bypass reset-bypass-top:
	@for netlist in $(RESET_NETLISTS); do \
	  test -f $$netlist || { echo "$@: FAIL, netlist $$netlist is missing"; exit 1; }; done
	@rm -rf $(RESET_DIR)/$(RESET_NAME)
	@mkdir -p $(RESET_DIR)/$(RESET_NAME)
	@$(PYTHON) flow/reset_bypass_bench.py --netlist $(RESET_NETLISTS) --top $(RESET_DESIGN) \
	  --clock $(RESET_CLOCKS) --reset $(RESET_PORTS) --bypass $(RESET_BYPASS) --hold $(RESET_HOLDS) \
	  --cell-models $(SCAN_CELLS) --macro-models $(SCAN_MACROS) --out $(RESET_DIR)/$(RESET_NAME) \
	  > $(RESET_DIR)/$(RESET_NAME)/bench.log 2>&1 || { cat $(RESET_DIR)/$(RESET_NAME)/bench.log; exit 1; }
	@poppy sim -f $(RESET_DIR)/$(RESET_NAME)/files.f --top reset_bypass_tb -nospecify --threads $(SCAN_THREADS) \
	  > $(RESET_DIR)/$(RESET_NAME)/run.log 2>&1; status=$$?; \
	  grep -E "^mission|assertion:|BENCH|error" $(RESET_DIR)/$(RESET_NAME)/run.log | head -48; \
	  test $$status -eq 0 && tail -1 $(RESET_DIR)/$(RESET_NAME)/run.log | grep -qx "BENCH PASS"
