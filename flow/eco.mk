# Metal-only changes of a release, one folder under eco/ each:
#   make eco-part ECO=NAME, make eco-top ECO=NAME
# Each starts from the level's routed database as it stands, which is never
# built from here, and writes its variant under build/eco/NAME/.

ECO ?=
ECO_CHANGE := eco/$(ECO)
ECO_BUILD := $(BUILD)/eco/$(ECO)
ECO_PART := $(ECO_BUILD)/xtc_part
ECO_TOP := $(ECO_BUILD)/xtc_top
# Another routed database can stand in for the release's, such as one with
# spare cells before it is released
ECO_PART_START ?= $(PART)/final.odb
ECO_TOP_START ?= $(TOP)/final.odb
ECO_RTL_PATCH := $(wildcard $(ECO_CHANGE)/rtl.patch)
ECO_TB_PATCH := $(wildcard $(ECO_CHANGE)/tb.patch)

.PHONY: eco-part eco-top eco-sources check-eco-refusal

eco-part: $(ECO_PART)/final.gds $(if $(ECO_RTL_PATCH),$(ECO_PART)/1_synth.v) $(if $(ECO_TB_PATCH),$(ECO_BUILD)/tb.copied)

eco-top: $(ECO_TOP)/final.gds $(if $(ECO_RTL_PATCH),$(ECO_TOP)/1_synth.v) $(if $(ECO_TB_PATCH),$(ECO_BUILD)/tb.copied)

eco-sources: $(ECO_BUILD)/rtl.copied $(ECO_BUILD)/tb.copied

# Patched copies of rtl/ and tb/. A patch is a unified diff from the
# project's root (a/rtl/..., b/rtl/...) and may touch only its own folder.
define eco_copy
$(ECO_BUILD)/$(1).hash: FORCE
	@test -n "$(ECO)" || { echo "eco: ECO=NAME is missing"; exit 1; }
	@test -d $(ECO_CHANGE) || { echo "eco: no folder $(ECO_CHANGE)"; exit 1; }
	@mkdir -p $$(@D)
	@scripts/stamp.sh $$@ $$(shell find $(1) -type f | sort) $(2)

$(ECO_BUILD)/$(1).copied: $(ECO_BUILD)/$(1).hash
	rm -rf $(ECO_BUILD)/$(1) $$@
	cp -r $(1) $(ECO_BUILD)/$(1)
	$(if $(2),! grep -E '^(---|\+\+\+) ' $(2) | grep -vE '^(---|\+\+\+) ([ab]/$(1)/|/dev/null)')
	$(if $(2),patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_BUILD) < $(2))
	touch $$@
endef

$(eval $(call eco_copy,rtl,$(ECO_RTL_PATCH)))
$(eval $(call eco_copy,tb,$(ECO_TB_PATCH)))

# Resynthesis of the patched RTL, as the release's synthesis of each level
# but on the copy's file list
eco_filelist = sed 's|^rtl/|$(ECO_BUILD)/rtl/|' $(ECO_BUILD)/rtl/$(1).f

$(ECO_TOP)/xtc_top.f: $(ECO_BUILD)/rtl.copied
	mkdir -p $(@D)
	{ $(call eco_filelist,xtc_top); printf '%s\n' $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(TOP_BLACKBOX_SOURCES)); } > $@

$(ECO_PART)/xtc_part.f: $(ECO_BUILD)/rtl.copied
	mkdir -p $(@D)
	$(call eco_filelist,xtc_part) > $@

# level folder, level, SDC, black boxes
define eco_synthesis
$(1)/1_synth.hash: $(1)/$(2).f FORCE
	@scripts/stamp.sh $$@ $(ECO_BUILD)/rtl.hash $(1)/$(2).f $(3) tools/synth.tcl tools/tools.mk flow/config.mk \
		$(LIB)/manifest.txt -- $(SYNTH_LIBERTY) $(SYNTH_LEF) $(DONT_USE) $(CLOCK_GATE_CELL) $(4)

