# Settings of the flow, by stage

# Library set
TECH_LEF := $(LIB)/sg13g2_tech.lef
CELL_LEF := $(LIB)/sg13g2_stdcell.lef
MACRO_NAME := RM_IHPSG13_1P_512x64_c2_bm_bist
MACRO_LEF := $(LIB)/$(MACRO_NAME).lef
MACRO_GDS := $(LIB)/$(MACRO_NAME).gds
LIB_SLOW := $(LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(LIB)/$(MACRO_NAME)_slow_1p08V_125C.lib
LIB_TYP := $(LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(LIB)/$(MACRO_NAME)_typ_1p20V_25C.lib
LIB_FAST := $(LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(LIB)/$(MACRO_NAME)_fast_1p32V_m55C.lib

# Layout
ADDITIONAL_LEFS := $(MACRO_LEF)
SC_LEF := $(CELL_LEF)
SLOW_LIB_FILES := $(LIB_SLOW)
TYP_LIB_FILES := $(LIB_TYP)
FAST_LIB_FILES := $(LIB_FAST)
SET_RC_TCL := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
RCX_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
RC_CORNER_SCALE := slow 1.12 typ 1.0 fast 0.88
TRACKS_TCL := flow/tracks.tcl
NUM_CORES := $(THREADS)
FLOW_FREE_PORTS := scan_en

# Synthesis
SYNTH_LIBERTY := $(LIB_SLOW)
SYNTH_LEF := $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF)
CLOCK_GATE_CELL := sg13g2_slgcp_1
DONT_USE := sg13g2_sighold sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_ebufn* sg13g2_einvn* \
	sg13g2_antennanp sg13g2_fill* sg13g2_decap* sg13g2_dfrbp_2

# Floorplan of the partition
CORE_UTILIZATION := 0.64
CORE_ASPECT_RATIO := 1.1
CORE_MARGIN := 2.0
CORE_MARGIN_EAST := 0.48
# Outline of release 1.1, locked
DIE_WIDTH := 1192.32
DIE_HEIGHT := 1236.06
SCAN_AREA_PER_FLOP := 14.5
# Growth from the scan netlist to the routed cells, less the hold padding, as
# measured with shared tie cells
REPAIR_GROWTH := 0.14
HOLD_AREA_PER_MACRO := 2000
MIN_BAND_HEIGHT := 119
MIN_EAST_WIDTH := 100
CHANNEL_ROWS := 10
MACRO_PIN_HALO := 4.0
# The macros have no pins on their sides
MACRO_SIDE_HALO := 4.0
MACRO_GAP := 2.0
CHANNEL_ROUTING_ROWS := 6
MACRO_COLUMN := u_bank1_high MX channel - u_bank0_high R0 gap - u_bank1_low MX channel - \
	u_bank0_low R0 gap - u_capture MX

# Layout check only. The specification's 64% is the routed layout's ceiling.
# From detailed placement to the final layout the flow added 1.25 to 3.35
# points in the eight partition layouts of release 1.6's run record (clock
# tree, then setup and hold repair on the global routes), so a placed design
# over 62.5% would end above the ceiling.
PLACED_UTILIZATION_MAX := 0.625
export PLACED_UTILIZATION_MAX

# Every setting above reaches the layout scripts, and a change of one reruns the stages
FLOW_VARIABLES := TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES TYP_LIB_FILES FAST_LIB_FILES SET_RC_TCL RCX_RULES RC_CORNER_SCALE \
	TRACKS_TCL NUM_CORES FLOW_FREE_PORTS MACRO_NAME CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN CORE_MARGIN_EAST \
	SCAN_AREA_PER_FLOP REPAIR_GROWTH HOLD_AREA_PER_MACRO MIN_BAND_HEIGHT MIN_EAST_WIDTH CHANNEL_ROWS CHANNEL_ROUTING_ROWS \
	MACRO_PIN_HALO MACRO_SIDE_HALO MACRO_GAP MACRO_COLUMN DIE_WIDTH DIE_HEIGHT \
	PIN_EDGE_MARGIN PIN_SIZE PDN_M5_WIDTH PDN_M5_PITCH PDN_M5_OFFSET PDN_MACRO_M5_PITCH \
	PDN_MACRO_M5_OFFSET PDN_TM1_WIDTH PDN_TM1_PITCH PDN_TM1_OFFSET SCAN_ENABLE SCAN_TWINS \
	SCAN_KEEP_CELLS SCAN_CHAINS SCAN_IN SCAN_OUT SCAN_BAND_HEIGHT SCAN_OUT_BUFFERS TIE_CELLS \
	SPARE_CLUSTER_CELLS SPARE_FLOP_CELL SPARE_SITES SPARE_FLOP_SITES \
	MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENTS PLACE_DENSITY CELL_PAD_IN_SITES PLACE_SEED REPAIR_SPEND_SLACK \
	DONT_USE_CELLS SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN ROUTE_HOLD_MARGIN REPAIR_HOLD FLOW_MAX_SLEW \
	CTS_CLUSTER_SIZE CTS_LEAF_BUFFER CTS_MAX_SKEW CTS_NDR CTS_GATE_CELLS CTS_CLUSTER_DIAMETER MACRO_CLOCK_LEAD MACRO_CLOCK_SLOWDOWN GRT_SETUP_MARGIN ROUTE_SETUP_MARGIN ANTENNA_CELL ANTENNA_MARGIN FILL_CELLS
export $(FLOW_VARIABLES)
FLOW_SETTINGS = $(foreach variable,$(FLOW_VARIABLES),$(variable)=$(subst $(space),:,$($(variable))))
empty :=
space := $(empty) $(empty)

# Pins
PIN_EDGE_MARGIN := 20
PIN_SIZE := 0.2 0.8

# Power grid
PDN_M5_WIDTH := 1.6
PDN_M5_PITCH := 45.36
# The straps sit midway between two rails (1.89 um off a row edge), because a
# rail's via stack that lands 0.23 um from a strap breaks Metal5 spacing
PDN_M5_OFFSET := 9.45
PDN_MACRO_M5_PITCH := 20.0
PDN_MACRO_M5_OFFSET := 8.0
PDN_TM1_WIDTH := 3.0
PDN_TM1_PITCH := 60.0
PDN_TM1_OFFSET := 15.0

# Scan
SCAN_ENABLE := scan_en
SCAN_TWINS := sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 \
	sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
SCAN_KEEP_CELLS := sg13g2_slgcp_1
SCAN_CHAINS := 4
SCAN_IN := scan_in
SCAN_OUT := scan_out
SCAN_BAND_HEIGHT := 15.12
SCAN_OUT_BUFFERS := sg13g2_buf_1 sg13g2_buf_2
TIE_CELLS := sg13g2_tielo sg13g2_tiehi

# Spare cells: a gate cluster's cells by name, and the sites of each region
# (macro channels, the band along the pin edge, the east column)
SPARE_CLUSTER_CELLS := inv sg13g2_inv_1 nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1 nor2_0 sg13g2_nor2_1 \
	nor2_1 sg13g2_nor2_1 aoi21 sg13g2_a21oi_1 oai21 sg13g2_o21ai_1 mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1 \
	buf4 sg13g2_buf_4 delay sg13g2_dlygate4sd3_1
SPARE_FLOP_CELL := sg13g2_sdfrbp_1
SPARE_SITES := channel 2 band 2 east 4
SPARE_FLOP_SITES := channel 1

# Placement
MIN_ROUTING_LAYER := Metal2
MAX_ROUTING_LAYER := Metal5
ROUTING_LAYER_ADJUSTMENTS := Metal2 0.35 Metal3 0.1 Metal4 0.05 Metal5 0.05
PLACE_DENSITY := 0.70
CELL_PAD_IN_SITES := 0
# Seed of the global placer; runs over several seeds measure the scatter of a setting
PLACE_SEED := 1
DONT_USE_CELLS := sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_ebufn* \
	sg13g2_einvn* sg13g2_antennanp
SETUP_SLACK_MARGIN := 0.0
# Hold margins. Before routing the estimates read hold up to 0.107 ns better
# than the first extraction at endpoints near the margin, so 0.1 stays. After
# routing the flow's slack was within 0.017 ns of sign-off's parasitics and
# 0.013 ns of flat timing at every endpoint inside the partition (make
# hold-gaps on release 1.1): the margin is twice the larger gap, rounded up.
HOLD_SLACK_MARGIN := 0.1
ROUTE_HOLD_MARGIN := 0.04
# Setup repair and the timed placement give slack beyond the target back
REPAIR_SPEND_SLACK := 1
GRT_SETUP_MARGIN := 0.2
FLOW_MAX_SLEW := 0.75
ROUTE_SETUP_MARGIN := 0.1
REPAIR_HOLD := 1

# Clock tree
CTS_CLUSTER_SIZE := 8
CTS_LEAF_BUFFER := sg13g2_buf_4
CTS_MAX_SKEW := 0.08
CTS_NDR := root_only
CTS_GATE_CELLS := $(CLOCK_GATE_CELL)
CTS_CLUSTER_DIAMETER := 250
# The SRAM clock pins lead the earliest register that launches into them by
# this much on placement estimates. Global routing slowed the macros' long
# branches by 0.10 ns more than those of the write registers (seed 1).
MACRO_CLOCK_LEAD := 0.1
# A quarter of the tree's skew bound
MACRO_CLOCK_SLOWDOWN := 0.02

# Routing
ANTENNA_CELL := sg13g2_antennanp
ANTENNA_MARGIN := 30
FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Stream
KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt
