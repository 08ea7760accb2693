# Top level: partition views, synthesis and layout through detailed placement

TOP := $(BUILD)/xtc_top
VIEWS := $(PART)/views

include flow/top_config.mk


.PHONY: picture-top-routed
.PHONY: views-part synth-top floorplan-top place-top cts-top grt-top route-top final-top gds-top check-layout-top flat-timing scan-sim-top picture-top tm2-spacing-top gds-rules-top ir-top

# Partition views, one session a corner. The clock port's driving cell would
# count into every arc of a timing model, so the views read the partition's
# SDC without its set_driving_cell lines.
PART_VIEW_LIBS := $(foreach corner,$(PART_VIEW_CORNERS),$(VIEWS)/xtc_part_$(corner).lib)

views-part: $(VIEWS)/xtc_part.lef $(VIEWS)/xtc_part.v $(PART_VIEW_LIBS)

# views folder, routed or placed database, what must be made first. A metal
# revision's partition gets its views the same way, from its own database.
define part_views
$(1)/views.hash: FORCE $(3)
	@mkdir -p $$(@D)
	@scripts/stamp.sh $$@ $(2) flow/abstract.tcl flow/load.tcl $$(PART_SDC) flow/config.mk \
		-- $$(FLOW_SETTINGS) $$(PART_VIEW_CORNERS) $$(EXTRACTION_RULES)

$(1)/xtc_part.views.sdc: $(PART_SDC) $(1)/views.hash
	grep -v '^ *set_driving_cell' $$< > $$@

$(1)/%: export DESIGN_NAME := xtc_part
$(1)/%: export RESULTS_DIR := $(1)
$(1)/%: export VIEW_SOURCE := $(2)
$(1)/%: export SDC_FILE := $(1)/xtc_part.views.sdc

$(1)/xtc_part.lef $(1)/xtc_part.v &: $(1)/views.hash $(1)/xtc_part.views.sdc
	mkdir -p $(1)/logs
	VIEW_CORNER=slow VIEW_OUTPUTS="lef netlist" $$(call PNR,flow/abstract.tcl,$(1)/logs/abstract.log) \
		> /dev/null 2>&1 || (tail -30 $(1)/logs/abstract.log; exit 1)
	test -f $(1)/xtc_part.lef && test -f $(1)/xtc_part.v

$(1)/xtc_part_%.lib: $(1)/views.hash $(1)/xtc_part.views.sdc
	mkdir -p $(1)/logs
	VIEW_CORNER=$$* VIEW_OUTPUTS=liberty $$(call PNR,flow/abstract.tcl,$(1)/logs/liberty_$$*.log) \
		> /dev/null 2>&1 || (tail -30 $(1)/logs/liberty_$$*.log; exit 1)
	test -f $$@
endef

$(eval $(call part_views,$(VIEWS),$$(PART_VIEW_SOURCE)))

# Top synthesis with the partition as a black box, whose ports come from its
# own source. Until the top's file list is written, the top's sources, the
# package and the wrappers stand in for it.
ifeq ($(wildcard $(TOP_FILELIST)),)
TOP_LISTED = rtl/xtc_pkg.sv rtl/xtc_clock_gate.sv rtl/xtc_reset_sync.sv rtl/xtc_sync_bit.sv \
	$(filter-out rtl/xtc_top.sv,$(wildcard rtl/xtc_top_*.sv)) rtl/xtc_top.sv
else
TOP_LISTED = $(shell grep -v '^[#+-]' $(TOP_FILELIST))
endif
TOP_FILELIST_USED := $(TOP)/xtc_top.f

synth-top: $(TOP)/1_synth.v

$(TOP)/xtc_top.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(TOP_LISTED) $(TOP_BLACKBOX_SOURCES) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(TOP)/1_synth.hash: $(TOP)/xtc_top.f FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ $(TOP_FILELIST_USED) $(TOP_LISTED) $(TOP_BLACKBOX_SOURCES) $(TOP_SDC) tools/synth.tcl \
		tools/tools.mk flow/config.mk $(LIB)/manifest.txt -- $(SYNTH_LIBERTY) $(SYNTH_LEF) $(DONT_USE) \
		$(CLOCK_GATE_CELL) $(TOP_BLACKBOXES)

