# ==========================================================================
# handoff_timing.tcl
# One corner of a hand-off SDC in OpenSTA
# ==========================================================================

# Run by handoff_sdc.tcl and check_handoff_sdc.tcl, one mode and corner a
# session:
#   HANDOFF_TASK=slacks|arrivals HANDOFF_TOP=sad_cluster HANDOFF_CORNER=SS \
#   HANDOFF_NETLIST=... HANDOFF_SPEF=... HANDOFF_LIBS=... HANDOFF_SDC=... \
#   sta -no_init -no_splash -exit scripts/handoff_timing.tcl
# With HANDOFF_FOLDER the session works inside that folder, and every file
# that an SDC sources must lie in it.

proc cannot_run {text} {
    puts "HANDOFF FAIL $text"
    exit 1
}

foreach name {HANDOFF_TASK HANDOFF_TOP HANDOFF_CORNER HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_LIBS HANDOFF_SDC} {
    if {![info exists ::env($name)]} {
        cannot_run "$name is not set"
    }
}
set task   $::env(HANDOFF_TASK)
set corner $::env(HANDOFF_CORNER)
if {$corner ni {SS TT FF}} {
    cannot_run "corner $corner is none of SS, TT and FF"
}
if {$task ni {slacks arrivals}} {
    cannot_run "task $task is neither slacks nor arrivals"
}

# --------------------------------------------------------------------------
# Kit libraries
# --------------------------------------------------------------------------

# Standard cells of both threshold voltages at this corner, and the SRAMs,
# whose kit view is typical only
set kit_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach vt {LVT SLVT} {
        set found [glob -nocomplain $kit_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
        if {[llength $found] != 1} {
            cannot_run "[llength $found] kit Liberty files for $group $vt $corner, not one"
        }
        lappend libs {*}$found
    }
}
lappend libs {*}[lsort [glob -nocomplain $kit_dir/fakeregfile_*.lib]]

# --------------------------------------------------------------------------
# Design files
# --------------------------------------------------------------------------

if {[info exists ::env(HANDOFF_FOLDER)]} {
    set folder [file normalize $::env(HANDOFF_FOLDER)]
    cd $folder

    # An SDC of the hand-off must not reach outside the folder
    rename ::source ::handoff_source
    proc ::source {args} {
        global folder
        set file [file normalize [lindex $args end]]
        if {[string first $folder/ $file] != 0} {
            puts "HANDOFF FAIL an SDC sources $file, outside the hand-off folder"
            exit 1
        }
        uplevel 1 [list ::handoff_source {*}$args]
    }
}

# The block's own Liberty views of each corner end in _ss, _tt or _ff
foreach lib $::env(HANDOFF_LIBS) {
    if {[string match -nocase *_${corner}.lib $lib]} {
        lappend libs $lib
    }
}

foreach file [concat $libs $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)] {
    if {![file readable $file]} {
        cannot_run "$file is missing"
    }
}

# The kit's Liberty gives output pins timing groups, which OpenSTA reports
# line by line
suppress_msg 1212
foreach lib $libs {
    read_liberty $lib
}
foreach netlist $::env(HANDOFF_NETLIST) {
    read_verilog $netlist
}
link_design $::env(HANDOFF_TOP)
foreach spef $::env(HANDOFF_SPEF) {
    read_spef $spef
}
read_sdc $::env(HANDOFF_SDC)

# --------------------------------------------------------------------------
# Port slacks
# --------------------------------------------------------------------------

# Worst setup and hold slack of every path through each port, in ps. A
# port without a timed path gives none.
proc slack_text {port property} {
    set slack [get_property $port $property]
    if {$slack eq "" || abs($slack) > 1e20} {
        return none
    }
    return [format %.3f $slack]
}

if {$task eq "slacks"} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set count 0
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clock_ports} {
            continue
        }
        puts "HANDOFF slack $name [slack_text $port slack_max] [slack_text $port slack_min]"
        incr count
    }
    if {$count == 0} {
        cannot_run "no port was timed"
    }

    # Endpoints whose worst paths start at input ports
    if {[info exists ::env(HANDOFF_ENDPOINTS)]} {
        set channel [open $::env(HANDOFF_ENDPOINTS)]
        foreach name [split [read -nonewline $channel] "\n"] {
            set pin [get_pins -quiet $name]
            if {![llength $pin]} {
                set pin [get_ports -quiet $name]
            }
            if {[llength $pin] != 1} {
                puts "HANDOFF endpoint $name missing"
                continue
            }
            puts "HANDOFF endpoint $name [slack_text $pin slack_max] [slack_text $pin slack_min]"
        }
        close $channel
    }

    # Every reference pin must be the clock pin of a register
    set register_clocks [lmap pin [all_registers -clock_pins] {get_full_name $pin}]
    set references [expr {[info exists ::env(HANDOFF_REFERENCES)] ? $::env(HANDOFF_REFERENCES) : {}}]
    foreach name $references {
        if {![llength [get_pins -quiet $name]]} {
            puts "HANDOFF reference $name missing"
        } elseif {$name in $register_clocks} {
            puts "HANDOFF reference $name register"
        } else {
            puts "HANDOFF reference $name other"
        }
    }
}

# --------------------------------------------------------------------------
# Register clock arrivals
# --------------------------------------------------------------------------

# Late and early arrival in ps of the rising clock at one pin
proc clock_arrivals {pin clock} {
    set times {max {} min {}}
    foreach side {max min} {
        foreach vertex [$pin vertices] {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                set tag [$path tag]
                if {[string match "*(clock *" $tag] && [lindex $tag 3] eq $clock && [lindex $tag 4] eq "^"} {
                    dict lappend times $side [sta::time_sta_ui [$path arrival]]
                }
            }
            $paths finish
        }
    }
    if {![llength [dict get $times max]] || ![llength [dict get $times min]]} {
        return {}
    }
    return [list [tcl::mathfunc::max {*}[dict get $times max]] [tcl::mathfunc::min {*}[dict get $times min]]]
}

# Clock pins of the kit's flip-flops on the rising edge, without the
# macros, whose pins do not count towards the mean clock arrival
if {$task eq "arrivals"} {
    set clock $::env(HANDOFF_CLOCK)
    sta::find_requireds
    set count 0
    foreach pin [all_registers -clock_pins -rise_clock $clock] {
        if {![string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set times [clock_arrivals $pin $clock]
        if {![llength $times]} {
            continue
        }
        puts [format "HANDOFF arrival %s %.4f %.4f" [get_full_name $pin] {*}$times]
        incr count
    }
    if {$count == 0} {
        cannot_run "no register is clocked by $clock"
    }
}

puts "HANDOFF done"
