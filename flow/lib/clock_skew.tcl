# ==========================================================================
# clock_skew.tcl
# Port registers' clock arrival against the mean
# ==========================================================================

source flow/lib/clock_balance.tcl

# Clock pins of the registers on the paths of the data ports: each register
# that an input reaches and each register from which an output is reached.
# Blocks are left out, since the port budgets count from the mean of the
# registers around them.
proc port_register_clock_pins {skip_ports} {
    set registers [dict create]
    foreach port [get_ports -filter "direction == input"] {
        if {[get_name $port] ni $skip_ports} {
            foreach pin [get_fanout -from $port -endpoints_only -flat] {
                dict set registers [$pin instance] 1
            }
        }
    }
    foreach port [get_ports -filter "direction == output"] {
        foreach pin [get_fanin -to $port -startpoints_only -flat] {
            if {[$pin instance] ne "NULL"} {
                dict set registers [$pin instance] 1
            }
        }
    }
    set clock_pins {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[dict exists $registers [$pin instance]]
            && ![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            lappend clock_pins $pin
        }
    }
    return $clock_pins
}

# Clock pins that arrive more than the tolerance before the target get
# delay buffers ahead of them, one per early leaf in each of up to four
# rounds, with one parasitic estimate a round. Times in ps at the slow
# corner; estimate is the command that updates the parasitics. Returns the
# buffers kept and the leaves that were early.
proc delay_early_leaves {clock pins target tolerance buffer_cell estimate} {
    set early [dict create]
    foreach pin $pins {
        if {[arrival_at $pin $clock] - $target < -$tolerance} {
            dict lappend early [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
        }
    }
    set leaves [dict size $early]

    set kept 0
    for {set round 0} {$round < 4 && [dict size $early] > 0} {incr round} {
        set trials {}
        dict for {leaf leaf_pins} $early {
            set before [tcl::mathfunc::min {*}[lmap pin $leaf_pins {expr {[arrival_at $pin $clock] - $target}}]]
            set iterms [lmap pin $leaf_pins {sta::sta_to_db_pin $pin}]
            set old_net [[lindex $iterms 0] getNet]
            set base [string map {/ _ . _ \[ _ \] _ \\ {}} $leaf]_$round
            insert_buffer -buffer_cell $buffer_cell -load_pins $leaf_pins \
                -buffer_name ${base}_skew -net_name ${base}_skewed
            lappend trials [list $leaf $leaf_pins $iterms $old_net $before]
        }
        {*}$estimate

        # A buffer that leaves its pins further from the target, as a long
        # wire to it can, is taken out again and its leaf left as it was
        set next [dict create]
        set removed 0
        foreach trial $trials {
            lassign $trial leaf leaf_pins iterms old_net before
            set offsets [lmap pin $leaf_pins {expr {[arrival_at $pin $clock] - $target}}]
            set worst [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
            if {$worst >= -$before} {
                set new_net [[lindex $iterms 0] getNet]
                foreach iterm [$new_net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set buffer [$iterm getInst]
                    }
                }
                foreach iterm $iterms {
                    $iterm disconnect
                    $iterm connect $old_net
                }
                foreach iterm [$buffer getITerms] {
                    $iterm disconnect
                }
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $new_net
                incr removed
                continue
            }
            incr kept
            if {[tcl::mathfunc::min {*}$offsets] < -$tolerance} {
                dict set next $leaf $leaf_pins
            }
        }
        if {$removed > 0} {
            {*}$estimate
        }
        set early $next
    }
    return [list $kept $leaves]
}

# Port registers clocked more than the tolerance before the registers'
# mean are delayed. Late ones are only counted: moving their leaves up the
# tree or sizing them up loaded the trunk and left other registers later
# (run r14).
# Registers of another clock, the slice's sensor-clock flops, are left out.
proc balance_port_registers {clock tolerance skip_ports buffer_cell estimate} {
    set mean [sta::time_sta_ui [dict get [lindex [::clock_arrival::measure $clock] 2] slow]]
    set pins {}
    foreach pin [port_register_clock_pins $skip_ports] {
        if {$clock in [lmap c [get_property $pin clocks] {get_name $c}]} {
            lappend pins $pin
        }
    }
    set late 0
    foreach pin $pins {
        if {[arrival_at $pin $clock] - $mean > $tolerance} {
            incr late
        }
    }
    lassign [delay_early_leaves $clock $pins $mean $tolerance $buffer_cell $estimate] inserted leaves
    puts [format "Clock %s port registers: mean %.1f ps, %d delay buffers on %d early leaves, %d registers late" \
        $clock $mean $inserted $leaves $late]
}

# The registers of one unit brought within the tolerance of its output
# registers, so that its internal hold does not rest on data-path delay
proc balance_unit_leaves {clock unit output_pattern tolerance buffer_cell estimate} {
    set outputs {}
    set others {}
    foreach pin [sta::all_registers -clock_pins] {
        set name [get_full_name [$pin instance]]
        if {[string match $unit/$output_pattern $name]} {
            lappend outputs $pin
        } elseif {[string match $unit/* $name]} {
            lappend others $pin
        }
    }
    if {[llength $outputs] == 0} {
        error "no output registers $unit/$output_pattern"
    }
    set sum 0.0
    foreach pin $outputs {
        set sum [expr {$sum + [arrival_at $pin $clock]}]
    }
    set target [expr {$sum / [llength $outputs]}]
    lassign [delay_early_leaves $clock $others $target $tolerance $buffer_cell $estimate] inserted leaves
    puts [format "Clock %s unit %s: outputs at %.1f ps, %d delay buffers on %d early leaves of %d registers" \
        $clock $unit $target $inserted $leaves [llength $others]]
}