$(TOP)/1_synth.v: $(TOP)/1_synth.hash
	mkdir -p $(TOP)/logs $(TOP)/reports/synth
	$(call SYNTHESIZE,xtc_top,$(TOP_FILELIST_USED),$(TOP_SDC),$@,$(TOP)/reports/synth,$(TOP_BLACKBOXES)) \
		> $(TOP)/logs/1_synth.log 2>&1 || (tail -20 $(TOP)/logs/1_synth.log; exit 1)

# Top layout. The partition's LEF and timing views join the libraries of
# every stage, and the routing stack reaches TopMetal2.
TOP_VIEW_FILES := $(VIEWS)/xtc_part.lef $(PART_VIEW_LIBS)
TOP_LAYOUT_SETTINGS := flow/load.tcl flow/config.mk flow/top_config.mk flow/tracks.tcl flow/top_tracks.tcl \
	$(TOP_SDC) $(TOP_VIEW_FILES)

$(TOP)/%: export DESIGN_NAME := xtc_top
$(TOP)/%: export RESULTS_DIR := $(TOP)
$(TOP)/%: export REPORTS_DIR := $(TOP)/reports
$(TOP)/%: export NETLIST := $(TOP)/1_synth.v
$(TOP)/%: export SDC_FILE := $(TOP_SDC)
$(TOP)/%: export ADDITIONAL_LEFS := $(MACRO_LEF) $(VIEWS)/xtc_part.lef
$(TOP)/%: export SLOW_LIB_FILES := $(LIB_SLOW) $(VIEWS)/xtc_part_slow.lib
$(TOP)/%: export TYP_LIB_FILES := $(LIB_TYP) $(VIEWS)/xtc_part_typ.lib
$(TOP)/%: export FAST_LIB_FILES := $(LIB_FAST) $(VIEWS)/xtc_part_fast.lib
$(TOP)/%: export MAX_ROUTING_LAYER := $(TOP_MAX_ROUTING_LAYER)
$(TOP)/%: export ROUTING_LAYER_ADJUSTMENTS := $(TOP_ROUTING_LAYER_ADJUSTMENTS)
$(TOP)/%: export PLACE_DENSITY := $(TOP_PLACE_DENSITY)
$(TOP)/%: export TRACKS_TCL := flow/top_tracks.tcl
$(TOP)/%: override export REPAIR_SPEND_SLACK := $(TOP_REPAIR_SPEND_SLACK)
$(TOP)/%: export PORT_HOLD_DESIGN := xtc_top
$(TOP)/%: export PORT_HOLD_ALLOWANCE := $(TOP_PORT_HOLD_ALLOWANCE)
$(TOP)/%: export PORT_HOLD_PORTS := $(TOP_PORT_HOLD_PORTS)

# The partition's density cap between stacked macros would find the spine
# between two partitions, so it stays off at the top
$(TOP)/%: export CHANNEL_DENSITY := 1.0

# stage name, script, previous stage, scripts that it sources
define top_stage
$(TOP)/$(1).hash: $(TOP)/$(3).hash $(TOP_VIEW_FILES) FORCE
	@scripts/stamp.sh $$@ $(TOP)/$(3).hash flow/$(2).tcl $(4) $(TOP_LAYOUT_SETTINGS) -- $(FLOW_SETTINGS) \
		$(foreach variable,$(TOP_VARIABLES),$(variable)=$(subst $(space),:,$($(variable))))

$(TOP)/$(1).odb: $(TOP)/$(1).hash | $(TOP)/$(3)$(if $(filter 1_synth,$(3)),.v,.odb)
	mkdir -p $(TOP)/logs $(TOP)/reports
	$$(call PNR,flow/$(2).tcl,$(TOP)/logs/$(1).log) > /dev/null 2>&1 \
		|| (tail -30 $(TOP)/logs/$(1).log; exit 1)
	test -f $$@
endef

