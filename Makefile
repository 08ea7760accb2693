# Hillside-XTC build

THREADS ?= 8
BUILD := build
LIB := $(BUILD)/lib
PART := $(BUILD)/xtc_part

include tools/tools.mk
include flow/config.mk

# Metal revisions of this release, in order, each a change under eco/ that
# follows the one before. Each level as released is the last layout of that
# level, built on the base layers. Release 1.7 has none: its base layers
# carry what release 1.5's revisions changed, and those changes (id_rev2,
# id_rev3) apply to release 1.5's base layers only.
RELEASE_ECOS :=
release_last_with = $(lastword $(foreach eco,$(RELEASE_ECOS),$(if $(wildcard eco/$(eco)/$(1).tcl),$(eco))))
RELEASE_TOP_ECO = $(call release_last_with,top)
RELEASE_PART_ECO = $(call release_last_with,part)
RELEASED_TOP = $(if $(RELEASE_TOP_ECO),$(BUILD)/eco/$(RELEASE_TOP_ECO)/xtc_top,$(TOP))
RELEASED_TOP_HASH = $(if $(RELEASE_TOP_ECO),$(RELEASED_TOP)/eco.hash,$(TOP)/final.hash)
RELEASED_TOP_SIGNOFF = $(BUILD)/signoff/xtc_top$(if $(RELEASE_TOP_ECO),_$(RELEASE_TOP_ECO))
RELEASED_PART = $(if $(RELEASE_PART_ECO),$(BUILD)/eco/$(RELEASE_PART_ECO)/xtc_part,$(PART))
RELEASED_PART_SIGNOFF = $(BUILD)/signoff/xtc_part$(if $(RELEASE_PART_ECO),_$(RELEASE_PART_ECO))
RELEASED_VIEWS = $(RELEASED_PART)/views

.PHONY: all lib check-withdrawn synth-part floorplan-part place-part cts-part grt-part route-part final-part check-layout-part scan-sim-part equivalence-part equivalence-top picture-part FORCE

all: lib

# Library set
lib: $(LIB)/manifest.txt

$(LIB)/manifest.txt: scripts/libset.tcl scripts/withdrawn_macros.txt
	tclsh scripts/libset.tcl $(LIB)

# Every netlist, DEF and GDS of both levels is read, and the check fails
# when one of them is missing
WITHDRAWN_READS = $(PART)/1_synth.v $(PART)/final.v $(PART)/views/xtc_part.v $(BUILD)/xtc_top/1_synth.v \
	$(BUILD)/xtc_top/final.v $(foreach stage,3_3_detail_place 4_1_cts 5_2_drt final,$(PART)/$(stage).def) \
	$(foreach stage,2_4_pdn 3_3_detail_place 4_1_cts final,$(BUILD)/xtc_top/$(stage).def) \
	$(PART)/final.gds $(BUILD)/xtc_top/final.gds

check-withdrawn:
	tclsh scripts/check_withdrawn.tcl $(BUILD) $(WITHDRAWN_READS)

# Partition synthesis
PART_FILELIST ?= rtl/xtc_part.f
PART_SDC := constraints/xtc_part.func.sdc
PART_SOURCES = $(shell grep -v '^[#+-]' $(PART_FILELIST) 2>/dev/null)

synth-part: $(PART)/1_synth.v

$(PART)/1_synth.hash: FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ $(PART_FILELIST) $(PART_SOURCES) $(PART_SDC) tools/synth.tcl tools/tools.mk \
		flow/config.mk $(LIB)/manifest.txt -- $(SYNTH_LIBERTY) $(SYNTH_LEF) $(DONT_USE)

$(PART)/1_synth.v: $(PART)/1_synth.hash
	mkdir -p $(PART)/logs $(PART)/reports/synth
	$(call SYNTHESIZE,xtc_part,$(PART_FILELIST),$(PART_SDC),$@,$(PART)/reports/synth,) \
		> $(PART)/logs/1_synth.log 2>&1 || (tail -20 $(PART)/logs/1_synth.log; exit 1)
	grep -h "FLOW-040" $(PART)/logs/1_synth.log

# Partition layout, one script and one checkpoint a stage; a stage reruns
# when its script, its settings or an earlier stage changes
PART_LAYOUT_SETTINGS := flow/load.tcl flow/config.mk flow/tracks.tcl $(PART_SDC)

