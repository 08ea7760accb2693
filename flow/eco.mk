# Metal-only changes of a release, one folder under eco/ each:
#   make eco-part ECO=NAME, make eco-top ECO=NAME
# Each starts from the level's routed database as it stands, which is never
# built from here, and writes its variant under build/eco/NAME/.

ECO ?=
ECO_CHANGE := eco/$(ECO)
ECO_BUILD := $(BUILD)/eco/$(ECO)
ECO_PART := $(ECO_BUILD)/xtc_part
ECO_TOP := $(ECO_BUILD)/xtc_top

# A change names the one it follows in eco/NAME/follows. Its sources take
# every earlier patch in order before its own, and each level starts from the
# last earlier change of that level, or from the release's routed database.
eco_follows = $(if $(wildcard eco/$(1)/follows),$(strip $(shell cat eco/$(1)/follows)))
eco_chain = $(if $(1),$(call eco_chain,$(call eco_follows,$(1))) $(1))
eco_last_with = $(lastword $(foreach change,$(2),$(if $(wildcard eco/$(change)/$(1).tcl),$(change))))

ECO_CHAIN := $(strip $(call eco_chain,$(ECO)))
ECO_EARLIER := $(filter-out $(ECO),$(ECO_CHAIN))
ECO_PART_BEFORE := $(call eco_last_with,part,$(ECO_EARLIER))
ECO_TOP_BEFORE := $(call eco_last_with,top,$(ECO_EARLIER))

# Another routed database can stand in for the release's, such as one with
# spare cells before it is released
ECO_PART_START ?= $(if $(ECO_PART_BEFORE),$(BUILD)/eco/$(ECO_PART_BEFORE)/xtc_part/final.odb,$(PART)/final.odb)
ECO_TOP_START ?= $(if $(ECO_TOP_BEFORE),$(BUILD)/eco/$(ECO_TOP_BEFORE)/xtc_top/final.odb,$(TOP)/final.odb)

# The partition that the change's top holds: its own, an earlier change's,
# or the release's
ECO_PART_CHANGE := $(call eco_last_with,part,$(ECO_CHAIN))
ECO_PART_DIR := $(if $(ECO_PART_CHANGE),$(BUILD)/eco/$(ECO_PART_CHANGE)/xtc_part,$(PART))
ECO_VIEWS := $(ECO_PART_DIR)/views
ECO_VIEW_FILES := $(ECO_VIEWS)/xtc_part.lef $(foreach corner,$(PART_VIEW_CORNERS),$(ECO_VIEWS)/xtc_part_$(corner).lib)
ECO_PART_GDS := $(ECO_PART_DIR)/final.gds

ECO_RTL_PATCHES := $(wildcard $(foreach change,$(ECO_CHAIN),eco/$(change)/rtl.patch))
ECO_TB_PATCHES := $(wildcard $(foreach change,$(ECO_CHAIN),eco/$(change)/tb.patch))

.PHONY: eco-part eco-top eco-sources check-eco-refusal

# The changes followed are built first, each by its own make, so that its
# settings stay its own
eco-part:
	@test -n "$(ECO)" || { echo "eco: ECO=NAME is missing"; exit 1; }
	$(if $(ECO_PART_BEFORE),$(MAKE) --no-print-directory eco-part ECO=$(ECO_PART_BEFORE))
	$(MAKE) --no-print-directory eco-part-layout ECO=$(ECO)

eco-top:
	@test -n "$(ECO)" || { echo "eco: ECO=NAME is missing"; exit 1; }
	$(if $(ECO_TOP_BEFORE),$(MAKE) --no-print-directory eco-top ECO=$(ECO_TOP_BEFORE))
	$(if $(ECO_PART_CHANGE),$(MAKE) --no-print-directory eco-part ECO=$(ECO_PART_CHANGE))
	$(MAKE) --no-print-directory eco-top-layout ECO=$(ECO)

.PHONY: eco-part-layout eco-top-layout

eco-part-layout: $(ECO_PART)/final.gds $(ECO_PART)/views/xtc_part.v $(ECO_VIEW_FILES) $(ECO_PART)/eco_synth.v \
	$(if $(ECO_RTL_PATCHES),$(ECO_PART)/1_synth.v) $(if $(ECO_TB_PATCHES),$(ECO_BUILD)/tb.copied)

eco-top-layout: $(ECO_TOP)/final.gds $(if $(ECO_RTL_PATCHES),$(ECO_TOP)/1_synth.v) $(if $(ECO_TB_PATCHES),$(ECO_BUILD)/tb.copied)

eco-sources: $(ECO_BUILD)/rtl.copied $(ECO_BUILD)/tb.copied

# Patched copies of rtl/ and tb/. A patch is a unified diff from the
# project's root (a/rtl/..., b/rtl/...) and may touch only its own folder.
# The patches of the changes followed go first, in order.
define eco_copy
$(ECO_BUILD)/$(1).hash: FORCE
	@test -n "$(ECO)" || { echo "eco: ECO=NAME is missing"; exit 1; }
	@test -d $(ECO_CHANGE) || { echo "eco: no folder $(ECO_CHANGE)"; exit 1; }
	@$(foreach change,$(ECO_CHAIN),test -d eco/$(change) || { echo "eco: $(ECO) follows $(change), which has no folder"; exit 1; };)
	@mkdir -p $$(@D)
	@scripts/stamp.sh $$@ $$(shell find $(1) -type f | sort) $(2) -- $(2)