$(eval $(call top_stage,2_1_floorplan,top_floorplan,1_synth))
$(eval $(call top_stage,2_3_pins,top_pins,2_1_floorplan))
$(eval $(call top_stage,2_4_pdn,top_pdn,2_3_pins))
$(eval $(call top_stage,2_5_scan_swap,top_scan_swap,2_4_pdn,flow/scan_swap.tcl))
$(eval $(call top_stage,3_1_global_place,global_place,2_5_scan_swap))
$(eval $(call top_stage,3_2_scan_stitch,top_scan_stitch,3_1_global_place,flow/scan_order.tcl))
$(eval $(call top_stage,3_3_detail_place,top_detail_place,3_2_scan_stitch,flow/detail_place.tcl))
$(eval $(call top_stage,4_1_cts,top_cts,3_3_detail_place,flow/top_common.tcl flow/clock_tree.tcl $(TOP_CTS_HOOK)))
$(eval $(call top_stage,5_1_grt,top_global_route,4_1_cts,flow/top_common.tcl))
$(eval $(call top_stage,5_2_drt,top_detail_route,5_1_grt,flow/top_common.tcl))
$(eval $(call top_stage,final,top_final,5_2_drt,flow/top_common.tcl))

$(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef: $(TOP)/final.odb

floorplan-top: $(TOP)/2_5_scan_swap.odb
place-top: $(TOP)/3_3_detail_place.odb
cts-top: $(TOP)/4_1_cts.odb
grt-top: $(TOP)/5_1_grt.odb
route-top: $(TOP)/5_2_drt.odb
final-top: $(TOP)/final.odb

# TopMetal2 spacing of the grid, measured on the layout
tm2-spacing-top: $(TOP)/reports/tm2_spacing.txt

$(TOP)/reports/tm2_spacing.txt: $(TOP)/2_4_pdn.odb flow/top_tm2_spacing.tcl
	TM2_ODB=$(TOP)/2_4_pdn.odb TM2_REPORT=$@.new $(call PNR,flow/top_tm2_spacing.tcl,$(TOP)/logs/tm2_spacing.log) \
		> /dev/null 2>&1 || (tail -20 $(TOP)/logs/tm2_spacing.log; exit 1)
	mv $@.new $@

# Minimum area of Metal3 and Metal4 and the TopMetal2 wide-line spacing on the
# merged GDS, partitions included
gds-rules-top: $(TOP)/reports/gds_rules.txt

$(TOP)/reports/gds_rules.txt: $(TOP)/final.gds scripts/top_gds_rules.py
	QT_QPA_PLATFORM=offscreen klayout -b -r scripts/top_gds_rules.py -rd gds=$(TOP)/final.gds -rd report=$@.new \
		> $(TOP)/logs/gds_rules.log 2>&1 || (tail -20 $(TOP)/logs/gds_rules.log; exit 1)
	mv $@.new $@
	cat $@

# Static drop of the top's grid
ir-top: $(TOP)/reports/ir_drop.txt

$(TOP)/reports/ir_drop.txt: $(TOP)/3_3_detail_place.odb flow/top_ir.tcl
	$(call PNR,flow/top_ir.tcl,$(TOP)/logs/ir_drop.log) > /dev/null 2>&1 || (tail -20 $(TOP)/logs/ir_drop.log; exit 1)
	grep -E 'Supply voltage|Worstcase IR drop|Percentage drop|^Total ' $(TOP)/logs/ir_drop.log > $@

# GDS of the top, with the kit's cells and the partition's own GDS. The
# partition's GDS is read as it stands and never built from here: as a
# prerequisite it would be built with the top's settings.
TOP_GDS_LEFS := $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) $(VIEWS)/xtc_part.lef
TOP_GDS_LIBRARIES := $(LIB)/sg13g2_stdcell.gds $(LIB)/$(MACRO_NAME).gds

gds-top: $(TOP)/final.gds

$(TOP)/gds.hash: FORCE
	@test -f $(PART)/final.gds || (echo "gds-top: no $(PART)/final.gds, run make final-part"; exit 1)
	@scripts/stamp.sh $@ $(PART)/final.gds $(VIEWS)/xtc_part.lef $(TOP_GDS_LIBRARIES)

