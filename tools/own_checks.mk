# four-state simulation of the own X checks
FOUR_STATE := poppy
FOUR_STATE_TIMEOUT := 1800
FOUR_STATE_SEED := 1

# $(1) file list, $(2) testbench, $(3) log, $(4) more options; the simulator starts every register
# unknown, so the testbench sees the state that the resets leave and nothing else
four_state_sim = timeout $(FOUR_STATE_TIMEOUT) $(FOUR_STATE) sim -f $(1) --top $(2) --seed $(FOUR_STATE_SEED) \
	--threads 1 --build-threads $(TOOL_THREADS) $(4) > $(3) 2>&1

# a netlist runs with the kit's cell models and without their timing paths and checks
four_state_netlist := -nospecify

# the scan shift runs on the same simulator through the stitched netlists; the check fills in the
# file list, the testbench and the chains' lengths
scan_sim = timeout $(FOUR_STATE_TIMEOUT) $(FOUR_STATE) sim -f {files} --top {top} --seed $(FOUR_STATE_SEED) \
	--threads 1 --build-threads $(TOOL_THREADS) $(four_state_netlist) {plusargs}
