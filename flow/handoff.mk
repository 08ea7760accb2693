# Hand-off of both levels for chip integration, and the checks of its views

HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_LEVELS := xtc_part xtc_top

# Largest gap between a timing model's slack at a port and the routed
# layout's, at any corner, in ns
HANDOFF_TIMING_TOLERANCE := 0.010

PIN_ORDER_DOC := doc/pin_order.csv
RELEASED_VIEW_LIBS = $(foreach corner,$(PART_VIEW_CORNERS),$(RELEASED_VIEWS)/xtc_part_$(corner).lib)

.PHONY: handoff check-handoff pin-order-doc $(foreach level,$(HANDOFF_LEVELS),handoff-$(level))

handoff: $(foreach level,$(HANDOFF_LEVELS),handoff-$(level)) $(HANDOFF)/xtc_top/xtc_top.pins.csv

# The hand-off reads each level's routed database as it stands and builds no
# stage of the layout, so that it ships what sign-off judged. A stamp of the
# sources reruns the views when they change.
handoff_source_dir = $(if $(filter xtc_part,$(1)),$(RELEASED_PART),$(RELEASED_TOP))

$(HANDOFF)/%/sources.hash: FORCE
	@mkdir -p $(@D)
	@for file in final.odb final.v final.gds final.spef final_slow.spef final_fast.spef; do \
		test -s $(call handoff_source_dir,$*)/$$file || { echo "handoff: no $(call handoff_source_dir,$*)/$$file"; exit 1; }; \
	done
	@scripts/stamp.sh $@ $(addprefix $(call handoff_source_dir,$*)/,final.odb final.v final.gds final.spef \
		final_slow.spef final_fast.spef) $(if $(filter xtc_top,$*),$(RELEASED_VIEWS)/xtc_part.lef $(RELEASED_VIEW_LIBS))

# Files the flow has written already: GDS (the top's merged with its
# partitions), netlist, parasitics at each corner, the database, and the
# partition's LEF and Liberty views from make views-part
handoff_copies = $(call handoff_source_dir,$(1))/final.gds:$(1).gds \
	$(call handoff_source_dir,$(1))/final.v:$(1).v \
	$(call handoff_source_dir,$(1))/final.odb:$(1).odb \
	$(call handoff_source_dir,$(1))/final_slow.spef:$(1)_slow.spef \
	$(call handoff_source_dir,$(1))/final.spef:$(1)_typ.spef \
	$(call handoff_source_dir,$(1))/final_fast.spef:$(1)_fast.spef \
	$(if $(filter xtc_part,$(1)),$(RELEASED_VIEWS)/xtc_part.lef:xtc_part.lef \
		$(foreach corner,$(HANDOFF_CORNERS),$(RELEASED_VIEWS)/xtc_part_$(corner).lib:xtc_part_$(corner).lib))

$(HANDOFF)/%/copied: $(HANDOFF)/%/sources.hash
	@for pair in $(call handoff_copies,$*); do \
		test -s $${pair%%:*} || { echo "handoff: no $${pair%%:*}"; exit 1; }; \
		cp $${pair%%:*} $(@D)/$${pair##*:}; \
	done
	@touch $@

# The partition's views must come from the database handed off, and the top's
# merged GDS and layout from the partition handed off
handoff-xtc_part: $(HANDOFF)/xtc_part/copied $(HANDOFF)/xtc_part/xtc_part_pg.v \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/xtc_part/xtc_part.$(mode).sdc)
	@grep -q "$$(sha256sum < $(RELEASED_PART)/final.odb | cut -d' ' -f1)" $(RELEASED_VIEWS)/views.hash \
		|| { echo "handoff: the partition's views were not written from $(RELEASED_PART)/final.odb"; exit 1; }

handoff-xtc_top: $(HANDOFF)/xtc_top/copied $(HANDOFF)/xtc_top/xtc_top_pg.v $(HANDOFF)/xtc_top/xtc_top.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/xtc_top/xtc_top_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/xtc_top/xtc_top.$(mode).sdc)
	@grep -q "$$(sha256sum < $(RELEASED_PART)/final.gds | cut -d' ' -f1)" $(RELEASED_TOP)/gds.hash \
		|| { echo "handoff: the top's GDS was not merged with $(RELEASED_PART)/final.gds"; exit 1; }
	@grep -q "$$(sha256sum < $(RELEASED_VIEWS)/xtc_part.lef | cut -d' ' -f1)" $(RELEASED_TOP_HASH) \
		|| { echo "handoff: the top was not laid out on the present partition views"; exit 1; }