$(TOP)/final.gds: $(TOP)/final.odb $(TOP)/gds.hash scripts/top_gds.py
	klayout -zz -r scripts/top_gds.py -rd layout_def=$(TOP)/final.def -rd lef_files="$(TOP_GDS_LEFS)" \
		-rd layer_map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map -rd library_gds="$(TOP_GDS_LIBRARIES)" \
		-rd block_gds="xtc_part=$(PART)/final.gds" -rd out_gds=$(TOP)/final.new.gds > $(TOP)/logs/gds.log 2>&1 \
		|| (tail -20 $(TOP)/logs/gds.log; exit 1)
	grep '^top_gds:' $(TOP)/logs/gds.log
	! grep -m 5 -E 'Invalid via name|Macro not found|not found in LEF' $(TOP)/logs/gds.log
	mv $(TOP)/final.new.gds $@

# Floorplan, scan and timing targets, on the final layout once it exists
CHECK_LAYOUT_ODB ?= $(if $(wildcard $(TOP)/final.odb),$(TOP)/final.odb,$(TOP)/3_3_detail_place.odb)

check-layout-top: $(TOP)/reports/check_layout_func.txt $(TOP)/reports/check_layout_shift.txt

$(TOP)/reports/check_layout_%.txt: FORCE
	@mkdir -p $(@D) $(TOP)/logs
	@CHECK_MODE=$* CHECK_ODB=$(CHECK_LAYOUT_ODB) CHECK_SPEF=$(TOP)/final.spef \
		$(call PNR,scripts/top_check_layout.tcl,$(TOP)/logs/check_layout_$*.log) > /dev/null 2>&1; \
		status=$$?; grep -h '^check-layout-top:' $(TOP)/logs/check_layout_$*.log | tee $@; \
		grep -h '^Error' $(TOP)/logs/check_layout_$*.log; exit $$status

# Flat timing of the whole block in each mode at the slow and fast corners,
# each level's netlist and parasitics from its sign-off run. A metal revision
# is timed from its own folders and sign-off runs at both levels. The landing
# check, which has no sign-off runs, sets FLAT_PARASITICS=flow.
FLAT_TOP_DIR ?= $(TOP)
FLAT_TOP_SIGNOFF ?= $(BUILD)/signoff/xtc_top
FLAT_PART_DIR ?= $(PART)
FLAT_PART_SIGNOFF ?= $(BUILD)/signoff/xtc_part
FLAT_PARASITICS ?= signoff
FLAT := $(FLAT_TOP_DIR)/flat
FLAT_RUNS := func_slow func_fast shift_slow shift_fast
flat_signoff_corner = $(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m40C)

flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT)/$(run).txt)
	@cat $^
	@! grep -h ' WNS *-' $^ || (echo "flat-timing: negative slack"; exit 1)

$(FLAT)/%.txt: FORCE
	@mkdir -p $(@D)
	@rm -f $@
	@FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_REPORT=$@ \
		FLAT_SIGNOFF_CORNER=$(call flat_signoff_corner,$(word 2,$(subst _, ,$*))) \
		FLAT_LIBS="$(if $(filter slow,$(word 2,$(subst _, ,$*))),$(LIB_SLOW),$(LIB_FAST))" \
		FLAT_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEF)" \
		FLAT_TOP_DIR=$(FLAT_TOP_DIR) FLAT_TOP_SIGNOFF=$(FLAT_TOP_SIGNOFF) \
		FLAT_PART_DIR=$(FLAT_PART_DIR) FLAT_PART_SIGNOFF=$(FLAT_PART_SIGNOFF) FLAT_PARASITICS=$(FLAT_PARASITICS) \
		$(call PNR,flow/top_flat_timing.tcl,$(FLAT)/$*.log) > /dev/null 2>&1 || (tail -20 $(FLAT)/$*.log; exit 1)
	@grep -h '^flat_timing: .* from ' $(FLAT)/$*.log
	@test -s $@

