# ==========================================================================
# flat_budgets.tcl
# Slice port budgets held against the routed cluster
# ==========================================================================

# Sourced by flat_timing.tcl in func, after flat_clocks.tcl, which leaves
# each slice's mean register arrivals in register_means

set budget_sdc constraints/sad_slice_budgets.sdc
if {[info exists ::env(FLAT_SLICE_BUDGETS)]} {
    set budget_sdc $::env(FLAT_SLICE_BUDGETS)
}
if {![file exists $budget_sdc]} {
    cannot_run "$budget_sdc is missing"
}

# --------------------------------------------------------------------------
# Budgets the slice was built to
# --------------------------------------------------------------------------

# The slice's own SDC is read in an interpreter of its own that knows only
# the commands of that file, so any other line stops the run
set reader [interp create]
interp eval $reader {
    set budgets {}
    proc source {file} {}
    proc at_mean_arrival {clock} {
        return [list -clock $clock]
    }
    proc get_ports {patterns} {
        return $patterns
    }
    proc record {direction arguments} {
        global budgets
        foreach side {max min} {
            set index [lsearch -exact $arguments -$side]
            if {$index >= 0} {
                dict set budgets [list $direction [lindex $arguments end]] $side [lindex $arguments $index+1]
            }
        }
    }
    proc set_input_delay {args} {
        record input $args
    }
    proc set_output_delay {args} {
        record output $args
    }
}
set channel [open $budget_sdc]
set text [read $channel]
close $channel
if {[catch {interp eval $reader $text} error]} {
    cannot_run "$budget_sdc cannot be read: $error"
}
set budgets [interp eval $reader {set budgets}]
interp delete $reader
if {![llength $budgets]} {
    cannot_run "$budget_sdc gives no budget"
}

# --------------------------------------------------------------------------
# Delay that the cluster takes at each slice port
# --------------------------------------------------------------------------

# A hierarchical pin has no timing node, so an input is taken at the first
# cells behind the pin and an output at the cell that drives it. The
# slice's own short wire to its pin is thus counted on the cluster's side.
# Each figure is the external delay that the slice sees, counted from the
# mean clock arrival at its own registers as its budgets are:
#   input   latest arrival less the late mean (setup) or earliest arrival
#           less the early mean (hold)
#   output  late mean plus the period less uncertainty and the required
#           time (setup), or the early mean plus uncertainty less the
#           earliest required time (hold)
# An output counts from the mean that the slice's launch can reach. The
# derate of the clock up to the slice is not seen by the slice's own
# sign-off, and counted from the other mean it belonged to neither level
# (10.2 ps of setup and 29.1 ps of hold on the spine request in run r20).
# The slice's own part of the cycle is given beside the setup figure: the
# latest arrival at an output less the late mean, or the period less
# uncertainty and the required time at an input, from the early mean.
set period            [get_property [get_clocks clk] period]
set setup_uncertainty 27.0
set hold_uncertainty  8.0

# A later budget on a port replaces an earlier one, as in the SDC, so each
# port is judged against the last entry that names it
set owner [dict create]
dict for {interface bounds} $budgets {
    lassign $interface direction patterns
    if {![dict exists $bounds max] || ![dict exists $bounds min]} {
        cannot_run "$budget_sdc gives $patterns no -max or no -min delay"
    }
    foreach slice $slices {
        foreach pattern $patterns {
            set ports [get_pins -quiet $slice/$pattern]
            if {[llength $ports] == 0} {
                cannot_run "$budget_sdc names $pattern, which is no port of $slice"
            }
            foreach port $ports {
                dict set owner [get_full_name $port] $interface
            }
        }
    }
}

dict for {interface bounds} $budgets {
    lassign $interface direction patterns
    set limit       [dict get $bounds max]
    set hold_limit  [dict get $bounds min]
    set label [join [lmap pattern $patterns {string map {{[*]} {}} $pattern}] ","]
    set worst_setup ""
    set worst_hold  ""
    set worst_own   ""
    set judged      0
    foreach slice $slices {
        lassign [dict get $register_means $slice] late_mean early_mean
        foreach pattern $patterns {
            foreach port [get_pins -quiet $slice/$pattern] {
                if {[dict get $owner [get_full_name $port]] ne $interface} {
                    continue
                }
                incr judged
                set net [get_nets -quiet [get_full_name $port]]
                if {[llength $net] == 0} {
                    cannot_run "no net behind [get_full_name $port]"
                }
                foreach pin [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
                    if {$direction eq "input"} {
                        set late  [pin_time $pin max arrival "" both]
                        set early [pin_time $pin min arrival "" both]
                        set setup [expr {$late eq "" ? "" : $late - $late_mean}]
                        set hold  [expr {$early eq "" ? "" : $early - $early_mean}]
                        set need  [pin_time $pin max required "" both]
                        set own   [expr {$need eq "" ? "" : $early_mean + $period - $setup_uncertainty - $need}]
                    } else {
                        set late  [pin_time $pin max required "" both]
                        set early [pin_time $pin min required "" both]
                        set setup [expr {$late eq "" ? "" : $late_mean + $period - $setup_uncertainty - $late}]
                        set hold  [expr {$early eq "" ? "" : $early_mean + $hold_uncertainty - $early}]
                        set start [pin_time $pin max arrival "" both]
                        set own   [expr {$start eq "" ? "" : $start - $late_mean}]
                    }
                    if {$own ne "" && ($worst_own eq "" || $own > $worst_own)} {
                        set worst_own $own
                    }
                    if {$setup ne "" && ($worst_setup eq "" || $setup > [lindex $worst_setup 0])} {
                        set worst_setup [list $setup [get_full_name $port]]
                    }
                    if {$hold ne "" && ($worst_hold eq "" || $hold < [lindex $worst_hold 0])} {
                        set worst_hold [list $hold [get_full_name $port]]
                    }
                }
            }
        }
    }
    if {$judged == 0} {
        cannot_run "every port of $label has a later budget in $budget_sdc"
    }

    # Setup against the budget at SS only, hold against the minimum delay at
    # both corners
    if {$corner eq "SS"} {
        if {$worst_setup eq ""} {
            puts "FLAT budget $direction $label max $limit none - -"
        } else {
            set own [expr {$worst_own eq "" ? "-" : [format %.1f $worst_own]}]
            puts [format "FLAT budget %s %s max %s %.1f %s %s" $direction $label $limit {*}$worst_setup $own]
        }
    }
    if {$worst_hold eq ""} {
        puts "FLAT budget $direction $label min $hold_limit none - -"
    } else {
        puts [format "FLAT budget %s %s min %s %.1f %s -" $direction $label $hold_limit {*}$worst_hold]
    }
}
puts "FLAT budgets done"
