#!/usr/bin/env tclsh
# ==========================================================================
# handoff_sdc.tcl
# Stand-alone hand-off SDC with a named reference register
# ==========================================================================

# Run from the project root:
#   tclsh scripts/handoff_sdc.tcl -top sad_cluster -signoff build/signoff/sad_cluster \
#       -netlist build/sad_cluster/9_eco.v -spef build/sad_cluster/9_eco.spef \
#       -libs {build/sad_slice/sad_slice_ss.lib ...} -out build/handoff_sdc \
#       func=constraints/sad_cluster_func.sdc shift=constraints/sad_cluster_shift.sdc
# MODE=SDC:PART times the mode with SDC and writes only what PART sets.
# With -by_corner each corner gets a file of its own (NAME_ss.sdc), with the
# register that the sign-off run took at that corner.

proc cannot_run {text} {
    puts "FAIL cannot run: $text"
    puts "handoff_sdc: no SDC written"
    exit 1
}

array set option {-top "" -signoff "" -netlist "" -spef "" -libs "" -out ""}
set by_corner 0
set specs {}
for {set index 0} {$index < [llength $argv]} {incr index} {
    set word [lindex $argv $index]
    if {$word eq "-by_corner"} {
        set by_corner 1
    } elseif {[info exists option($word)]} {
        incr index
        set option($word) [lindex $argv $index]
    } elseif {[regexp {^(\w+)=([^:]+)(?::(.+))?$} $word -> mode sdc part]} {
        lappend specs [list $mode $sdc [expr {$part eq "" ? $sdc : $part}]]
    } else {
        cannot_run "unknown argument $word"
    }
}
foreach name [array names option] {
    if {$option($name) eq "" && $name ni {-libs -spef}} {
        cannot_run "$name is not given"
    }
}
if {![llength $specs]} {
    cannot_run "no MODE=SDC given"
}
set root [pwd]
set work $option(-out)/work
file mkdir $work

# --------------------------------------------------------------------------
# Constraint files as statements
# --------------------------------------------------------------------------