$(PART)/%: export DESIGN_NAME := xtc_part
$(PART)/%: export RESULTS_DIR := $(PART)
$(PART)/%: export REPORTS_DIR := $(PART)/reports
$(PART)/%: export NETLIST := $(PART)/1_synth.v
$(PART)/%: export SDC_FILE := $(PART_SDC)

# The partition's own settings hold for its stages even where they are built
# as prerequisites of the top, whose target-specific settings (routing up to
# TopMetal2, the top's tracks and libraries) would otherwise reach them
$(foreach variable,$(FLOW_VARIABLES),$(eval $(PART)/%: export $(variable) := $($(variable))))

# stage name, script, previous stage, the database it writes if not STAGE.odb,
# and further scripts that it sources
define part_stage
$(PART)/$(1).hash: $(PART)/$(3).hash FORCE
	@scripts/stamp.sh $$@ $(PART)/$(3).hash flow/$(2).tcl $(5) $(PART_LAYOUT_SETTINGS) -- $(FLOW_SETTINGS)

$(PART)/$(or $(4),$(1)).odb: $(PART)/$(1).hash | $(PART)/$(3)$(if $(filter 1_synth,$(3)),.v,.odb)
	mkdir -p $(PART)/logs $(PART)/reports
	$$(call PNR,flow/$(2).tcl,$(PART)/logs/$(1).log) > /dev/null 2>&1 \
		|| (tail -30 $(PART)/logs/$(1).log; exit 1)
	test -f $$@
endef

$(eval $(call part_stage,2_1_floorplan,floorplan,1_synth))
$(eval $(call part_stage,2_2_macros,macros,2_1_floorplan))
$(eval $(call part_stage,2_3_pins,pins,2_2_macros))
$(eval $(call part_stage,2_4_pdn,pdn,2_3_pins))
$(eval $(call part_stage,2_5_scan_swap,scan_swap,2_4_pdn))
$(eval $(call part_stage,3_1_global_place,global_place,2_5_scan_swap))
$(eval $(call part_stage,3_2_scan_stitch,scan_stitch,3_1_global_place,,flow/scan_order.tcl))
$(eval $(call part_stage,3_3_detail_place,detail_place,3_2_scan_stitch))
$(eval $(call part_stage,4_1_cts,cts,3_3_detail_place,,flow/clock_tree.tcl $(PART_CTS_HOOK)))
$(eval $(call part_stage,5_1_grt,global_route,4_1_cts))
$(eval $(call part_stage,5_2_drt,detail_route,5_1_grt))
$(eval $(call part_stage,6_final,final,5_2_drt,final))

# Stream of the final layout, the kit's cells and the macros merged by KLayout
$(PART)/final.gds: $(PART)/final.odb flow/gds.py $(LIB)/manifest.txt
	QT_QPA_PLATFORM=offscreen klayout -zz -rd design=$(PART)/final.def -rd stream=$@ \
		-rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd cells="$(LIB)/sg13g2_stdcell.gds $(MACRO_GDS)" \
		-rd tech=$(KLAYOUT_TECH) -r flow/gds.py > $(PART)/logs/6_gds.log 2>&1 || (tail -20 $(PART)/logs/6_gds.log; exit 1)

floorplan-part: $(PART)/2_5_scan_swap.odb
place-part: $(PART)/3_3_detail_place.odb
cts-part: $(PART)/4_1_cts.odb
grt-part: $(PART)/5_1_grt.odb
route-part: $(PART)/5_2_drt.odb
final-part: $(PART)/final.gds

# Floorplan, scan and routing targets on the final layout, or the placed one before routing exists
PART_CHECKED ?= $(if $(wildcard $(PART)/final.odb),final,3_3_detail_place)
PART_CHECKED_METRICS = $(PART)/reports/$(if $(filter final,$(PART_CHECKED)),6_final,$(PART_CHECKED)).metrics

check-layout-part: export DESIGN_NAME := xtc_part
check-layout-part: export SDC_FILE := $(PART_SDC)
check-layout-part: export RESULTS_DIR := $(PART)
check-layout-part: export REPORTS_DIR := $(PART)/reports
check-layout-part: export CHECK_ODB = $(PART)/$(PART_CHECKED).odb
check-layout-part: export CHECK_METRICS = $(PART_CHECKED_METRICS)
check-layout-part: export CHECK_PLACED_METRICS = $(PART)/reports/3_3_detail_place.metrics

