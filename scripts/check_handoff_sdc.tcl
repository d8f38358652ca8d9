#!/usr/bin/env tclsh
# ==========================================================================
# check_handoff_sdc.tcl
# Hand-off SDC against a sign-off run's port slacks
# ==========================================================================

# Run from the project root:
#   tclsh scripts/check_handoff_sdc.tcl build/handoff build/signoff/sad_cluster [LOGS]
# The run's top names the folder's netlist, parasitics and SDC files
# (sad_cluster.v, sad_cluster.spef, constraints/sad_cluster_func_ss.sdc or
# else constraints/sad_cluster_func.sdc for func at SS). LOGS defaults to
# FOLDER.check, beside the hand-off folder.

if {[llength $argv] < 2 || [llength $argv] > 3} {
    puts stderr "usage: check_handoff_sdc.tcl FOLDER SIGNOFF_RUN \[LOGS\]"
    exit 2
}
lassign $argv folder signoff logs
set folder  [file normalize $folder]
set signoff [file normalize $signoff]
if {$logs eq ""} {
    set logs $folder.check
}
set logs [file normalize $logs]
set session [file normalize scripts/handoff_timing.tcl]
set tolerance 1.0

set failures 0
proc fail {text} {
    global failures
    incr failures
    puts "FAIL $text"
}

proc cannot_run {text} {
    puts "FAIL cannot run: $text"
    puts "check_handoff_sdc: could not run"
    exit 1
}

proc read_file {path} {
    if {[catch {open $path} channel]} {
        cannot_run "cannot read $path"
    }
    set text [read $channel]
    close $channel
    return $text
}

# --------------------------------------------------------------------------
# Hand-off folder
# --------------------------------------------------------------------------

if {![file isdirectory $folder]} {
    cannot_run "no hand-off folder $folder"
}
if {![regexp {"top":\s*"([^"]+)"} [read_file $signoff/report.json] -> top]} {
    cannot_run "$signoff/report.json names no top"
}
foreach file [list $top.v $top.spef] {
    if {![file readable $folder/$file]} {
        cannot_run "the hand-off folder has no $file"
    }
}
file mkdir $logs

# Liberty of the blocks inside the cluster, not the cluster's own views
set libs {}
foreach lib [lsort [regexp -all -inline {\S+} [exec find $folder -name *.lib]]] {
    set name [string range $lib [string length $folder/] end]
    if {![string match ${top}_* [file tail $name]]} {
        lappend libs $name
    }
}
set sdcs [lsort [lmap sdc [regexp -all -inline {\S+} [exec find $folder -name *.sdc]] {string range $sdc [string length $folder/] end}]]
if {![llength $sdcs]} {
    cannot_run "the hand-off folder has no SDC"
}

# --------------------------------------------------------------------------
# Stand-alone text
# --------------------------------------------------------------------------

# Nothing may be sourced from outside the folder, and every port delay
# names its reference register
set references [dict create]
foreach sdc $sdcs {
    set command ""
    set number 0
    set delays 0
    foreach line [split [read_file $folder/$sdc] "\n"] {
        incr number
        append command $line "\n"
        if {[string index $line end] eq "\\" || ![info complete $command]} {
            continue
        }
        set text [string trim $command]
        set command ""
        if {$text eq "" || [string index $text 0] eq "#"} {
            continue
        }
        if {[regexp {^source\s+(\S+)} $text -> sourced]} {
            set path [file normalize [file join $folder $sourced]]
            if {[string first $folder/ $path] != 0} {
                fail "$sdc line $number sources $sourced, outside the hand-off folder"
            }
        }
        if {[regexp {/opt/signoff|at_mean_arrival|mean_clock_arrival} $text]} {
            fail "$sdc line $number uses the sign-off command's helper"
        }
        if {[regexp {^set_(input|output)_delay\s} $text]} {
            incr delays
            if {![regexp {\-reference_pin\s+\[get_pins\s+\{([^\}]+)\}\]} $text -> pin]} {
                fail "$sdc line $number: a port delay without a named reference register"
            } else {
                dict set references $sdc $pin 1
            }
        }
    }
    puts [format "%-40s %4d port delays, reference %s" $sdc $delays \
        [expr {[dict exists $references $sdc] ? [join [dict keys [dict get $references $sdc]] ", "] : "none"}]]
}

# --------------------------------------------------------------------------
# Sign-off port slacks
# --------------------------------------------------------------------------