# {first last comment kind} of each top-level statement, lines counted from
# 1. A comment belongs to the statement right below it; the file's ruled
# banner belongs to none.
proc statements {file} {
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    set result {}
    set comment {}
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        set trimmed [string trim $line]
        if {$trimmed eq ""} {
            set comment {}
            continue
        }
        if {[string index $trimmed 0] eq "#"} {
            lappend comment $line
            continue
        }
        set first $index
        set command $line
        while {([string index $line end] eq "\\" || ![info complete $command]) && $index < [llength $lines] - 1} {
            incr index
            set line [lindex $lines $index]
            append command "\n" $line
        }
        if {[lsearch -regexp $comment {^#\s*=+\s*$}] >= 0} {
            set comment {}
        }
        regexp {^\s*(\S+)} $command -> kind
        lappend result [list [expr {$first + 1}] [expr {$index + 1}] $comment $kind]
        set comment {}
    }
    return $result
}

# Banner description of a constraint file, its third line
proc description {file} {
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    if {![regexp {^#\s*=+\s*$} [lindex $lines 0]] || ![regexp {^#\s*(\S.*)$} [lindex $lines 2] -> text]} {
        cannot_run "$file has no banner"
    }
    return $text
}

# --------------------------------------------------------------------------
# Recording interpreter
# --------------------------------------------------------------------------

# The SDC runs in an interpreter of its own, in which every SDC command is
# recorded with its arguments rather than executed, and object queries
# return their own text. Tcl variables, loops and branches are resolved
# that way, so the written file holds plain SDC commands only. The sign-off
# command's helper is not read: its at_mean_arrival gives the words of a
# reference pin, which is filled in later.
set reference_token @REFERENCE@
set object_mark     \x01

proc quote {text} {
    global object_mark
    if {[string index $text 0] eq $object_mark} {
        return [string range $text 1 end]
    }
    if {[regexp {^[-+\w.*/:]+$} $text]} {
        return $text
    }
    return "{$text}"
}

proc object {command args} {
    global object_mark
    return "$object_mark\[[join [concat $command [lmap arg $args {quote $arg}]]]\]"
}

proc record {frame command args} {
    global records
    if {![dict exists $frame file] || ![dict exists $frame line]} {
        cannot_run "$command is called from no file line"
    }
    lappend records [list [file normalize [dict get $frame file]] [dict get $frame line] $command $args]
    return ""
}

proc reference {clock} {
    global reference_clock reference_token object_mark
    if {[info exists reference_clock] && $reference_clock ne $clock} {
        cannot_run "budgets count from the mean arrival of both $reference_clock and $clock"
    }
    set reference_clock $clock
    return [list -clock $clock -reference_pin "$object_mark\[get_pins {$reference_token}\]"]
}

proc refuse {name args} {
    cannot_run "the SDC calls $name, which the hand-off SDC cannot state"
}

proc run_sdc {sdc} {
    global records root
    set records {}
    set child [interp create]
    interp alias $child record    {} record
    interp alias $child object    {} object
    interp alias $child reference {} reference
    interp alias $child refuse    {} refuse
    interp alias $child cannot_run {} cannot_run
    $child eval [list set root $root]
    $child eval {
        rename source tcl_source

        # Files of the project are read, the sign-off helper is replaced,
        # and any other outside file stops the run
        proc source {file} {
            global root
            set path [file normalize $file]
            if {$path eq "/opt/signoff/sdc.tcl"} {
                proc ::at_mean_arrival {clock} { reference $clock }
                proc ::mean_clock_arrival {args} { refuse mean_clock_arrival }
                return
            }
            if {[string first $root/ $path] != 0} {
                cannot_run "the SDC sources $file, outside the project"
            }
            uplevel #0 [list tcl_source $file]
        }

        proc unknown {command args} {
            if {[string match get_* $command] || [string match all_* $command]} {
                return [object $command {*}$args]
            }
            record [info frame -1] $command {*}$args
        }
    }
    if {[catch {$child eval [list source $sdc]} message]} {
        cannot_run "$sdc: $message"
    }
    interp delete $child
    return $records
}

# --------------------------------------------------------------------------
# Writer
# --------------------------------------------------------------------------

# The comment of a recorded command is that of its statement or of the
# nearest statement above it in the same file. A comment above a branch or
# loop covers that statement alone.
proc comment_of {file line} {
    global parsed
    if {![info exists parsed($file)]} {
        set parsed($file) [statements $file]
    }
    set found -1
    set index 0
    foreach statement $parsed($file) {
        if {[lindex $statement 0] <= $line && $line <= [lindex $statement 1]} {
            set found $index
        }
        incr index
    }
    if {$found < 0} {
        cannot_run "$file line $line lies in no statement"
    }
    for {set index $found} {$index >= 0} {incr index -1} {
        lassign [lindex $parsed($file) $index] first last comment kind
        if {$index != $found && $kind in {if foreach for while switch}} {
            continue
        }
        if {[llength $comment]} {
            return [list "$file:$first" $comment]
        }
    }
    return [list "$file:none" {}]
}

# Words of each group's lines are padded to a common width where the
# lines have the same number of words
proc aligned {lines} {
    set by_count [dict create]
    foreach words $lines {
        dict lappend by_count [llength $words] $words
    }
    set widths [dict create]
    dict for {count group} $by_count {
        for {set column 0} {$column < $count - 1} {incr column} {
            dict set widths $count $column [tcl::mathfunc::max {*}[lmap words $group {string length [lindex $words $column]}]]
        }
    }
    set result {}
    foreach words $lines {
        set count [llength $words]
        set text ""
        for {set column 0} {$column < $count - 1} {incr column} {
            append text [format "%-*s " [dict get $widths $count $column] [lindex $words $column]]
        }
        lappend result [string trimright "$text[lindex $words end]"]
    }
    return $result
}

proc write_constraints {path records part pin note whole {title "for chip integration"}} {
    global reference_token root
    set name [file tail $path]
    set rule "# [string repeat = 74]"
    set text "$rule\n# $name\n# [description $part], $title\n$rule\n\n"
    foreach line $note {
        append text [string trimright "# $line"] "\n"
    }
    append text "\nset_units -time ps -capacitance fF\n"

    set group ""
    set lines {}
    set emitted [dict create]
    set part [file normalize $part]
    foreach entry $records {
        lassign $entry file line command arguments
        if {$file ne $part && !$whole} {
            continue
        }
        lassign [comment_of $file $line] key comment
        if {$key ne $group} {
            if {[llength $lines]} {
                append text [join [aligned $lines] "\n"] "\n"
            }
            set lines {}
            append text "\n"
            if {![dict exists $emitted $key]} {
                foreach comment_line $comment {
                    append text [string trim $comment_line] "\n"
                }
                dict set emitted $key 1
            }
            set group $key
        }
        set words [list $command]
        foreach argument $arguments {
            lappend words [string map [list $reference_token $pin] [quote $argument]]
        }
        lappend lines $words
    }
    if {[llength $lines]} {
        append text [join [aligned $lines] "\n"] "\n"
    }
    if {$whole} {
        append text "\n# Built clock trees\nset_propagated_clock \[all_clocks\]\n"
    }
    file mkdir [file dirname $path]
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# --------------------------------------------------------------------------
# Reference pins of the sign-off run
# --------------------------------------------------------------------------

# The sign-off run names, in each mode and corner, the register whose clock
# arrives nearest the mean over the registers
proc signoff_reference {folder mode corner} {
    set constraints $folder/timing/$mode/$corner/effective.sdc
    if {[catch {open $constraints} channel]} {
        cannot_run "no sign-off constraints $constraints"
    }
    set text [read $channel]
    close $channel
    set pins [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]*\}\]} $text]]
    if {[llength $pins] != 1 || ![regexp {\{([^\}]*)\}} [lindex $pins 0] -> pin]} {
        cannot_run "[llength $pins] reference pins in $constraints, not one"
    }
    return $pin
}