# Netlist with supply pins, and each mode's SDC as sign-off reads it. The
# top's sessions read the partition's views, as its stages do.
handoff_libraries = $(if $(filter xtc_top,$(1)),SLOW_LIB_FILES="$(LIB_SLOW) $(RELEASED_VIEWS)/xtc_part_slow.lib" \
	TYP_LIB_FILES="$(LIB_TYP) $(RELEASED_VIEWS)/xtc_part_typ.lib" FAST_LIB_FILES="$(LIB_FAST) $(RELEASED_VIEWS)/xtc_part_fast.lib")
handoff_session = DESIGN_NAME=$(1) HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_SOURCE=$(call handoff_source_dir,$(1))/final.odb \
	HANDOFF_SPEFS="$(foreach corner,slow typ fast,$(corner) $(call handoff_source_dir,$(1))/final$(if $(filter typ,$(corner)),,_$(corner)).spef)" \
	$(call handoff_libraries,$(1))

define handoff_level
$(HANDOFF)/$(1)/$(1)_pg.v: $(HANDOFF)/$(1)/sources.hash flow/handoff_views.tcl
	mkdir -p $$(@D)/logs
	HANDOFF_OUTPUT=netlist $(call handoff_session,$(1)) $$(call PNR,flow/handoff_views.tcl,$$(@D)/logs/netlist.log) \
		> /dev/null 2>&1 || (tail -20 $$(@D)/logs/netlist.log; exit 1)
	test -s $$@

$(HANDOFF)/$(1)/$(1).%.sdc: $(HANDOFF)/$(1)/sources.hash flow/handoff_views.tcl constraints/$(1).%.sdc
	mkdir -p $$(@D)/logs
	HANDOFF_OUTPUT=sdc HANDOFF_MODE=$$* HANDOFF_MODE_SDC=constraints/$(1).$$*.sdc $(call handoff_session,$(1)) \
		$$(call PNR,flow/handoff_views.tcl,$$(@D)/logs/sdc_$$*.log) > /dev/null 2>&1 || (tail -20 $$(@D)/logs/sdc_$$*.log; exit 1)
	test -s $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# The top's abstract and timing models, written by the partition's view
# script, one session a corner, from the top's functional SDC without its
# driving cells
TOP_HANDOFF_VIEWS := $(HANDOFF)/xtc_top/views
top_view_session = DESIGN_NAME=xtc_top RESULTS_DIR=$(TOP_HANDOFF_VIEWS) VIEW_SOURCE=$(RELEASED_TOP)/final.odb \
	SDC_FILE=$(HANDOFF)/xtc_top/xtc_top.views.sdc $(call handoff_libraries,xtc_top)

$(HANDOFF)/xtc_top/xtc_top.views.sdc: $(TOP_SDC) $(HANDOFF)/xtc_top/sources.hash
	grep -v '^ *set_driving_cell' $< > $@

$(HANDOFF)/xtc_top/xtc_top.lef: $(HANDOFF)/xtc_top/xtc_top.views.sdc flow/abstract.tcl
	mkdir -p $(TOP_HANDOFF_VIEWS)/logs
	VIEW_CORNER=slow VIEW_OUTPUTS=lef $(top_view_session) \
		$(call PNR,flow/abstract.tcl,$(TOP_HANDOFF_VIEWS)/logs/abstract.log) > /dev/null 2>&1 \
		|| (tail -30 $(TOP_HANDOFF_VIEWS)/logs/abstract.log; exit 1)
	cp $(TOP_HANDOFF_VIEWS)/xtc_top.lef $@

$(HANDOFF)/xtc_top/xtc_top_%.lib: $(HANDOFF)/xtc_top/xtc_top.views.sdc flow/abstract.tcl
	mkdir -p $(TOP_HANDOFF_VIEWS)/logs
	VIEW_CORNER=$* VIEW_OUTPUTS=liberty $(top_view_session) \
		$(call PNR,flow/abstract.tcl,$(TOP_HANDOFF_VIEWS)/logs/liberty_$*.log) > /dev/null 2>&1 \
		|| (tail -30 $(TOP_HANDOFF_VIEWS)/logs/liberty_$*.log; exit 1)
	cp $(TOP_HANDOFF_VIEWS)/xtc_top_$*.lib $@