# Scan shift through the top's own chains of the final netlist. The
# partitions are empty boxes here, so only chains 16 to 20 are shifted. The
# flops' outputs get a delay of 1 ps: with none, a flop behind a deeper
# branch of the tree samples its neighbour's new value in the same edge.
SCAN_TOP_DIR ?= $(TOP)
TOP_SCAN_SIM := $(SCAN_TOP_DIR)/scan_sim
TOP_SCAN_FIRST := 16
TOP_SCAN_LAST := 20

scan-sim-top:
	test -f $(SCAN_TOP_DIR)/final.v
	rm -rf $(TOP_SCAN_SIM) && mkdir -p $(TOP_SCAN_SIM)
	yosys -q -p "read_liberty -ignore_miss_func $(word 1,$(LIB_TYP)); write_verilog -noattr $(TOP_SCAN_SIM)/cells.v" \
		> $(TOP_SCAN_SIM)/cells.log 2>&1
	sed -i 's/^  assign Q = IQ;/  assign #1 Q = IQ;/' $(TOP_SCAN_SIM)/cells.v
	yosys -q -p "read_liberty -lib $(VIEWS)/xtc_part_typ.lib; write_verilog -blackboxes $(TOP_SCAN_SIM)/partition.v" \
		>> $(TOP_SCAN_SIM)/cells.log 2>&1
	$(call SIMULATE_NETLIST,$(TOP_SCAN_SIM)/obj,top_scan_sim_tb,+define+SCAN_FIRST=$(TOP_SCAN_FIRST) \
		+define+SCAN_LAST=$(TOP_SCAN_LAST) scripts/scan_sim_gate.v $(TOP_SCAN_SIM)/cells.v $(TOP_SCAN_SIM)/partition.v \
		$(SCAN_TOP_DIR)/final.v scripts/top_scan_sim_tb.sv) > $(TOP_SCAN_SIM)/build.log 2>&1 || (tail -20 $(TOP_SCAN_SIM)/build.log; exit 1)
	sed -n 's/^chain \([0-9]*\): [a-z_]*, \([0-9]*\) flops.*/+chain\1=\2/p' $(TOP)/reports/scan_chains.txt \
		| tr '\n' ' ' > $(TOP_SCAN_SIM)/lengths.txt
	test $$(wc -w < $(TOP_SCAN_SIM)/lengths.txt) -eq $$(($(TOP_SCAN_LAST) - $(TOP_SCAN_FIRST) + 1))
	$(TOP_SCAN_SIM)/obj/Vtop_scan_sim_tb $$(cat $(TOP_SCAN_SIM)/lengths.txt) > $(TOP_SCAN_SIM)/run.log 2>&1; status=$$?; \
		grep "scan_sim:" $(TOP_SCAN_SIM)/run.log; exit $$status

# Picture of the released top, for the README
TOP_ROUTED_PICTURE ?= runs/xtc_top_routed.png

picture-top-routed: $(TOP_ROUTED_PICTURE)

$(TOP_ROUTED_PICTURE): export ADDITIONAL_LEFS := $(MACRO_LEF) $(RELEASED_VIEWS)/xtc_part.lef

$(TOP_ROUTED_PICTURE): $(RELEASED_TOP)/final.odb flow/top_picture.tcl
	PICTURE_DEF=$(RELEASED_TOP)/final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=2.5 QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/top_picture.tcl > $(TOP)/logs/picture_routed.log 2>&1

# Picture of the placed top
TOP_PICTURE ?= runs/xtc_top_placed.png

picture-top: $(TOP_PICTURE)

$(TOP_PICTURE): export ADDITIONAL_LEFS := $(MACRO_LEF) $(VIEWS)/xtc_part.lef

$(TOP_PICTURE): $(TOP)/3_3_detail_place.odb flow/top_picture.tcl
	PICTURE_DEF=$(TOP)/3_3_detail_place.def PICTURE_PNG=$@ PICTURE_RESOLUTION=2.5 QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/top_picture.tcl > $(TOP)/logs/picture.log 2>&1
