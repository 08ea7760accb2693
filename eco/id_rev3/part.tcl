# PSTATUS bit 5, error beats dropped, in a spare flop of the partition
#
#   clear   = count_clear[0] | count_clear[1] = nand2(!clear[0], !clear[1])
#   no_drop = nor2(stale_event, overflow_event)
#   D       = drop | (Q & !clear) = o21ai(!Q, clear, no_drop)
#   read    = old read data | (Q & PSTATUS read) = inv(a21oi(Q, PSTATUS read, old read data))
#
# Nets that the change reads, named alike in the synthesized and the routed partition:
#   _01919_   stale_event, beat_valid and not fresh (nor2b)
#   _01968_   overflow_event, beat_valid, fresh and the queue full (nor3)
#   _01907_   no clearing write to ERR_STALE (or3)
#   _01963_   no clearing write to ERR_OVERFLOW (or3)
#   _01453_   immediate read of PSTATUS, no coefficient or capture data due (nor2b),
#             which already selects window_open into bit 4
#   _01656_   bit 5 of the read data as released (nand4), into the a22oi
#             that loads reg_rdata[5] when the read data is loaded

set block [ord::get_db_block]
set rdata {reg_rdata[5]$_DFFE_PN0P_}

proc driver {net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} { error "id_rev3: no net $net_name" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "id_rev3: $net_name has no driver"
}

proc expect_driver {net_name pattern} {
    set master [[[driver $net_name] getInst] getMaster]
    if {![string match $pattern [$master getName]]} {
        error "id_rev3: $net_name is driven by [$master getName], not $pattern"
    }
}

expect_driver _01919_ sg13g2_nor2b_*
expect_driver _01968_ sg13g2_nor3_*
expect_driver _01907_ sg13g2_or3_*
expect_driver _01963_ sg13g2_or3_*
expect_driver _01453_ sg13g2_nor2b_*
expect_driver _01656_ sg13g2_nand4_*

# The a22oi in front of the read data flop's inverter takes bit 5 on A2
set load_gate [[driver [[[[$block findInst $rdata] findITerm D] getNet] getName]] getInst]
set load_gate [[driver [[[$load_gate findITerm A] getNet] getName]] getInst]
if {[[$load_gate getMaster] getName] ne "sg13g2_a22oi_1" || [[[$load_gate findITerm A2] getNet] getName] ne "_01656_"} {
    error "id_rev3: $rdata is not loaded through an a22oi from _01656_"
}
set load_gate [$load_gate getName]

# The flop keeps its clock, scan input, scan enable and its Q on the chain,
# and its reset comes from the partition's reset net at the nearest leaf
set flop [eco_spare_flop spare_flop_1]
set flag [[[[$block findInst $flop] findITerm Q] getNet] getName]
eco_connect $flop RESET_B [eco_reset_leaf $flop]

# Set and clear
set clear [eco_spare nand2 $rdata]
eco_connect $clear A _01907_
eco_connect $clear B _01963_
eco_connect $clear Y eco_drop_clear

set no_drop [eco_spare nor2 $rdata]
eco_connect $no_drop A _01919_
eco_connect $no_drop B _01968_
eco_connect $no_drop Y eco_drop_none

# The flop's output comes back through a buf_4 halfway, and an inverter
# made of a nand2 feeds the set and clear gate
set far_buffer [eco_spare buf4 spare_3_buf4]
eco_connect $far_buffer A $flag
eco_connect $far_buffer X eco_drop_flag

set flag_n [eco_spare nand2 $rdata]
eco_connect $flag_n A eco_drop_flag
eco_connect $flag_n B eco_drop_flag
eco_connect $flag_n Y eco_drop_flag_n

set next [eco_spare oai21 $rdata]
eco_connect $next A1 eco_drop_flag_n
eco_connect $next A2 eco_drop_clear
eco_connect $next B1 eco_drop_none
eco_connect $next Y eco_drop_next

set near_buffer [eco_spare buf4 $rdata]
eco_connect $near_buffer A eco_drop_next
eco_connect $near_buffer X eco_drop_d
eco_connect $flop D eco_drop_d

# Bit 5 of the read data
set read [eco_spare aoi21 $rdata]
eco_connect $read A1 eco_drop_flag
eco_connect $read A2 _01453_
eco_connect $read B1 _01656_
eco_connect $read Y eco_drop_read_n

set read_inverter [eco_spare inv $rdata]
eco_connect $read_inverter A eco_drop_read_n
eco_connect $read_inverter Y eco_drop_read
eco_connect $load_gate A2 eco_drop_read
