# Gaps between the hold slacks that the flow, each level's sign-off and flat
# timing read on the same layouts, endpoint by endpoint: inside the partition
# (the partition alone on the flow's and on sign-off's parasitics against
# flat) and in the top (the top alone on the flow's parasitics against flat),
# in each mode at the fast and slow corners. Reads the routed layouts as they
# stand and builds none.
.PHONY: hold-gaps

HOLD_GAPS := $(BUILD)/hold_gaps
HOLD_GAPS_LIMIT := 0.6
HOLD_GAPS_MODES := func shift
HOLD_GAPS_CORNERS := fast slow

# Layouts and sign-off runs, the released ones unless given
HOLD_GAPS_PART ?= $(RELEASED_PART)
HOLD_GAPS_PART_SIGNOFF ?= $(RELEASED_PART_SIGNOFF)
HOLD_GAPS_TOP ?= $(RELEASED_TOP)
HOLD_GAPS_TOP_SIGNOFF ?= $(RELEASED_TOP_SIGNOFF)

hold_gaps_signoff_corner = $(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m40C)
hold_gaps_libs = $(if $(filter slow,$(1)),$(LIB_SLOW),$(LIB_FAST))

# mode, corner, name, design, netlist, parasitics, extra libraries
define hold_gaps_level
	SLACKS_DESIGN=$(4) SLACKS_MODE=$(1) SLACKS_ROLE=$(2) SLACKS_SIGNOFF_CORNER=$(call hold_gaps_signoff_corner,$(2)) \
	SLACKS_LIBS="$(call hold_gaps_libs,$(2)) $(7)" SLACKS_NETLIST=$(5) SLACKS_SPEF=$(6) \
	SLACKS_LIMIT=$(HOLD_GAPS_LIMIT) SLACKS_OUTPUT=$(HOLD_GAPS)/$(3)_$(1)_$(2).txt \
		$(call PNR,scripts/level_endpoint_slacks.tcl,$(HOLD_GAPS)/$(3)_$(1)_$(2).log) > /dev/null 2>&1 \
		|| (tail -20 $(HOLD_GAPS)/$(3)_$(1)_$(2).log; exit 1)

endef

define hold_gaps_flat
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORT=$(HOLD_GAPS)/flat_$(1)_$(2).rpt \
	FLAT_SIGNOFF_CORNER=$(call hold_gaps_signoff_corner,$(2)) FLAT_LIBS="$(call hold_gaps_libs,$(2))" \
	FLAT_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEF)" \
	FLAT_TOP_DIR=$(HOLD_GAPS_TOP) FLAT_TOP_SIGNOFF=$(HOLD_GAPS_TOP_SIGNOFF) \
	FLAT_PART_DIR=$(HOLD_GAPS_PART) FLAT_PART_SIGNOFF=$(HOLD_GAPS_PART_SIGNOFF) \
	FLAT_ENDPOINTS=$(HOLD_GAPS)/flat_$(1)_$(2).txt FLAT_ENDPOINT_LIMIT=$(HOLD_GAPS_LIMIT) \
		$(call PNR,flow/top_flat_timing.tcl,$(HOLD_GAPS)/flat_$(1)_$(2).log) > /dev/null 2>&1 \
		|| (tail -20 $(HOLD_GAPS)/flat_$(1)_$(2).log; exit 1)
	grep -h '^flat_timing: .* from ' $(HOLD_GAPS)/flat_$(1)_$(2).log

endef

hold-gaps: lib
	mkdir -p $(HOLD_GAPS)
	$(foreach mode,$(HOLD_GAPS_MODES),$(foreach corner,$(HOLD_GAPS_CORNERS),\
		$(call hold_gaps_level,$(mode),$(corner),part_flow,xtc_part,$(HOLD_GAPS_PART)/final.v,$(HOLD_GAPS_PART)/final_$(corner).spef,)\
		$(call hold_gaps_level,$(mode),$(corner),part_signoff,xtc_part,$(HOLD_GAPS_PART)/final.v,$(HOLD_GAPS_PART_SIGNOFF)/parasitics/$(call hold_gaps_signoff_corner,$(corner)).spef,)\
		$(call hold_gaps_level,$(mode),$(corner),top_flow,xtc_top,$(HOLD_GAPS_TOP)/final.v,$(HOLD_GAPS_TOP)/final_$(corner).spef,$(HOLD_GAPS_PART)/views/xtc_part_$(corner).lib)\
		$(call hold_gaps_flat,$(mode),$(corner))))
	python3 scripts/hold_gaps.py --dir $(HOLD_GAPS) --modes $(HOLD_GAPS_MODES) --corners $(HOLD_GAPS_CORNERS) \
		--limit $(HOLD_GAPS_LIMIT) --output $(HOLD_GAPS)/gaps.txt
	cat $(HOLD_GAPS)/gaps.txt
