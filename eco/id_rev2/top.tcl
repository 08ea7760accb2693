# Block ID 0x58544302. On a good read of offset 0 the read data flops take
# bit 0 low and bit 1 high, and every other read is left as it was.
#
#   read_id = good_read & (offset == 0)
#   D0 = old D0 & !read_id = aoi21(offset_id, good_read, !old D0)
#   D1 = old D1 | read_id  = nand2(!old D1, nand2(offset_id, good_read))
#
# Nets of the routed top that the change reads:
#   _03038_                   request, read and mapped (nor3 of write, no request, unmapped)
#   _03087_                   offset bits 3 to 1 not all zero (nand2)
#   u_bridge.bus_address[2]   offset bit 0, the address register's own output

set flop0 {u_registers.bus_rdata[0]$_DFFE_PP0P_}
set flop1 {u_registers.bus_rdata[1]$_DFFE_PP0P_}
set block [ord::get_db_block]

proc driver {net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} { error "id_rev2: no net $net_name" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "id_rev2: $net_name has no driver"
}

proc expect_driver {net_name pattern} {
    set master [[[driver $net_name] getInst] getMaster]
    if {![string match $pattern [$master getName]]} {
        error "id_rev2: $net_name is driven by [$master getName], not $pattern"
    }
}

# The release drives each D pin from an inverter, whose input is the old
# data inverted
proc inverted_data {flop} {
    set net [[[[ord::get_db_block] findInst $flop] findITerm D] getNet]
    set inverter [[driver [$net getName]] getInst]
    if {![string match sg13g2_inv_* [[$inverter getMaster] getName]]} {
        error "id_rev2: $flop D is driven by [[$inverter getMaster] getName], not an inverter"
    }
    return [[[$inverter findITerm A] getNet] getName]
}

expect_driver _03038_ sg13g2_nor3_*
expect_driver _03087_ sg13g2_nand2_*
expect_driver {u_bridge.bus_address[2]} sg13g2_sdfrbpq_*
set data0_n [inverted_data $flop0]
set data1_n [inverted_data $flop1]

# Offset 0
set offset_id [eco_spare nor2 $flop0]
eco_connect $offset_id A _03087_
eco_connect $offset_id B {u_bridge.bus_address[2]}
eco_connect $offset_id Y eco_id_offset

# Bit 0 cleared
set clear [eco_spare aoi21 $flop0]
eco_connect $clear A1 eco_id_offset
eco_connect $clear A2 _03038_
eco_connect $clear B1 $data0_n
eco_connect $clear Y eco_id_data0
eco_connect $flop0 D eco_id_data0

# Bit 1 set
set read_id [eco_spare nand2 $flop1]
eco_connect $read_id A eco_id_offset
eco_connect $read_id B _03038_
eco_connect $read_id Y eco_id_read_n

set set_bit [eco_spare nand2 $flop1]
eco_connect $set_bit A $data1_n
eco_connect $set_bit B eco_id_read_n
eco_connect $set_bit Y eco_id_data1
eco_connect $flop1 D eco_id_data1
