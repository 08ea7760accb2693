# Testbench on the routed netlists of both levels, included by tb/tb.mk

NETLIST_TOP ?= $(BUILD)/xtc_top/final.v
NETLIST_PART ?= $(PART)/final.v
NETLIST_LIBERTY ?= $(word 1,$(LIB_TYP))
NETLIST_BENCH ?= $(TB_BUILD)/netlist
NETLIST_RUNS ?= workload framing
NETLIST_STARTS ?= 1 ones

.PHONY: bench-netlist bench-netlist-run

# The netlists are read through a hash only. As prerequisites they would
# bring in the layout's own rules and rebuild it.
$(NETLIST_BENCH)/inputs.hash: FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ $(NETLIST_TOP) $(NETLIST_PART) $(NETLIST_LIBERTY)

# Cell models from the typical Liberty, without delays, as in sign-off's
# netlist runs. A 1 ps delay on the flops' outputs, as in the top's scan
# simulation, gave the same figures at over a hundred times the run time. The
# clock gate has no function in the Liberty, so the bench's latch model stands
# in for it. The package is the only RTL file. The partition is kept out of
# line (tb/netlist.vlt), so its code is compiled once for its four instances,
# which makes the build several times faster.
$(NETLIST_BENCH)/Vxtc_tb: $(NETLIST_BENCH)/inputs.hash tb/netlist.vlt rtl/xtc_pkg.sv $(TB_MODELS) $(TB_FILES) \
		tb/xtc_tb_tests.svh
	yosys -q -p "read_liberty -ignore_miss_func $(NETLIST_LIBERTY); write_verilog -noattr $(@D)/cells.v" \
		> $(@D)/cells.log 2>&1 || (cat $(@D)/cells.log; exit 1)
	$(call SIM_BUILD_RANDOM,$(@D),xtc_tb,-Wno-PINMISSING -Itb tb/netlist.vlt $(@D)/cells.v $(TB_MODELS) \
		$(NETLIST_PART) $(NETLIST_TOP) rtl/xtc_pkg.sv $(TB_FILES)) > $(@D)/build.log 2>&1 \
		|| (grep -A3 "%Error" $(@D)/build.log | head -40; exit 1)

bench-netlist: $(NETLIST_BENCH)/Vxtc_tb
	@status=0; \
	for start in $(NETLIST_STARTS); do \
		echo "start $$start"; \
		mkdir -p $(NETLIST_BENCH)/$$start; \
		$(MAKE) --no-print-directory bench-netlist-run START=$$start || status=1; \
	done; \
	exit $$status

bench-netlist-run:
	$(call run_bench,$(NETLIST_BENCH),$(NETLIST_RUNS),$(call SIM_START,$(START)),$(NETLIST_BENCH)/$(START))
