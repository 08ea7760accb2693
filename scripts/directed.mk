# Directed runs of the top on the RTL: the in-order tone store filled to its
# depth, a reset in the middle of a partition's rows, the symbol index past
# 64, a replace count held through a clear of another counter, error beats
# against the sync symbol that captured their group, MU written around an
# update, register writes and an update behind windows that follow each
# other, writes to either bank as their group's window opens, and the AXI
# handshake while the clk domain is in reset

.PHONY: test-store test-reset test-symbols test-counters test-sync-symbols test-mu-change test-write-wait \
	test-reset-handshake test-replace-read test-mutants

STORE_BENCH := $(BUILD)/store_depth

$(STORE_BENCH)/Vstore_depth_tb: $(RTL_FILES) scripts/store_depth_tb.sv tb/cells/sg13g2_slgcp_1.v
	@mkdir -p $(@D)
	$(call SIM_BUILD,$(@D),store_depth_tb,+define+FUNCTIONAL $(RTL_FILES) $(TB_MODELS) scripts/store_depth_tb.sv) \
		> $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; exit 1)

# A failed assertion stops the run before its verdict line
test-store: $(STORE_BENCH)/Vstore_depth_tb
	@$(call SIM_BINARY,$(STORE_BENCH),store_depth_tb) > $(STORE_BENCH)/run.log 2>&1; status=$$?; \
	grep "STORE" $(STORE_BENCH)/run.log; \
	if [ $$status -ne 0 ] || grep -q "STORE FAIL" $(STORE_BENCH)/run.log || ! grep -q "^STORE PASS" $(STORE_BENCH)/run.log; then \
		echo "test-store failed (exit $$status), see $(STORE_BENCH)/run.log"; exit 1; fi

RESET_BENCH := $(BUILD)/reset_sequence

$(RESET_BENCH)/Vreset_sequence_tb: $(RTL_FILES) scripts/reset_sequence_tb.sv tb/cells/sg13g2_slgcp_1.v
	@mkdir -p $(@D)
	$(call SIM_BUILD,$(@D),reset_sequence_tb,+define+FUNCTIONAL $(RTL_FILES) $(TB_MODELS) scripts/reset_sequence_tb.sv) \
		> $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; exit 1)

test-reset: $(RESET_BENCH)/Vreset_sequence_tb
	@$(call SIM_BINARY,$(RESET_BENCH),reset_sequence_tb) > $(RESET_BENCH)/run.log 2>&1; status=$$?; \
	grep "RESET" $(RESET_BENCH)/run.log; \
	if [ $$status -ne 0 ] || grep -q "RESET FAIL" $(RESET_BENCH)/run.log || ! grep -q "^RESET PASS" $(RESET_BENCH)/run.log; then \
		echo "test-reset failed (exit $$status), see $(RESET_BENCH)/run.log"; exit 1; fi

# Runs that read registers; one on a copy of the RTL (RTL_DIR) builds beside
# that copy
DIRECTED_BUILD = $(if $(filter rtl,$(RTL_DIR)),$(BUILD),$(patsubst %/,%,$(dir $(RTL_DIR))))

# $(call register_run,target,folder,bench,verdict word[,LANES values]). With
# LANES values the bench is built once for each, in folder/lanesN, and the
# target runs every build. XTC_RTL_PROBES tells a bench that it is built on
# the RTL, so that it may probe the design's hierarchy.
define register_run
$(1)_RUNS := $(if $(5),$(foreach lanes,$(5),$(DIRECTED_BUILD)/$(2)/lanes$(lanes)),$(DIRECTED_BUILD)/$(2))

$(DIRECTED_BUILD)/$(2)/V$(3): $$(RTL_FILES) scripts/$(3).sv scripts/directed_top.svh tb/cells/sg13g2_slgcp_1.v
	@mkdir -p $$(@D)
	$$(call SIM_BUILD,$$(@D),$(3),+define+FUNCTIONAL +define+XTC_RTL_PROBES -Iscripts $$(RTL_FILES) $$(TB_MODELS) scripts/$(3).sv) \
		> $$(@D)/build.log 2>&1 || (tail -20 $$(@D)/build.log; exit 1)

$(DIRECTED_BUILD)/$(2)/lanes%/V$(3): $$(RTL_FILES) scripts/$(3).sv scripts/directed_top.svh tb/cells/sg13g2_slgcp_1.v
	@mkdir -p $$(@D)
	$$(call SIM_BUILD,$$(@D),$(3),+define+FUNCTIONAL +define+XTC_RTL_PROBES +define+XTC_LANES=$$* -Iscripts $$(RTL_FILES) $$(TB_MODELS) \
		scripts/$(3).sv) > $$(@D)/build.log 2>&1 || (tail -20 $$(@D)/build.log; exit 1)

$(1): $$(addsuffix /V$(3),$$($(1)_RUNS))
	@failed=0; \
	for run in $$($(1)_RUNS); do \
		$(if $(5),echo "$$$${run##*/}";) \
		$$(call SIM_BINARY,$$$$run,$(3)) > $$$$run/run.log 2>&1; status=$$$$?; \
		grep "^$(4)" $$$$run/run.log; \
		if [ $$$$status -ne 0 ] || grep -q "$(4) FAIL" $$$$run/run.log || ! grep -q "^$(4) PASS" $$$$run/run.log; then \
			echo "$(1) failed (exit $$$$status), see $$$$run/run.log"; failed=1; fi; \
	done; \
	test $$$$failed -eq 0
endef

$(eval $(call register_run,test-symbols,symbol_index,symbol_index_tb,SYMBOLS))
$(eval $(call register_run,test-counters,counters,counters_tb,COUNTERS))
$(eval $(call register_run,test-sync-symbols,sync_symbols,sync_symbols_tb,SYNC,3 7))
$(eval $(call register_run,test-mu-change,mu_change,mu_change_tb,MU,3 7))
$(eval $(call register_run,test-write-wait,write_wait,write_wait_tb,WAIT,3 7))
$(eval $(call register_run,test-reset-handshake,reset_handshake,reset_handshake_tb,HANDSHAKE,3 7))
$(eval $(call register_run,test-replace-read,replace_read,replace_read_tb,REPLACE,3 7))

# Each run on the mutant it was written for, built into a copy of the RTL
# by scripts/mutant_rtl.sh. The target passes when every run fails.
DIRECTED_MUTANTS ?= symbols:symbol_index counters:count_replace write-wait:window_announce \
	reset-handshake:ready_unreset replace-read:replace_step

test-mutants:
	@survivors=0; \
	for pair in $(DIRECTED_MUTANTS); do \
		run=$${pair%%:*}; mutant=$${pair##*:}; \
		scripts/mutant_rtl.sh $$mutant $(BUILD)/mutants/$$mutant/rtl > /dev/null || exit 1; \
		if $(MAKE) --no-print-directory test-$$run RTL_DIR=$(BUILD)/mutants/$$mutant/rtl; then \
			echo "mutant $$mutant survives test-$$run"; survivors=$$((survivors + 1)); \
		else \
			echo "mutant $$mutant caught by test-$$run"; \
		fi; \
	done; \
	test $$survivors -eq 0
