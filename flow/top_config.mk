# Settings of the top level, by stage

# Partition views, from the routed partition once it exists
PART_VIEW_SOURCE ?= $(if $(wildcard $(PART)/final.odb),$(PART)/final.odb,$(PART)/3_3_detail_place.odb)
PART_VIEW_CORNERS := slow typ fast
EXTRACTION_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Synthesis
TOP_FILELIST ?= rtl/xtc_top.f
TOP_SDC := constraints/xtc_top.func.sdc
TOP_BLACKBOXES := xtc_part
TOP_BLACKBOX_SOURCES := rtl/xtc_part.sv

# Floorplan
TOP_PARTITIONS := u_part0 R0 south west u_part1 R0 south east u_part2 MX north west u_part3 MX north east
TOP_UTILIZATION := 0.66
TOP_ASPECT_MIN := 1.0
TOP_ASPECT_MAX := 1.3
TOP_DIE_AREA_LIMIT := 7000000
TOP_CHANNEL_WIDTH := 40.0
# Die margins. The west and east pins meet the spine's rows directly, so a
# few sites are enough there. The north and south pins fan in to the 40 um
# channel over the margin, which needs three rows: at 4 um the channel's
# mouth at the north edge was 14 gcell edges over in the global route.
TOP_MARGIN := 4.0
TOP_MARGIN_Y := 11.34
TOP_PARTITION_HALO := 2.0
# Rows at each end of a channel for the port buffers and the repeaters of the
# north and south wires; with 12 the AXI repeaters crowded the north mouth
TOP_CHANNEL_MOUTH_ROWS := 16
TOP_SCAN_AREA_PER_FLOP := 14.5
# Growth from the scan netlist to the routed cells: 19.9 to 22.5% over placer
# seeds 1 to 4 at 101 spine rows, with the scan order by clock net, no
# blanket diodes and the hold margin of 0.12 ns. 100 rows allow 21.3%, and at
# 100 rows the growth was 21.2 to 21.9% with one seed overflowing the north
# channel's mouth; 0.225 would give 102 rows and a die over 7.0 mm2. The
# allowance stays at 0.22, which gives 101 rows, and the top fills 63.9 to
# 65.3% of them.
TOP_REPAIR_GROWTH := 0.22
TOP_EAST_FENCE_WIDTH := 90.0
TOP_WEST_FENCE_WIDTH := 80.0

# Pins
TOP_PIN_TRACK := 0.48
TOP_PIN_SIZE := 0.2 0.8

# Power grid
TOP_PDN_TM1_WIDTH := 3.0
TOP_PDN_TM1_PITCH := 60.0
TOP_PDN_TM2_WIDTH := 10.0
TOP_PDN_TM2_PITCH := 60.0
TOP_PDN_TM2_OFFSET := 12.0
TOP_TM2_WIDE := 5.0
TOP_TM2_WIDE_SPACING := 5.0
TOP_TM2_PARALLEL_RUN := 50.0

# Scan
TOP_SCAN_CLOCKS := clk 16 4 axi_clk 20 1
TOP_SYNC_FIRST_STAGES := *stage1*

# Spare cells: gate clusters on a grid of columns and lines over the spine,
# and flops along its centre line
TOP_SPARE_GRID := 8 2
TOP_SPARE_FLOPS := 4

# Placement
TOP_MAX_ROUTING_LAYER := TopMetal2
TOP_ROUTING_LAYER_ADJUSTMENTS := Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15 TopMetal2 0.15
TOP_PLACE_DENSITY := 0.72
# The top keeps its repairs' slack in hand; the partition's setting does not reach it
TOP_REPAIR_SPEND_SLACK := 0

# Clock tree
TOP_MAX_SLEW := 2.0
TOP_PORT_BUFFER_CELL := sg13g2_buf_4
TOP_CTS_MAX_SKEW := 0.15
# Leaves of up to eight sinks, the kit's fanout limit. Each of the store's
# 24-bit entries has a gate of its own, but placement lines the entries up by
# bit, so one entry spans some 450 um of the spine. With the builder's own
# diameter its leaves spanned 46 um and held 3.9 sinks on average.
TOP_CTS_CLUSTER_SIZE := 8
TOP_CTS_CLUSTER_DIAMETER := 200
# Slew aimed at the clock pins. At the builder's 92.5 ps a clock gate could
# drive no register directly and most leaves needed a sg13g2_buf_4. Sign-off
# limits the slew to 150 ps at the typical corner, where this aim gave 117 ps.
TOP_CTS_SINK_SLEW := 0.15
TOP_CTS_LEAF_BUFFERS := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
TOP_CLOCK_GATE_CELLS := $(CLOCK_GATE_CELL)
# The wider rule stays on the root. On half the levels the tree's power on the
# bench fell by 0.01 mW and routed setup slack by 0.05 ns.
TOP_CTS_NDR := root_only
TOP_CLOCK_BALANCE := 0.04
TOP_CLOCK_PAD_CELL := sg13g2_buf_2
TOP_PORT_SKEW_SKIP := scan_en test_mode rst_n axi_rst_n

