# Instances of one layout database, with master, class, place and nets, for scripts/layout_growth.py

read_db $::env(GROWTH_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set out [open $::env(GROWTH_DUMP) w]

set die [$block getDieArea]
set core [$block getCoreArea]
puts $out "units\t$units"
puts $out "die\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"
puts $out "core\t[$core xMin]\t[$core yMin]\t[$core xMax]\t[$core yMax]"

foreach term [$block getBTerms] {
    set box [$term getBBox]
    puts $out "port\t[$term getName]\t[$term getIoType]\t[$box xMin]\t[$box yMin]"
}

# Signal nets of every pin, output pins first
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
        lappend pins "$direction:[[$iterm getMTerm] getName]=[$net getName]"
    }
    puts $out [join [list inst [$inst getName] [$master getName] [$master getType] \
        [$master getWidth] [$master getHeight] [$box xMin] [$box yMin] [$inst getSourceType] {*}$pins] "\t"]
}

# Fanout and length of nets, by their bounding box
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set box [$net getTermBBox]
    puts $out "net\t[$net getName]\t[$net getITermCount]\t[$net getBTermCount]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
}
close $out
