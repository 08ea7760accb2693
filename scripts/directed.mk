# Directed runs of the top on the RTL: the in-order tone store filled to its
# depth, and a reset in the middle of a partition's rows

.PHONY: test-store test-reset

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