check-layout-part:
	mkdir -p $(PART)/logs
	$(call PNR,scripts/check_layout.tcl,$(PART)/logs/check_layout.log) > /dev/null 2>&1; status=$$?; \
		grep "check_layout:" $(PART)/logs/check_layout.log || tail -20 $(PART)/logs/check_layout.log; exit $$status

# Scan shift through every chain of the final netlist, with cell models from
# Liberty and the clock gate's own model. This and the equivalence check take
# the netlist as it stands, and build nothing.
SCAN_PART_DIR ?= $(PART)
SCAN_SIM := $(SCAN_PART_DIR)/scan_sim

scan-sim-part:
	test -f $(SCAN_PART_DIR)/final.v
	rm -rf $(SCAN_SIM) && mkdir -p $(SCAN_SIM)
	yosys -q -p "read_liberty -ignore_miss_func $(word 1,$(LIB_TYP)); write_verilog -noattr $(SCAN_SIM)/cells.v" \
		> $(SCAN_SIM)/cells.log 2>&1
	yosys -q -p "read_liberty -lib $(word 2,$(LIB_TYP)); write_verilog -blackboxes $(SCAN_SIM)/macro.v" \
		>> $(SCAN_SIM)/cells.log 2>&1
	$(call SIMULATE_NETLIST,$(SCAN_SIM)/obj,scan_sim_tb,+define+SCAN_CHAINS=$(SCAN_CHAINS) +define+SCAN_TOP=xtc_part \
		scripts/scan_sim_gate.v $(SCAN_SIM)/cells.v $(SCAN_SIM)/macro.v $(SCAN_PART_DIR)/final.v scripts/scan_sim_tb.sv) \
		> $(SCAN_SIM)/build.log 2>&1 || (tail -20 $(SCAN_SIM)/build.log; exit 1)
	scripts/scan_lengths.sh $(PART)/reports/scan_chains.txt $(SCAN_PART_DIR)/final.v $(SCAN_CHAINS) > $(SCAN_SIM)/lengths.txt
	$(SCAN_SIM)/obj/Vscan_sim_tb $$(cat $(SCAN_SIM)/lengths.txt) > $(SCAN_SIM)/run.log 2>&1; status=$$?; \
		grep "scan_sim:" $(SCAN_SIM)/run.log; exit $$status

# Equivalence of the final netlist and the RTL, with the scan enable held low
equivalence-part:
	$(call EQUIVALENCE_LEVEL,$(PART)/equivalence,xtc_part,$(PART)/final.v,$(PART)/1_synth.v,$(PART_FILELIST),$(PART)/reports/synth/stages,\
		$(LIB_SLOW),clk,$(SCAN_ENABLE),$(SCAN_OUT))

# Equivalence of the top's final netlist and its RTL, the partitions compared
# at their pins through the partition's timing view, and both scan controls low
equivalence-top:
	$(call EQUIVALENCE_LEVEL,$(BUILD)/xtc_top/equivalence,xtc_top,$(BUILD)/xtc_top/final.v,$(BUILD)/xtc_top/1_synth.v,\
		rtl/xtc_top.f,$(BUILD)/xtc_top/reports/synth/stages,$(LIB_SLOW) $(PART)/views/xtc_part_slow.lib,\
		clk axi_clk,$(SCAN_ENABLE) test_mode,$(SCAN_OUT))

# Picture of the placed partition, drawn by OpenROAD from the DEF
PART_PICTURE ?= runs/xtc_part_placed.png

picture-part: $(PART_PICTURE)

$(PART_PICTURE): $(PART)/3_3_detail_place.odb flow/picture.tcl
	PICTURE_DEF=$(PART)/3_3_detail_place.def PICTURE_PNG=$@ PICTURE_RESOLUTION=2.5 QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/picture.tcl > $(PART)/logs/picture.log 2>&1

FORCE:

-include flow/top.mk
-include flow/handoff.mk
include flow/eco.mk
include scripts/spares.mk
include scripts/area.mk
include scripts/power.mk
-include tb/tb.mk
include scripts/directed.mk
include scripts/hold.mk
include formal/frozen.mk
-include signoff/signoff.mk
