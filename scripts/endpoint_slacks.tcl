# Worst hold slack of each endpoint at or below a limit, one line each:
# endpoint, slack, startpoint. A prefix given is taken off the names.
proc write_endpoint_slacks {path limit strip} {
    set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $limit -sort_by_slack]
    if {[llength $ends] == 0} { error "endpoint_slacks: no endpoint at or below $limit ns" }
    set stream [open $path w]
    foreach end $ends {
        set to [get_full_name [get_property $end endpoint]]
        set from [get_full_name [get_property $end startpoint]]
        if {$strip ne ""} {
            regsub $strip $to "" to
            regsub $strip $from "" from
        }
        puts $stream [format "%s\t%.4f\t%s" $to [get_property $end slack] $from]
    }
    close $stream
    puts "endpoint_slacks: [llength $ends] endpoints at or below $limit ns in $path"
}
