# Block ID 0x58544303, on the first revision's layout. Bit 1 stays set as
# that revision made it. Bit 0 is set again: its flop takes back the D net
# of the release, and the aoi21 that cleared it returns to its ties with its
# output unloaded.
#
#   _03092_            D of bus_rdata[0] as released (inverter of _03091_)
#   eco_id_data0       D of bus_rdata[0] in the first revision (spare_14_aoi21)
#   tie_shared_net_40  the tie net of spare_14_aoi21's inputs as released

set flop0 {u_registers.bus_rdata[0]$_DFFE_PP0P_}
set block [ord::get_db_block]

proc net_driver {net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} { error "id_rev3: no net $net_name" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "id_rev3: $net_name has no driver"
}

set released [net_driver _03092_]
if {![string match sg13g2_inv_* [[[$released getInst] getMaster] getName]]
    || [[[[$released getInst] findITerm A] getNet] getName] ne "_03091_"} {
    error "id_rev3: _03092_ is not the inverter of _03091_"
}
set clear [[net_driver eco_id_data0] getInst]
if {[$clear getName] ne "spare_14_aoi21"} { error "id_rev3: eco_id_data0 is driven by [$clear getName]" }

eco_connect $flop0 D _03092_
eco_release spare_14_aoi21 tie_shared_net_40