# Items joined as in a sentence: A, B and C
proc listed {items} {
    if {[llength $items] < 2} {
        return [join $items]
    }
    return "[join [lrange $items 0 end-1] {, }] and [lindex $items end]"
}

# Lines of at most 74 characters
proc wrap {text} {
    set lines {}
    set line ""
    foreach word [regexp -all -inline {\S+} $text] {
        if {$line ne "" && [string length "$line $word"] > 74} {
            lappend lines $line
            set line $word
        } else {
            set line [string trimleft "$line $word"]
        }
    }
    lappend lines $line
    return $lines
}

# Clock arrivals at every register in one session: {pin {late early}}
proc arrivals {sdc corner clock log} {
    global option
    set ::env(HANDOFF_TASK)    arrivals
    set ::env(HANDOFF_TOP)     $option(-top)
    set ::env(HANDOFF_CORNER)  $corner
    set ::env(HANDOFF_NETLIST) $option(-netlist)
    set ::env(HANDOFF_SPEF)    $option(-spef)
    set ::env(HANDOFF_LIBS)    $option(-libs)
    set ::env(HANDOFF_SDC)     $sdc
    set ::env(HANDOFF_CLOCK)   $clock
    catch {exec sta -no_init -no_splash -exit -threads 4 scripts/handoff_timing.tcl >& $log}
    set channel [open $log]
    set lines [split [read $channel] "\n"]
    close $channel
    set result [dict create]
    set finished 0
    foreach line $lines {
        if {[regexp {^HANDOFF arrival (\S+) (\S+) (\S+)$} $line -> pin late early]} {
            dict set result $pin [list $late $early]
        } elseif {[regexp {^HANDOFF FAIL (.*)$} $line -> text]} {
            cannot_run "$corner: $text, see $log"
        } elseif {$line eq "HANDOFF done"} {
            set finished 1
        }
    }
    if {!$finished} {
        cannot_run "the $corner session did not finish, see $log"
    }
    return $result
}

# --------------------------------------------------------------------------
# Each mode
# --------------------------------------------------------------------------