# Routing
TOP_GRT_LAYER_ADJUSTMENTS := Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0 TopMetal1 0.0 TopMetal2 0.0
TOP_DIODE_CELL := sg13g2_antennanp
TOP_ANTENNA_MARGIN := 10
TOP_ROUTE_SLACK_ALLOWANCE := 0.05
# Setup repair on routes keeps 0.1 ns in hand: the 28:1 output read ended at
# +0.004 ns with none
TOP_SETUP_SLACK_MARGIN := 0.1
# Hold margin after routing. Flat timing counts the port budgets from the
# clock's mean arrival over all registers, the partitions' included, and read
# the paths from input ports up to 0.097 ns worse at the fast corner than the
# top alone (make hold-gaps); at 0.02 ns flat hold ended at -0.001 ns at the
# slow corner. The margin covers that gap and the 0.02 ns it had.
TOP_ROUTE_HOLD_MARGIN := 0.12
# Allowance on the minimum input delay of the data inputs, in the flow alone
# (flow/load.tcl). Flat timing's reference register for the port budgets
# sits at 1.237 ns on the fast corner where the top's own sits at 1.457, and
# the first layout of release 1.7 met hold at tone_in_data[39] by 0.132 ns in
# the top and missed it by 0.003 ns flat. With the allowance the top's
# repair leaves those inputs 0.1 ns more than the route margin.
TOP_PORT_HOLD_ALLOWANCE := 0.1
TOP_PORT_HOLD_PORTS := tone_in_* err_in_*
TOP_FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

TOP_VARIABLES := PART_VIEW_CORNERS EXTRACTION_RULES TOP_PARTITIONS TOP_UTILIZATION TOP_ASPECT_MIN \
	TOP_ASPECT_MAX TOP_DIE_AREA_LIMIT TOP_CHANNEL_WIDTH TOP_MARGIN TOP_MARGIN_Y TOP_PARTITION_HALO TOP_CHANNEL_MOUTH_ROWS TOP_SCAN_AREA_PER_FLOP \
	TOP_REPAIR_GROWTH TOP_EAST_FENCE_WIDTH TOP_WEST_FENCE_WIDTH TOP_PIN_TRACK TOP_PIN_SIZE \
	TOP_PDN_TM1_WIDTH TOP_PDN_TM1_PITCH TOP_PDN_TM2_WIDTH TOP_PDN_TM2_PITCH TOP_PDN_TM2_OFFSET \
	TOP_TM2_WIDE TOP_TM2_WIDE_SPACING TOP_TM2_PARALLEL_RUN TOP_SCAN_CLOCKS TOP_SYNC_FIRST_STAGES \
	TOP_MAX_ROUTING_LAYER TOP_ROUTING_LAYER_ADJUSTMENTS TOP_PLACE_DENSITY TOP_MAX_SLEW TOP_PORT_BUFFER_CELL TOP_CTS_MAX_SKEW \
	TOP_CTS_CLUSTER_SIZE TOP_CTS_CLUSTER_DIAMETER TOP_CTS_SINK_SLEW TOP_CTS_LEAF_BUFFERS TOP_CLOCK_GATE_CELLS TOP_CTS_NDR \
	TOP_CLOCK_BALANCE TOP_CLOCK_PAD_CELL TOP_PORT_SKEW_SKIP TOP_GRT_LAYER_ADJUSTMENTS TOP_DIODE_CELL TOP_ANTENNA_MARGIN \
	TOP_ROUTE_SLACK_ALLOWANCE TOP_SETUP_SLACK_MARGIN TOP_ROUTE_HOLD_MARGIN TOP_FILL_CELLS TOP_REPAIR_SPEND_SLACK \
	TOP_SPARE_GRID TOP_SPARE_FLOPS TOP_PORT_HOLD_ALLOWANCE TOP_PORT_HOLD_PORTS
export $(TOP_VARIABLES)

# Layout check only: the specification's 66%, which the floorplan is sized
# for, is the routed layout's ceiling. From detailed placement to the final layout the flow added 2.39
# to 3.98 points in the three top layouts of release 1.6's run record, so a
# placed top over 63.5% would end above the ceiling.
TOP_UTILIZATION_TARGET := 0.66
TOP_PLACED_UTILIZATION_MAX := 0.635
export TOP_UTILIZATION_TARGET TOP_PLACED_UTILIZATION_MAX