# The sign-off run's sta.tsv gives each endpoint's worst slack with the
# start of that path, and each output port's own. An input port's slacks
# are those of the endpoints whose worst paths start at it.
proc signoff_slacks {mode corner sdc} {
    global signoff folder
    set table $signoff/timing/$mode/$corner/sta.tsv
    set inputs [dict create]
    set outputs [dict create]
    set rows {}
    set period ""
    foreach line [split [read_file $table] "\n"] {
        set fields [split $line "\t"]
        switch -- [lindex $fields 0] {
            clock {
                if {$period eq ""} {
                    set period [lrange $fields 1 2]
                }
            }
            port {
                if {[lindex $fields 2] eq "input"} {
                    dict set inputs [lindex $fields 1] 1
                }
            }
            slack {
                lassign $fields kind side check flag value end start
                lappend rows [list $side [expr {$flag eq "1"}] $value $end $start]
            }
        }
    }
    if {![llength $rows] || $period eq ""} {
        cannot_run "$table has no slack or no clock"
    }

    # The table's unit, from the first clock's period in the SDC
    lassign $period clock value
    if {![regexp "create_clock\\s+-name\\s+$clock\\s+-period\\s+(\\S+)" [read_file $folder/$sdc] -> written]} {
        cannot_run "$sdc does not create $clock, the sign-off run's first clock in $mode"
    }
    set scale [expr {$written / $value}]
    if {abs($scale - 1000) < 1e-3} {
        set scale 1000
    } elseif {abs($scale - 1) < 1e-6} {
        set scale 1
    } else {
        cannot_run "the period of $clock is $written in $sdc and $value in $table"
    }

    # An endpoint that two clocks capture has a row for each, and its slack
    # is the worse
    set result [dict create outputs {} endpoints {}]
    foreach row $rows {
        lassign $row side output value end start
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set value [expr {$value * $scale}]
        if {$output} {
            if {![dict exists $result outputs $end $check] || $value < [dict get $result outputs $end $check]} {
                dict set result outputs $end $check $value
            }
        } elseif {[dict exists $inputs $start]} {
            if {![dict exists $result endpoints $end $check]
                || $value < [lindex [dict get $result endpoints $end $check] 0]} {
                dict set result endpoints $end $check [list $value $start]
            }
        }
    }
    return $result
}

# --------------------------------------------------------------------------
# Sessions
# --------------------------------------------------------------------------