# Pin order of the routed top along each edge
$(HANDOFF)/xtc_top/xtc_top.pins.csv: $(HANDOFF)/xtc_top/sources.hash scripts/pin_order.tcl
	mkdir -p $(@D)/logs
	PIN_ORDER_ODB=$(RELEASED_TOP)/final.odb PIN_ORDER_CSV=$@ $(call PNR,scripts/pin_order.tcl,$(@D)/logs/pin_order.log) \
		> /dev/null 2>&1 || (tail -20 $(@D)/logs/pin_order.log; exit 1)
	grep '^pin_order:' $(@D)/logs/pin_order.log

# The committed pin order, written again from the routed top
pin-order-doc: $(HANDOFF)/xtc_top/xtc_top.pins.csv
	cp $< $(PIN_ORDER_DOC)

# Checks of the hand-off: pins of every view against the netlist, each
# corner's timing model against the routed layout at the ports, and the
# committed pin order against the routed top
HANDOFF_CHECKS := $(HANDOFF)/checks

HANDOFF_CHECK_TARGETS := $(foreach level,$(HANDOFF_LEVELS),check-pins-$(level) \
	$(foreach corner,$(HANDOFF_CORNERS),check-timing-$(level)-$(corner))) check-pin-order

.PHONY: $(HANDOFF_CHECK_TARGETS)

check-handoff: $(HANDOFF_CHECK_TARGETS)

define check_pins
check-pins-$(1):
	@mkdir -p $(HANDOFF_CHECKS)
	python3 scripts/check_views.py pins --name $(1) --netlist $(HANDOFF)/$(1)/$(1).v --pg-netlist $(HANDOFF)/$(1)/$(1)_pg.v \
		--lef $(HANDOFF)/$(1)/$(1).lef --lib $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib)
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call check_pins,$(level))))

# Both sides read the SDC that the views were written from: the partition's
# from make views-part, the top's from the hand-off
check_views_sdc = $(if $(filter xtc_part,$(1)),$(RELEASED_VIEWS)/xtc_part.views.sdc,$(HANDOFF)/xtc_top/xtc_top.views.sdc)

define check_timing
check-timing-$(1)-$(2):
	@mkdir -p $(HANDOFF_CHECKS)/logs
	@for source in layout model; do \
		CHECK_SOURCE=$$$$source CHECK_CORNER=$(2) CHECK_WORK=$(HANDOFF_CHECKS) CHECK_ODB=$(HANDOFF)/$(1)/$(1).odb \
		CHECK_SPEF=$(HANDOFF)/$(1)/$(1)_$(2).spef CHECK_MODEL=$(HANDOFF)/$(1)/$(1)_$(2).lib \
		CHECK_REPORT=$(HANDOFF_CHECKS)/$(1)_$(2).$$$$source.txt SDC_FILE=$(call check_views_sdc,$(1)) \
		$(call handoff_session,$(1)) $$(call PNR,scripts/check_pin_timing.tcl,$(HANDOFF_CHECKS)/logs/$(1)_$(2).$$$$source.log) \
			> /dev/null 2>&1 || { tail -20 $(HANDOFF_CHECKS)/logs/$(1)_$(2).$$$$source.log; exit 1; }; \
	done
	@grep -h '^check_pin_timing:' $(HANDOFF_CHECKS)/logs/$(1)_$(2).layout.log
	python3 scripts/check_views.py timing --label "$(1) $(2)" --tolerance $(HANDOFF_TIMING_TOLERANCE) \
		--layout $(HANDOFF_CHECKS)/$(1)_$(2).layout.txt --model $(HANDOFF_CHECKS)/$(1)_$(2).model.txt
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call check_timing,$(level),$(corner)))))

check-pin-order:
	@mkdir -p $(HANDOFF_CHECKS)
	test -s $(HANDOFF)/xtc_top/xtc_top.pins.csv
	@diff -u $(PIN_ORDER_DOC) $(HANDOFF)/xtc_top/xtc_top.pins.csv > $(HANDOFF_CHECKS)/pin_order.diff \
		&& echo "check-pin-order: PASS, $(PIN_ORDER_DOC) equals the routed top's pin order" \
		|| { head -20 $(HANDOFF_CHECKS)/pin_order.diff; \
			echo "check-pin-order: FAIL, $(PIN_ORDER_DOC) differs from the routed top; make pin-order-doc writes it again"; exit 1; }
