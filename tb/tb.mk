# Testbench runs, included by the Makefile

include tools/sim.mk

SIM_THREADS ?= 4
TB_BUILD := $(BUILD)/tb
TB_RUNS := workload framing slots window resets handshake errors clear registers rewind
TB_PERIOD := +period_ns=8

# A copy of the RTL elsewhere can stand in, for example to see a check fail
RTL_DIR ?= rtl
RTL_FILES = $(patsubst rtl/%,$(RTL_DIR)/%,$(shell cat $(RTL_DIR)/xtc_part.f $(RTL_DIR)/xtc_top.f | awk '!seen[$$0]++'))

SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TB_MODELS := $(SRAM_VERILOG)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v tb/cells/sg13g2_slgcp_1.v
TB_FILES := tb/xtc_model_pkg.sv tb/xtc_tb.sv
TB_SOURCES = +define+FUNCTIONAL -Itb $(RTL_FILES) $(TB_MODELS) $(TB_FILES)

.PHONY: test test-lanes test-random xcheck

# Every run of the bench; the last line of a passing run, before the
# simulator's own closing lines, is BENCH PASS
define run_bench
	@passed=0; failed=0; \
	for run in $(2); do \
		log=$(or $(4),$(1))/$$run.log; \
		start=$$(date +%s.%N); \
		$(call SIM_BINARY,$(1),xtc_tb) +test=$$run $(TB_PERIOD) $(3) > $$log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		verdict=$$(grep -v '^- \|^FIGURE ' $$log | tail -n 1); \
		if [ "$$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" $$log; then \
			passed=$$((passed + 1)); echo "pass  $$run  $${seconds}s  $$(grep FIGURE $$log | tr '\n' ' ')"; \
		else \
			failed=$$((failed + 1)); echo "FAIL  $$run  $${seconds}s  see $$log"; grep -m 5 "BENCH FAIL\|Error" $$log; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

# The package's LANES, and other values set by a define
$(TB_BUILD)/package/Vxtc_tb: $(RTL_FILES) $(TB_FILES) tb/xtc_tb_tests.svh tb/cells/sg13g2_slgcp_1.v
	@mkdir -p $(@D)
	$(call SIM_BUILD,$(@D),xtc_tb,$(TB_SOURCES)) > $(@D)/build.log 2>&1 || (grep -A3 "%Error" $(@D)/build.log | head -40; exit 1)

$(TB_BUILD)/lanes%/Vxtc_tb: $(RTL_FILES) $(TB_FILES) tb/xtc_tb_tests.svh tb/cells/sg13g2_slgcp_1.v
	@mkdir -p $(@D)
	$(call SIM_BUILD,$(@D),xtc_tb,+define+XTC_LANES=$* $(TB_SOURCES)) > $(@D)/build.log 2>&1 || (grep -A3 "%Error" $(@D)/build.log | head -40; exit 1)

test: $(TB_BUILD)/package/Vxtc_tb
	$(call run_bench,$(TB_BUILD)/package,$(TB_RUNS))

# Other LANES values: the runs whose schedule and drops follow the row length
TB_LANES ?= 7 4
TB_LANES_RUNS ?= workload framing slots

test-lanes: $(foreach lanes,$(TB_LANES),$(TB_BUILD)/lanes$(lanes)/Vxtc_tb)
	@status=0; \
	for lanes in $(TB_LANES); do \
		echo "LANES = $$lanes"; \
		$(MAKE) --no-print-directory tb-lanes-run LANES_DIR=$(TB_BUILD)/lanes$$lanes || status=1; \
	done; \
	exit $$status

tb-lanes-run:
	$(call run_bench,$(LANES_DIR),$(TB_LANES_RUNS))

# Every run from random start states and from all ones, as the netlist
# runs of sign-off start
TB_STARTS ?= 1 2 3 ones

$(TB_BUILD)/random/Vxtc_tb: $(RTL_FILES) $(TB_FILES) tb/xtc_tb_tests.svh tb/cells/sg13g2_slgcp_1.v
	@mkdir -p $(@D)
	$(call SIM_BUILD_RANDOM,$(@D),xtc_tb,$(TB_SOURCES)) > $(@D)/build.log 2>&1 || (grep -A3 "%Error" $(@D)/build.log | head -40; exit 1)

test-random: $(TB_BUILD)/random/Vxtc_tb
	@status=0; \
	for start in $(TB_STARTS); do \
		echo "start $$start"; \
		mkdir -p $(TB_BUILD)/random/$$start; \
		$(MAKE) --no-print-directory tb-random-run START=$$start || status=1; \
	done; \
	exit $$status

tb-random-run:
	$(call run_bench,$(TB_BUILD)/random,$(TB_RUNS),$(call SIM_START,$(START)),$(TB_BUILD)/random/$(START))

# Four-state run: no control output unknown once reset has acted
xcheck:
	@mkdir -p $(TB_BUILD)/xcheck
	$(call SIM_FOUR_STATE,xtc_tb,$(TB_SOURCES) +test=xcheck $(TB_PERIOD)) > $(TB_BUILD)/xcheck/xcheck.log 2>&1; \
	status=$$?; grep -m 5 "BENCH FAIL" $(TB_BUILD)/xcheck/xcheck.log; tail -n 3 $(TB_BUILD)/xcheck/xcheck.log; \
	test $$status -eq 0 && grep -q "^BENCH PASS" $(TB_BUILD)/xcheck/xcheck.log && ! grep -q "BENCH FAIL" $(TB_BUILD)/xcheck/xcheck.log

# Routed netlists of both levels
include tb/netlist.mk