set modes [lsort [lmap path [glob -nocomplain -type d $signoff/timing/*] {file tail $path}]]
if {![llength $modes]} {
    cannot_run "the sign-off run $signoff has no timing folders"
}

set rows {}
set total_ports 0
set worst [list 0.0 "" "" "" ""]
foreach mode $modes {
    set corners {}
    foreach corner {SS TT FF} {
        if {[file isdirectory $signoff/timing/$mode/$corner]} {
            lappend corners $corner
        }
    }
    if {![llength $corners]} {
        fail "the sign-off run has no corner of $mode"
        continue
    }
    foreach corner $corners {
        set sdc constraints/${top}_${mode}_[string tolower $corner].sdc
        if {$sdc ni $sdcs} {
            set sdc constraints/${top}_$mode.sdc
        }
        if {$sdc ni $sdcs} {
            fail "the hand-off folder has no SDC for $mode at $corner (${top}_${mode}_[string tolower $corner].sdc or ${top}_$mode.sdc)"
            continue
        }
        set expected [signoff_slacks $mode $corner $sdc]
        set endpoint_file $logs/${mode}_${corner}_endpoints.txt
        set channel [open $endpoint_file w]
        puts $channel [join [dict keys [dict get $expected endpoints]] "\n"]
        close $channel

        set ::env(HANDOFF_TASK)       slacks
        set ::env(HANDOFF_FOLDER)     $folder
        set ::env(HANDOFF_TOP)        $top
        set ::env(HANDOFF_CORNER)     $corner
        set ::env(HANDOFF_NETLIST)    $top.v
        set ::env(HANDOFF_SPEF)       $top.spef
        set ::env(HANDOFF_LIBS)       $libs
        set ::env(HANDOFF_SDC)        $sdc
        set ::env(HANDOFF_ENDPOINTS)  $endpoint_file
        set ::env(HANDOFF_REFERENCES) [expr {[dict exists $references $sdc] ? [dict keys [dict get $references $sdc]] : {}}]
        set log $logs/${mode}_$corner.log
        catch {exec sta -no_init -no_splash -exit -threads 4 $session >& $log}

        set ports [dict create]
        set endpoints [dict create]
        set finished 0
        foreach line [split [read_file $log] "\n"] {
            if {[regexp {^HANDOFF slack (\S+) (\S+) (\S+)$} $line -> port setup hold]} {
                dict set ports $port [dict create setup $setup hold $hold]
            } elseif {[regexp {^HANDOFF endpoint (\S+) (\S+) (\S+)$} $line -> pin setup hold]} {
                dict set endpoints $pin [dict create setup $setup hold $hold]
            } elseif {[regexp {^HANDOFF endpoint (\S+) missing$} $line -> pin]} {
                fail "$mode $corner: endpoint $pin of the sign-off run is not in the hand-off netlist"
            } elseif {[regexp {^HANDOFF reference (\S+) (\S+)$} $line -> pin kind]} {
                if {$kind ne "register"} {
                    fail "$mode $corner: reference $pin is no register clock pin ($kind)"
                }
            } elseif {[regexp {^HANDOFF FAIL (.*)$} $line -> text]} {
                fail "$mode $corner: $text"
            } elseif {[regexp {^Error} $line] || [regexp {^Warning( \d+)?: \S+\.sdc line \d+, .*not found} $line]} {
                fail "$mode $corner: $line"
            } elseif {$line eq "HANDOFF done"} {
                set finished 1
            }
        }
        if {!$finished} {
            fail "$mode $corner: the session did not finish, see $log"
            continue
        }

        # Output ports by their own slack, input ports by the endpoints
        # that their worst paths reach
        set compared [dict create]
        set worst_here [list 0.0 "" ""]
        set items {}
        dict for {port checks} [dict get $expected outputs] {
            dict for {check value} $checks {
                lappend items $port $port $check $value [expr {[dict exists $ports $port] ? [dict get $ports $port $check] : "missing"}]
            }
        }
        dict for {pin checks} [dict get $expected endpoints] {
            dict for {check pair} $checks {
                lassign $pair value port
                if {![dict exists $ports $port]} {
                    lappend items $port $pin $check $value missing
                } elseif {[dict exists $endpoints $pin]} {
                    lappend items $port $pin $check $value [dict get $endpoints $pin $check]
                }
            }
        }
        foreach {port pin check want got} $items {
            set where [expr {$pin eq $port ? $port : "$port to $pin"}]
            if {$got eq "missing"} {
                fail "$mode $corner: port $port of the sign-off run is not in the hand-off netlist"
                continue
            }
            if {$got eq "none"} {
                fail "$mode $corner: $where has no $check path in the hand-off, [format %.3f $want] ps in sign-off"
                continue
            }
            dict set compared $port 1
            set difference [expr {$got - $want}]
            if {abs($difference) > abs([lindex $worst_here 0])} {
                set worst_here [list $difference $where $check]
            }
            if {abs($difference) > $tolerance} {
                fail "$mode $corner: $where $check slack $got ps in the hand-off, [format %.3f $want] ps in sign-off"
            }
        }
        if {[dict size $compared] == 0} {
            fail "$mode $corner: no port compared"
        }
        # Input ports that start no endpoint's worst path have no slack in
        # the sign-off run, and are listed in the log folder
        set channel [open $logs/${mode}_${corner}_uncompared.txt w]
        set uncompared 0
        dict for {port slacks} $ports {
            if {![dict exists $compared $port]} {
                puts $channel "$port [dict get $slacks setup] [dict get $slacks hold]"
                incr uncompared
            }
        }
        close $channel

        set count [dict size $compared]
        incr total_ports $count
        lappend rows [list $mode $corner $count $uncompared [dict size [dict get $expected outputs]] \
            [dict size [dict get $expected endpoints]] {*}$worst_here]
        if {abs([lindex $worst_here 0]) >= abs([lindex $worst 0])} {
            set worst [list [lindex $worst_here 0] $mode $corner [lindex $worst_here 1] [lindex $worst_here 2]]
        }
    }
}

# --------------------------------------------------------------------------
# Table and verdict
# --------------------------------------------------------------------------

puts ""
puts [format "%-6s %-6s %6s %7s %8s %10s %12s  %s" mode corner ports "no row" outputs endpoints "worst (ps)" "where"]
foreach row $rows {
    lassign $row mode corner count uncompared outputs endpoints difference where check
    puts [format "%-6s %-6s %6d %7d %8d %10d %+12.3f  %s %s" $mode $corner $count $uncompared $outputs $endpoints \
        $difference $where $check]
}
lassign $worst difference mode corner where check
set summary [format "%d ports over %d sessions, worst difference %+.3f ps (%s %s, %s %s)" \
    $total_ports [llength $rows] $difference $mode $corner $where $check]
if {$failures > 0} {
    puts "check_handoff_sdc: $summary, $failures failed"
    exit 1
}
puts "check_handoff_sdc: $summary, passed"