$(1)/1_synth.v: $(1)/1_synth.hash
	mkdir -p $(1)/logs $(1)/reports/synth
	$$(call SYNTHESIZE,$(2),$(1)/$(2).f,$(3),$$@,$(1)/reports/synth,$(4)) \
		> $(1)/logs/1_synth.log 2>&1 || (tail -20 $(1)/logs/1_synth.log; exit 1)
endef

$(eval $(call eco_synthesis,$(ECO_PART),xtc_part,$(PART_SDC),))
$(eval $(call eco_synthesis,$(ECO_TOP),xtc_top,$(TOP_SDC),$(TOP_BLACKBOXES)))

# The change on the routed layout. Each level keeps its own settings, as its
# release stages do.
$(foreach variable,$(FLOW_VARIABLES),$(eval $(ECO_PART)/%: export $(variable) := $($(variable))))

$(ECO_PART)/%: export DESIGN_NAME := xtc_part
$(ECO_PART)/%: export SDC_FILE := $(PART_SDC)
$(ECO_PART)/%: export ECO_LEVEL := part
$(ECO_PART)/%: export ECO_START := $(ECO_PART_START)
$(ECO_PART)/%: export ECO_SCRIPT := $(ECO_CHANGE)/part.tcl

$(ECO_TOP)/%: export DESIGN_NAME := xtc_top
$(ECO_TOP)/%: export SDC_FILE := $(TOP_SDC)
$(ECO_TOP)/%: export ADDITIONAL_LEFS := $(MACRO_LEF) $(VIEWS)/xtc_part.lef
$(ECO_TOP)/%: export SLOW_LIB_FILES := $(LIB_SLOW) $(VIEWS)/xtc_part_slow.lib
$(ECO_TOP)/%: export TYP_LIB_FILES := $(LIB_TYP) $(VIEWS)/xtc_part_typ.lib
$(ECO_TOP)/%: export FAST_LIB_FILES := $(LIB_FAST) $(VIEWS)/xtc_part_fast.lib
$(ECO_TOP)/%: export MAX_ROUTING_LAYER := $(TOP_MAX_ROUTING_LAYER)
$(ECO_TOP)/%: export ROUTING_LAYER_ADJUSTMENTS := $(TOP_ROUTING_LAYER_ADJUSTMENTS)
$(ECO_TOP)/%: export ECO_LEVEL := top
$(ECO_TOP)/%: export ECO_START := $(ECO_TOP_START)
$(ECO_TOP)/%: export ECO_SCRIPT := $(ECO_CHANGE)/top.tcl

# level folder, start database, layout scripts that the change sources
define eco_layout
$(1)/eco.hash: FORCE
	@test -n "$(ECO)" || { echo "eco: ECO=NAME is missing"; exit 1; }
	@mkdir -p $(1)
	@scripts/stamp.sh $$@ $(2) $$(ECO_SCRIPT) flow/eco.tcl $(3) flow/config.mk $$(SDC_FILE) \
		$(if $(filter $(ECO_TOP),$(1)),flow/top_config.mk $(TOP_VIEW_FILES)) -- $$(FLOW_SETTINGS) \
		$(if $(filter $(ECO_TOP),$(1)),$(foreach variable,$(TOP_VARIABLES),$(variable)=$(subst $(space),:,$($(variable)))))

$(1)/final.odb: $(1)/eco.hash
	rm -f $(1)/final.odb $(1)/final.def $(1)/final.v $(1)/final*.spef $(1)/final.gds
	mkdir -p $(1)/logs $(1)/reports
	RESULTS_DIR=$(1) REPORTS_DIR=$(1)/reports $$(call PNR,flow/eco.tcl,$(1)/logs/eco.log) > /dev/null 2>&1; \
		status=$$$$?; grep -h '^eco:' $(1)/logs/eco.log; \
		test $$$$status -eq 0 || { grep -h -m 5 '^\[ERROR\|^Error' $(1)/logs/eco.log; exit 1; }
	test -f $$@

