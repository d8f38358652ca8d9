# ==========================================================================
# eco.tcl
# Cluster ECO edits on its routed database
# ==========================================================================

# Slew and load on the extracted wires, for what the global route stage's
# margin leaves (25% let one 62-load net of the RS station over the limit
# in run r24; 40% left none in run r27). Nets the repair changes are
# estimated from global routes.
repair_design -slew_margin 5 -cap_margin 5
read_layout_parasitics $build/6_final.spef

# Setup, then hold, on the routed layout
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization 80 -sequence "vt_swap,sizeup"
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
# The SDC's setup uncertainty on the stations' clock gates takes the place
# of the clock's at every register behind them, so those registers have
# had no hold uncertainty in the flow. It is given again here.
set_clock_uncertainty -hold 8 [get_pins {u_xc_station/*u_gate.u_icg/CLK u_rs_station/*u_gate.u_icg/CLK}]

# Spine request data at the slice's budget. A slice's view changes these
# outputs 100 ps or more after its minimum budget allows, so hold repair
# left the lower slices' short paths into the XC station up to 18 ps over
# that budget at SS (run r42). For hold repair, each output's arc gets the
# earliest change that the slice's own sign-off accepts, in a session of
# the slice per corner. The timer derates an assigned delay like any other
# cell delay, so the early derate is divided out.
set early_derate 0.95
foreach {scene corner} {slow SS fast FF} {
    set arrivals [exec -ignorestderr env DESIGN=sad_slice CORNER=$corner LAYOUT=$::env(SLICE_STAGE) PORTS=spn_req_flit* \
        [info nameofexecutable] -exit -no_init -threads 4 flow/lib/budget_arrivals.tcl]
    set assigned 0
    foreach line [split $arrivals "\n"] {
        if {![regexp {^BUDGET (\S+) (\S+)$} $line -> port time]} {
            continue
        }
        foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
            set pin [get_pins -quiet $slice/$port]
            if {[llength $pin] != 1} {
                error "no single pin $slice/$port"
            }
            set_assigned_delay -cell -scene $scene -min -from [get_pins $slice/clk] -to $pin [expr {$time / $early_derate}]
            incr assigned
        }
    }
    puts "ECO: $assigned slice output arcs at their budget, $scene"
    if {$assigned == 0} {
        error "no budget arrivals of the slice at $corner"
    }
}

# Hold to 10 ps: the ECO routes every signal net again from global
# routes, which moved the slice's hold at FF from +8.2 to +6.7 ps (run
# r32), and r34's one miss (-8.4 ps at FF, the XC credit counter) had lost
# 21.5 ps between global routes and the routed layout.
set cluster_eco_hold_margin 10

# Hold repair puts its delay cells at the driver, which for the spine data
# is a slice pin up to 60 um from the station. There a delay cell drives
# the wire to the station, and on r43's first route 33 fF of it at 640 ps
# of slew, which the estimates before the route had not shown (setup at SS
# fell to -59.2 ps). Each delay cell is therefore moved beside the cells
# that it feeds, and the slice's own output buffer drives the wire, as
# before the repair. A second repair adds what the faster cells lack.
proc place_beside_loads {old_cells} {
    set block [ord::get_db_block]
    set moved 0
    foreach inst [$block getInsts] {
        if {[dict exists $old_cells [$inst getName]]} {
            continue
        }
        set sinks {}
        set frontier [list $inst]
        while {[llength $frontier]} {
            set next {}
            foreach cell $frontier {
                foreach iterm [$cell getITerms] {
                    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
                        continue
                    }
                    foreach load [[$iterm getNet] getITerms] {
                        set owner [$load getInst]
                        if {$owner eq $cell} {
                            continue
                        }
                        if {[dict exists $old_cells [$owner getName]]} {
                            lappend sinks [$owner getLocation]
                        } else {
                            lappend next $owner
                        }
                    }
                }
            }
            set frontier $next
        }
        if {![llength $sinks]} {
            continue
        }
        set x [expr {round([tcl::mathop::+ {*}[lmap point $sinks {lindex $point 0}]] / double([llength $sinks]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $sinks {lindex $point 1}]] / double([llength $sinks]))}]
        $inst setLocation $x $y
        incr moved
    }
    return $moved
}

foreach pass {1 2} {
    set old_cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set old_cells [$inst getName] 1
    }
    repair_timing -hold -hold_margin $cluster_eco_hold_margin -max_buffer_percent 10 -max_utilization 80
    puts "ECO: hold pass $pass, [place_beside_loads $old_cells] delay cells moved beside their loads"
    place_changed $snapshot
    read_layout_parasitics $build/6_final.spef
}
repair_design -slew_margin 5 -cap_margin 5

# The views' own arcs again for the reports
proc spine_data_hold {} {
    set ends [find_timing_paths -path_delay min -through [get_pins {u_slice*/spn_req_flit[*]}]]
    return [format %.1f [get_property [lindex $ends 0] slack]]
}
puts "ECO: hold of the spine data at the slices' budget [spine_data_hold] ps"
sta::remove_delay_slew_annotations
puts "ECO: hold of the spine data from the slices' views [spine_data_hold] ps"