foreach spec $specs {
    lassign $spec mode sdc part
    unset -nocomplain reference_clock
    set records [run_sdc $sdc]
    set whole [expr {$sdc eq $part}]
    if {![info exists reference_clock]} {
        cannot_run "$sdc counts no budget from the mean clock arrival"
    }

    set corners {}
    foreach corner {SS TT FF} {
        if {[file isdirectory $option(-signoff)/timing/$mode/$corner]} {
            lappend corners $corner
        }
    }
    if {![llength $corners]} {
        cannot_run "the sign-off run $option(-signoff) has no timing of $mode"
    }
    set pins [dict create]
    foreach corner $corners {
        dict set pins $corner [signoff_reference $option(-signoff) $mode $corner]
    }

    set level [expr {$option(-top) eq "sad_cluster" ? "cluster" : "slice"}]
    set from [expr {$whole ? "$sdc and the files that it sources," : "$part, as $sdc reads it,"}]
    set written [wrap "Written by scripts/handoff_sdc.tcl from $from with every\
        variable and branch resolved, so that the file stands alone. Times are in ps\
        and capacitances in fF."]

    # A file for each corner, with the sign-off run's own register
    if {$by_corner} {
        foreach corner $corners {
            set pin [dict get $pins $corner]
            set others [lsearch -all -inline -not $corners $corner]
            set note [concat $written [list ""] [wrap "The port budgets count from the mean clock\
                arrival at the $level's registers at $corner, for which they name the clock\
                pin of the register that the $level's sign-off run took as its mean in\
                $mode at $corner, $pin. The files for [listed $others] name the registers\
                of those corners, so that each file gives the sign-off run's port slacks\
                at its own corner."]]
            set path $option(-out)/[file rootname $part]_[string tolower $corner].sdc
            write_constraints $path $records $part $pin $note $whole "at $corner"
            puts "handoff_sdc: $path, $mode $corner, reference $pin"
        }
        continue
    }

    # One register must serve every corner. Where the sign-off run took
    # different registers, the one is chosen whose clock arrives closest
    # to each corner's, early and late.
    set distinct [lsort -unique [dict values $pins]]
    if {[info exists choice($mode,$sdc)]} {
        lassign $choice($mode,$sdc) chosen offsets spread
    } elseif {[llength $distinct] == 1} {
        set chosen [lindex $distinct 0]
        set offsets [lmap corner $corners {list $corner +0.00}]
        set spread 0.0
    } else {
        set measured [dict create]
        set targets  [dict create]
        foreach corner $corners {
            set draft $work/${mode}_$corner.sdc
            write_constraints $draft $records $sdc [dict get $pins $corner] {} 1
            dict set measured $corner [arrivals $draft $corner $reference_clock $work/${mode}_${corner}_arrivals.log]
            set own [dict get $pins $corner]
            if {![dict exists $measured $corner $own]} {
                cannot_run "the sign-off reference $own of $mode $corner is no register clocked by $reference_clock"
            }
            dict set targets $corner [dict get $measured $corner $own]
        }
        set best ""
        dict for {pin times} [dict get $measured [lindex $corners 0]] {
            set worst 0.0
            foreach corner $corners {
                if {![dict exists $measured $corner $pin]} {
                    set worst Inf
                    break
                }
                foreach time [dict get $measured $corner $pin] target [dict get $targets $corner] {
                    set worst [expr {max($worst, abs($time - $target))}]
                }
            }
            if {$best eq "" || $worst < $best_worst} {
                set best $pin
                set best_worst $worst
            }
        }
        if {$best eq ""} {
            cannot_run "no register of $mode is timed at every corner"
        }
        if {$best_worst > 0.5} {
            cannot_run "no register of $mode arrives within 0.5 ps of the sign-off references at every corner\
                (closest: $best, [format %.2f $best_worst] ps)"
        }
        set chosen $best
        set spread $best_worst
        set offsets [lmap corner $corners {
            list $corner [format %+.2f [expr {[lindex [dict get $measured $corner $best] 0] - [lindex [dict get $targets $corner] 0]}]]
        }]
    }

    set choice($mode,$sdc) [list $chosen $offsets $spread]

    # Note below the banner
    set note [concat $written [list ""]]
    set text "The port budgets count from the mean clock arrival at the $level's\
        registers, for which they name the clock pin of one register, $chosen."
    if {[llength $distinct] == 1} {
        append text " The $level's sign-off run took the same register as its mean in\
            $mode at [listed $corners]."
    } else {
        set where [listed [lmap pair $offsets {join $pair " "}]]
        append text " The $level's sign-off run took another register at each corner in\
            $mode, and this one's clock arrives closest to theirs, early and late. Its\
            late arrival less theirs is $where (ps), and no arrival differs by more\
            than [format %.2f $spread] ps."
    }
    lappend note {*}[wrap $text]
    write_constraints $option(-out)/$part $records $part $chosen $note $whole
    puts "handoff_sdc: $option(-out)/$part, $mode, reference $chosen, late offsets $offsets ps, largest [format %.2f $spread] ps"
}