$(ECO_BUILD)/$(1).copied: $(ECO_BUILD)/$(1).hash
	rm -rf $(ECO_BUILD)/$(1) $$@
	cp -r $(1) $(ECO_BUILD)/$(1)
	$(foreach patch,$(2),! grep -E '^(---|\+\+\+) ' $(patch) | grep -vE '^(---|\+\+\+) ([ab]/$(1)/|/dev/null)'
	patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_BUILD) < $(patch)
	)touch $$@
endef

$(eval $(call eco_copy,rtl,$(ECO_RTL_PATCHES)))
$(eval $(call eco_copy,tb,$(ECO_TB_PATCHES)))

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
$(ECO_TOP)/%: export ADDITIONAL_LEFS := $(MACRO_LEF) $(ECO_VIEWS)/xtc_part.lef
$(ECO_TOP)/%: export SLOW_LIB_FILES := $(LIB_SLOW) $(ECO_VIEWS)/xtc_part_slow.lib
$(ECO_TOP)/%: export TYP_LIB_FILES := $(LIB_TYP) $(ECO_VIEWS)/xtc_part_typ.lib
$(ECO_TOP)/%: export FAST_LIB_FILES := $(LIB_FAST) $(ECO_VIEWS)/xtc_part_fast.lib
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
		$(if $(filter $(ECO_TOP),$(1)),flow/top_config.mk $(ECO_VIEW_FILES)) -- $$(FLOW_SETTINGS) \
		$(if $(filter $(ECO_TOP),$(1)),$(foreach variable,$(TOP_VARIABLES),$(variable)=$(subst $(space),:,$($(variable)))))

$(1)/final.odb: $(1)/eco.hash
	$(if $(filter $(ECO_TOP),$(1)),@cmp -s $(VIEWS)/xtc_part.lef $(ECO_VIEWS)/xtc_part.lef || { echo "eco: the abstract \
		$(ECO_VIEWS)/xtc_part.lef differs from the one that the top's database holds"; exit 1; })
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

# The change's synthesized netlist for sign-off's equivalence check: the
# release's synthesized partition, or the one of the change before, with the
# change's script run on it in netlist mode. A fresh synthesis of the patched
# RTL maps the multipliers differently, and sign-off's proof left product bits
# undecided against it; the project's own equivalence step still proves the
# layout against that fresh synthesis.
ECO_SYNTH_START := $(if $(ECO_PART_BEFORE),$(BUILD)/eco/$(ECO_PART_BEFORE)/xtc_part/eco_synth.v,$(PART)/1_synth.v)

$(ECO_PART)/eco_synth.hash: FORCE
	@test -n "$(ECO)" || { echo "eco: ECO=NAME is missing"; exit 1; }
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ $(ECO_SYNTH_START) $(ECO_CHANGE)/part.tcl flow/eco.tcl flow/load.tcl flow/config.mk $(PART_SDC) \
		-- $(FLOW_SETTINGS)

$(ECO_PART)/eco_synth.v: $(ECO_PART)/eco_synth.hash
	mkdir -p $(@D)/logs $(@D)/reports
	ECO_NETLIST=$@ ECO_START=$(ECO_SYNTH_START) RESULTS_DIR=$(@D) REPORTS_DIR=$(@D)/reports \
		$(call PNR,flow/eco.tcl,$(@D)/logs/eco_synth.log) > /dev/null 2>&1 || (tail -20 $(@D)/logs/eco_synth.log; exit 1)
	grep -h '^eco:' $(@D)/logs/eco_synth.log
	test -s $@

# The partition's views, from the change's own database
$(if $(ECO),$(eval $(call part_views,$(ECO_PART)/views,$(ECO_PART)/final.odb,$(ECO_PART)/final.odb)))

# Streams, as the release writes them. The top merges the partition that it
# holds, with that partition's abstract.
ECO_TOP_GDS_LEFS := $(filter-out $(VIEWS)/xtc_part.lef,$(TOP_GDS_LEFS)) $(ECO_VIEWS)/xtc_part.lef

$(ECO_PART)/final.gds: $(ECO_PART)/final.odb flow/gds.py $(LIB)/manifest.txt
	QT_QPA_PLATFORM=offscreen klayout -zz -rd design=$(ECO_PART)/final.def -rd stream=$@ \
		-rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd cells="$(LIB)/sg13g2_stdcell.gds $(MACRO_GDS)" \
		-rd tech=$(KLAYOUT_TECH) -r flow/gds.py > $(ECO_PART)/logs/gds.log 2>&1 || (tail -20 $(ECO_PART)/logs/gds.log; exit 1)

