# A register moved by one site, which a metal-only change must refuse
set flop [eco_instance {u_registers.bus_rdata[0]$_DFFE_PP0P_}]
lassign [$flop getLocation] x y
$flop setLocation [expr {$x + [[[$flop getMaster] getSite] getWidth]}] $y
