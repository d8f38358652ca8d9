# ==========================================================================
# clock_balance.tcl
# Clock arrivals and delay chains that match them
# ==========================================================================

# Parasitic estimate after each edit: placement in the clock stage, global
# routes once they exist
if {![info exists clock_estimate]} {
    set clock_estimate {estimate_parasitics -placement}
}

# On global routes, a buffer that the balancing takes out again is an edit
# outside the resizer, which marks its nets until a full estimate. A global
# route estimate alone left them marked (EST-0104, run r22).
proc estimate_on_global_routes {} {
    estimate_parasitics -placement
    estimate_parasitics -global_routing
}

# Mean register latency of a clock at the slow corner, in ps
proc mean_latency {clock} {
    {*}$::clock_estimate
    set means [lindex [::clock_arrival::measure $clock] 2]
    return [sta::time_sta_ui [dict get $means slow]]
}

# Rising clock arrival of one clock at a pin at the slow corner, midway
# between early and late, in ps
proc pin_arrival {pin_name clock_name} {
    return [arrival_at [get_pins $pin_name] $clock_name]
}

# The same for a pin object
proc arrival_at {pin clock_name} {
    sta::worst_slack_cmd max
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            set tag [$path tag]
            if {[lindex $tag 1] eq "slow" && [lindex $tag 3] eq $clock_name
                && [string match "*(clock prop)*" $tag]} {
                lappend times [$path arrival]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        error "no arrival of $clock_name at [get_full_name $pin]"
    }
    return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
}

# Insertion delay of a block's clock pin in its timing view, the mean of its
# clock tree path values
proc view_insertion {lib_file pin} {
    set channel [open $lib_file]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin\")" $text]
    set end   [string first "pin(" $text [expr {$start + 1}]]
    set values {}
    foreach {match value} [regexp -all -inline {values\("([-0-9.]+)"\)} [string range $text $start $end]] {
        lappend values $value
    }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Buffers and their nets get different names, since a netlist simulator
# refuses an instance and a net of one name

# Delay buffers ahead of some clock pins, each new one next to the pins,
# until the clock reaches the given pins, on average, within half a buffer
# of the reference clock at their reference pins plus an offset
proc match_clock_offset {insert_pins name clock pins reference_clock reference_pins offset buffer_cell} {
    set count 0
    set batch 0
    set step 0.0
    while {$count < 40} {
        set lag 0.0
        foreach pin $pins reference $reference_pins {
            set lag [expr {$lag + [pin_arrival $pin $clock] - [pin_arrival $reference $reference_clock]}]
        }
        set lag [expr {$lag / [llength $pins]}]
        if {$count == 0} {
            set start $lag
        } elseif {$batch > 0} {
            set step [expr {max(1.0, ($lag - $before) / $batch)}]
        }
        set deficit [expr {$offset - $lag}]
        if {$deficit < 5.0 || ($count > 0 && $deficit < $step / 2)} {
            break
        }
        set batch [expr {$count == 0 ? 1 : max(1, int($deficit / $step / 2))}]
        for {set index 0} {$index < $batch} {incr index} {
            insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $insert_pins] \
                -buffer_name ${name}_delay -net_name ${name}_delayed
        }
        incr count $batch
        set before $lag
        {*}$::clock_estimate
    }
    puts [format "Clock %s: %.1f ps to %.1f ps after %s with %d buffers, offset %.1f ps" \
        $clock $start $lag $reference_clock $count $offset]
    {*}$::clock_estimate
}

# Delay buffers ahead of some clock pins, each new one next to the pins,
# until a measured latency reaches the target within half a buffer, in ps.
# The measure is a command that gives the latency. Returns the latency
# before and after and the number of buffers.
proc grow_delay {insert_pins name measure target buffer_cell} {
    set start   [{*}$measure]
    set latency $start
    set count   0
    set batch   1
    while {$count < 40 && $target - $latency > 5.0} {
        for {set index 0} {$index < $batch} {incr index} {
            insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $insert_pins] \
                -buffer_name ${name}_delay -net_name ${name}_delayed
        }
        incr count $batch
        {*}$::clock_estimate
        set before  $latency
        set latency [{*}$measure]
        set step    [expr {max(1.0, ($latency - $before) / $batch)}]
        if {$target - $latency < $step / 2} {
            break
        }
        set batch [expr {max(1, int(($target - $latency) / $step / 2))}]
    }
    return [list $start $latency $count]
}

# Delay buffers ahead of a pin until the clock arrives there at the target
proc match_pin_latency {pin_name clock target buffer_cell} {
    set base [string map {/ _ . _} $pin_name]
    lassign [grow_delay $pin_name $base [list pin_arrival $pin_name $clock] $target $buffer_cell] \
        start latency count
    puts [format "Clock %s at %s: %.1f ps to %.1f ps with %d buffers, target %.1f ps" \
        $clock $pin_name $start $latency $count $target]
}

# Delay buffers ahead of the roots of a clock's tree until the clock's
# registers, on average, reach the target
proc match_mean_latency {root_pins name clock target buffer_cell} {
    lassign [grow_delay $root_pins $name [list mean_latency $clock] $target $buffer_cell] \
        start latency count
    puts [format "Clock %s registers: mean %.1f ps to %.1f ps with %d buffers, target %.1f ps" \
        $clock $start $latency $count $target]
}
