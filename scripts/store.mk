# The top's in-order tone store filled to its depth, on the RTL

.PHONY: test-store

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
