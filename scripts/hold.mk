# Gaps between the hold slacks that the flow, each level's sign-off and flat
# timing read on the same layouts, endpoint by endpoint inside the partition.
# Reads the routed layouts in HOLD_GAPS_SOURCE as they stand and builds none.
.PHONY: hold-gaps

HOLD_GAPS := $(BUILD)/hold_gaps
HOLD_GAPS_SOURCE ?= $(BUILD)
HOLD_GAPS_LIMIT := 0.6
HOLD_GAPS_MODES := func shift
HOLD_GAPS_PART := $(HOLD_GAPS_SOURCE)/xtc_part
HOLD_GAPS_PART_SIGNOFF := $(HOLD_GAPS_SOURCE)/signoff/xtc_part/parasitics/fast_1p32V_m40C.spef

hold-gaps: lib
	mkdir -p $(HOLD_GAPS)
	for mode in $(HOLD_GAPS_MODES); do \
		for source in flow:$(HOLD_GAPS_PART)/final_fast.spef signoff:$(HOLD_GAPS_PART_SIGNOFF); do \
			name=$${source%%:*}; spef=$${source#*:}; \
			SLACKS_MODE=$$mode SLACKS_SIGNOFF_CORNER=fast_1p32V_m40C SLACKS_LIBS="$(LIB_FAST)" \
			SLACKS_NETLIST=$(HOLD_GAPS_PART)/final.v SLACKS_SPEF=$$spef SLACKS_LIMIT=$(HOLD_GAPS_LIMIT) \
			SLACKS_OUTPUT=$(HOLD_GAPS)/part_$${name}_$$mode.txt \
				$(call PNR,scripts/part_endpoint_slacks.tcl,$(HOLD_GAPS)/part_$${name}_$$mode.log) > /dev/null 2>&1 \
				|| (tail -20 $(HOLD_GAPS)/part_$${name}_$$mode.log; exit 1) || exit 1; \
		done; \
		FLAT_MODE=$$mode FLAT_CORNER=fast FLAT_REPORT=$(HOLD_GAPS)/flat_$$mode.rpt \
		FLAT_SIGNOFF_CORNER=fast_1p32V_m40C FLAT_LIBS="$(LIB_FAST)" \
		FLAT_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEF)" \
		FLAT_TOP_DIR=$(HOLD_GAPS_SOURCE)/xtc_top FLAT_TOP_SIGNOFF=$(HOLD_GAPS_SOURCE)/signoff/xtc_top \
		FLAT_PART_DIR=$(HOLD_GAPS_PART) FLAT_PART_SIGNOFF=$(HOLD_GAPS_SOURCE)/signoff/xtc_part \
		FLAT_ENDPOINTS=$(HOLD_GAPS)/flat_$$mode.txt FLAT_ENDPOINT_LIMIT=$(HOLD_GAPS_LIMIT) \
			$(call PNR,flow/top_flat_timing.tcl,$(HOLD_GAPS)/flat_$$mode.log) > /dev/null 2>&1 \
			|| (tail -20 $(HOLD_GAPS)/flat_$$mode.log; exit 1) || exit 1; \
		grep -h '^flat_timing: .* from ' $(HOLD_GAPS)/flat_$$mode.log; \
	done
	python3 scripts/hold_gaps.py --dir $(HOLD_GAPS) --modes $(HOLD_GAPS_MODES) --limit $(HOLD_GAPS_LIMIT) \
		--output $(HOLD_GAPS)/gaps.txt
	cat $(HOLD_GAPS)/gaps.txt
