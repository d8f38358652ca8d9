# ==========================================================================
# budget_arrivals.tcl
# Earliest output changes that a block's budgets allow
# ==========================================================================

# One corner a session, timed as the block's views are, so that each time
# counts from the block's clock pin as the views' arcs do. Prints one line
# "BUDGET port ps" for each output in PORTS that a clocked path reaches.
source flow/lib/asap7.tcl
source flow/$::env(DESIGN)/setup.tcl
set corner $::env(CORNER)
set layout $::env(LAYOUT)

suppress_message STA 1212
set libs(SS) [concat [dict get $std_libs SS LVT] [dict get $std_libs SS SLVT] $macro_libs_slow]
set libs(FF) [concat [dict get $std_libs FF LVT] [dict get $std_libs FF SLVT] $macro_libs_fast]
foreach lib $libs($corner) {
    read_liberty $lib
}
read_db build/$design/$layout.odb
read_spef build/$design/$layout.spef

# The budgets count from the register nearest the mean clock arrival,
# which the SDC finds only on a built tree
set sdc_for_views 1
set clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

# The hold check's required time at the port is the earliest change that
# the block's own sign-off accepts
set count 0
foreach port [get_ports $::env(PORTS)] {
    set end [find_timing_paths -path_delay min -to $port]
    if {[llength $end] == 0} {
        continue
    }
    set point [lindex [get_property $end points] end]
    set required [expr {[get_property $point arrival] - [get_property $end slack]}]
    puts [format "BUDGET %s %.2f" [get_full_name $port] $required]
    incr count
}
if {$count == 0} {
    puts "BUDGET none"
    exit 1
}