$(1)/final.def $(1)/final.v $(1)/final.spef $(1)/final_slow.spef $(1)/final_fast.spef: $(1)/final.odb
endef

$(eval $(call eco_layout,$(ECO_PART),$(ECO_PART_START),flow/load.tcl))
$(eval $(call eco_layout,$(ECO_TOP),$(ECO_TOP_START),flow/load.tcl flow/top_common.tcl))

# Streams, as the release writes them. The top merges the partition of the
# same change where there is one, and the release's otherwise.
ECO_PART_GDS := $(if $(wildcard $(ECO_CHANGE)/part.tcl),$(ECO_PART)/final.gds,$(PART)/final.gds)

$(ECO_PART)/final.gds: $(ECO_PART)/final.odb flow/gds.py $(LIB)/manifest.txt
	QT_QPA_PLATFORM=offscreen klayout -zz -rd design=$(ECO_PART)/final.def -rd stream=$@ \
		-rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd cells="$(LIB)/sg13g2_stdcell.gds $(MACRO_GDS)" \
		-rd tech=$(KLAYOUT_TECH) -r flow/gds.py > $(ECO_PART)/logs/gds.log 2>&1 || (tail -20 $(ECO_PART)/logs/gds.log; exit 1)

$(ECO_TOP)/gds.hash: FORCE $(if $(filter $(ECO_PART)/%,$(ECO_PART_GDS)),$(ECO_PART_GDS))
	@test -f $(ECO_PART_GDS) || { echo "eco: no $(ECO_PART_GDS)"; exit 1; }
	@scripts/stamp.sh $@ $(ECO_PART_GDS) $(VIEWS)/xtc_part.lef $(TOP_GDS_LIBRARIES)

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.odb $(ECO_TOP)/gds.hash scripts/top_gds.py
	klayout -zz -r scripts/top_gds.py -rd layout_def=$(ECO_TOP)/final.def -rd lef_files="$(TOP_GDS_LEFS)" \
		-rd layer_map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map -rd library_gds="$(TOP_GDS_LIBRARIES)" \
		-rd block_gds="xtc_part=$(ECO_PART_GDS)" -rd out_gds=$(ECO_TOP)/final.new.gds > $(ECO_TOP)/logs/gds.log 2>&1 \
		|| (tail -20 $(ECO_TOP)/logs/gds.log; exit 1)
	grep '^top_gds:' $(ECO_TOP)/logs/gds.log
	! grep -m 5 -E 'Invalid via name|Macro not found|not found in LEF' $(ECO_TOP)/logs/gds.log
	mv $(ECO_TOP)/final.new.gds $@

# Changes that must be refused, each as level:name. Every one must fail at
# its layout step with a refusal, and any other end fails the check.
ECO_REFUSALS ?= part:refused-part top:refused-top

check-eco-refusal:
	@mkdir -p $(BUILD)/eco; status=0; \
	for refusal in $(ECO_REFUSALS); do \
		level=$${refusal%%:*}; name=$${refusal#*:}; \
		log=$(BUILD)/eco/$$name/xtc_$$level/logs/eco.log; \
		rm -f $$log; \
		if $(MAKE) --no-print-directory eco-$$level ECO=$$name > $(BUILD)/eco/$$name.log 2>&1; then \
			echo "check-eco-refusal: FAIL, $$name was accepted"; status=1; \
		elif grep -h '^eco: refused:' $$log 2>/dev/null; then \
			echo "check-eco-refusal: PASS, $$name was refused"; \
		else \
			echo "check-eco-refusal: FAIL, $$name failed without a refusal, see $(BUILD)/eco/$$name.log"; \
			tail -5 $(BUILD)/eco/$$name.log; status=1; \
		fi; \
	done; \
	exit $$status