$(ECO_TOP)/gds.hash: FORCE
	@test -f $(ECO_PART_GDS) || { echo "eco: no $(ECO_PART_GDS)"; exit 1; }
	@scripts/stamp.sh $@ $(ECO_PART_GDS) $(ECO_VIEWS)/xtc_part.lef $(TOP_GDS_LIBRARIES)

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.odb $(ECO_TOP)/gds.hash scripts/top_gds.py
	klayout -zz -r scripts/top_gds.py -rd layout_def=$(ECO_TOP)/final.def -rd lef_files="$(ECO_TOP_GDS_LEFS)" \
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

# The project's own checks on a change's layouts: scan shift and equivalence
# at each level, the partition's netlist against the patched RTL's synthesis
.PHONY: scan-sim-eco-part scan-sim-eco-top equivalence-eco-part equivalence-eco-top

scan-sim-eco-part:
	@test -f $(ECO_PART)/final.v || { echo "scan-sim-eco-part: $(ECO) has no partition layout"; exit 1; }
	$(MAKE) --no-print-directory scan-sim-part SCAN_PART_DIR=$(ECO_PART)

scan-sim-eco-top:
	@test -f $(ECO_TOP)/final.v || { echo "scan-sim-eco-top: $(ECO) has no top layout"; exit 1; }
	$(MAKE) --no-print-directory scan-sim-top SCAN_TOP_DIR=$(ECO_TOP)

equivalence-eco-part:
	$(call EQUIVALENCE_LEVEL,$(ECO_PART)/equivalence,xtc_part,$(ECO_PART)/final.v,$(ECO_PART)/1_synth.v,$(ECO_PART)/xtc_part.f,\
		$(ECO_PART)/reports/synth/stages,$(LIB_SLOW),clk,$(SCAN_ENABLE),$(SCAN_OUT))

equivalence-eco-top:
	$(call EQUIVALENCE_LEVEL,$(ECO_TOP)/equivalence,xtc_top,$(ECO_TOP)/final.v,$(ECO_TOP)/1_synth.v,$(ECO_TOP)/xtc_top.f,\
		$(ECO_TOP)/reports/synth/stages,$(LIB_SLOW) $(ECO_VIEWS)/xtc_part_slow.lib,clk axi_clk,$(SCAN_ENABLE) test_mode,$(SCAN_OUT))

# The change's bench on the routed netlists of both levels: the top of the
# change and the partition that it holds, from the same starts as the
# release's netlist runs, with the runs that check the registers and the
# error counters besides. The patched bench's folder comes first on the
# include path, since the simulator searches that path ahead of the
# including file's own folder.
ECO_NETLIST_BENCH := $(ECO_BUILD)/tb_netlist
ECO_NETLIST_RUNS = $(NETLIST_RUNS) registers errors

.PHONY: bench-netlist-eco bench-netlist-eco-run

$(ECO_NETLIST_BENCH)/inputs.hash: FORCE
	@test -n "$(ECO)" || { echo "eco: ECO=NAME is missing"; exit 1; }
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ $(ECO_TOP)/final.v $(ECO_PART_DIR)/final.v $(NETLIST_LIBERTY) $(ECO_BUILD)/tb.hash $(ECO_BUILD)/rtl.hash

$(ECO_NETLIST_BENCH)/Vxtc_tb: $(ECO_NETLIST_BENCH)/inputs.hash $(ECO_BUILD)/tb.copied $(ECO_BUILD)/rtl.copied tb/netlist.vlt $(TB_MODELS)
	yosys -q -p "read_liberty -ignore_miss_func $(NETLIST_LIBERTY); write_verilog -noattr $(@D)/cells.v" \
		> $(@D)/cells.log 2>&1 || (cat $(@D)/cells.log; exit 1)
	$(call SIM_BUILD_RANDOM,$(@D),xtc_tb,-Wno-PINMISSING -I$(ECO_BUILD)/tb tb/netlist.vlt $(@D)/cells.v $(TB_MODELS) \
		$(ECO_PART_DIR)/final.v $(ECO_TOP)/final.v $(ECO_BUILD)/rtl/xtc_pkg.sv \
		$(ECO_BUILD)/tb/xtc_model_pkg.sv $(ECO_BUILD)/tb/xtc_tb.sv) > $(@D)/build.log 2>&1 \
		|| (grep -A3 "%Error" $(@D)/build.log | head -40; exit 1)

bench-netlist-eco: $(ECO_NETLIST_BENCH)/Vxtc_tb
	@echo "bench-netlist-eco: $(ECO), top $(ECO_TOP)/final.v, partition $(ECO_PART_DIR)/final.v"
	@status=0; \
	for start in $(NETLIST_STARTS); do \
		echo "start $$start"; \
		mkdir -p $(ECO_NETLIST_BENCH)/$$start; \
		$(MAKE) --no-print-directory bench-netlist-eco-run ECO=$(ECO) START=$$start || status=1; \
	done; \
	exit $$status

bench-netlist-eco-run:
	$(call run_bench,$(ECO_NETLIST_BENCH),$(ECO_NETLIST_RUNS),$(call SIM_START,$(START)),$(ECO_NETLIST_BENCH)/$(START))
