# Area of each unit at both levels, and the layout's growth over the scan netlist

.PHONY: area-units layout-growth

AREA := $(BUILD)/area_units
AREA_LANES := 7 3
AREA_TABLE ?= runs/area-units.rst
AREA_TWINS := $(SCAN_TWINS)
AREA_REVISION ?= $(shell git rev-parse --short HEAD 2>/dev/null)$(if $(shell git status --porcelain rtl 2>/dev/null),+)

# Synthesis of a level at one LANES value, with the hierarchy kept or flat:
# level, lanes, kept (1 or 0), folder
area_filelist = $(if $(filter xtc_top,$(1)),$(AREA)/xtc_top.f,$(PART_FILELIST))
area_sdc = $(if $(filter xtc_top,$(1)),$(TOP_SDC),$(PART_SDC))
area_sources = $(if $(filter xtc_top,$(1)),$(AREA)/xtc_top.f $(TOP_LISTED) $(TOP_BLACKBOX_SOURCES),$(PART_FILELIST) $(PART_SOURCES))
area_blackboxes = $(if $(filter xtc_top,$(1)),$(TOP_BLACKBOXES))

define area_synthesis
$(AREA)/$(4)/1_synth.v: SYNTH_DEFINES := XTC_LANES=$(2)
$(AREA)/$(4)/1_synth.v: SYNTH_KEEP_HIERARCHY := $(3)
$(AREA)/$(4)/1_synth.v: $(call area_sources,$(1)) $(call area_sdc,$(1)) tools/synth.tcl tools/tools.mk $(LIB)/manifest.txt
	mkdir -p $$(@D)/reports
	$$(call SYNTHESIZE,$(1),$(call area_filelist,$(1)),$(call area_sdc,$(1)),$$@,$$(@D)/reports,$(call area_blackboxes,$(1))) > $$(@D)/synth.log 2>&1 || (tail -20 $$(@D)/synth.log; exit 1)
endef

$(foreach level,xtc_part xtc_top,$(foreach lanes,$(AREA_LANES),\
	$(eval $(call area_synthesis,$(level),$(lanes),1,$(level)_lanes$(lanes)))\
	$(eval $(call area_synthesis,$(level),$(lanes),0,$(level)_lanes$(lanes)_flat))))

$(AREA)/xtc_top.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(TOP_LISTED) $(TOP_BLACKBOX_SOURCES) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

AREA_RUNS := $(foreach level,xtc_part xtc_top,$(foreach lanes,$(AREA_LANES),$(level)_lanes$(lanes)))

area-units: $(AREA_TABLE)

$(AREA_TABLE): scripts/area_units.py $(foreach run,$(AREA_RUNS),$(AREA)/$(run)/1_synth.v $(AREA)/$(run)_flat/1_synth.v)
	python3 scripts/area_units.py --output $@ --command "make area-units" --revision "$(AREA_REVISION)" \
		--liberty $(word 1,$(LIB_SLOW)) --twins "$(AREA_TWINS)" \
		$(foreach level,xtc_part xtc_top,$(foreach lanes,$(AREA_LANES),\
			--run $(level) $(lanes) $(AREA)/$(level)_lanes$(lanes) --flat $(level) $(lanes) $(AREA)/$(level)_lanes$(lanes)_flat)) \
		--apart xtc_part_lane=lanes --apart xtc_reset_sync=synchronizers --apart xtc_sync_bit=synchronizers

# Cells that the layout adds over the scan netlist, read from each level's
# scan-swapped database and a later one (final, or GROWTH_STAGE) in
# GROWTH_SOURCE as they stand, which it builds none of
GROWTH := $(BUILD)/layout_growth
GROWTH_SOURCE ?= $(BUILD)
GROWTH_STAGE ?= final

layout-growth:
	mkdir -p $(GROWTH)
	for level in xtc_part xtc_top; do for stage in 2_5_scan_swap $(GROWTH_STAGE); do \
		test -f $(GROWTH_SOURCE)/$$level/$$stage.odb || exit 1; \
		GROWTH_ODB=$(GROWTH_SOURCE)/$$level/$$stage.odb GROWTH_DUMP=$(GROWTH)/$${level}_$$stage.txt \
			$(call PNR,scripts/layout_growth_dump.tcl,$(GROWTH)/$${level}_$$stage.log) > /dev/null 2>&1 \
			|| (tail -20 $(GROWTH)/$${level}_$$stage.log; exit 1); \
	done; done
	python3 scripts/layout_growth.py --output $(GROWTH)/tables.rst --detail $(GROWTH)/detail.txt \
		$(foreach level,xtc_part xtc_top,--level $(level) $(GROWTH)/$(level)_2_5_scan_swap.txt $(GROWTH)/$(level)_$(GROWTH_STAGE).txt)
	cat $(GROWTH)/tables.rst $(GROWTH)/detail.txt
