# ==========================================================================
# check_stage_db.tcl
# Database checks behind check_stage.tcl
# ==========================================================================

set stage_input $::env(CHECK_DB)
source flow/lib/load.tcl

set block [ord::get_db_block]
set die   [$block getDieArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks \
    -loops -multiple_clock
set setup_report [sta::redirect_string_end]

# An endpoint that only an asynchronous source reaches has no clocked check,
# so check_setup lists it, yet a set_max_delay bounds it
set section ""
foreach line [split $setup_report "\n"] {
    if {[regexp {^Warning: There (is|are) [0-9]+ (.*)\.$} $line -> verb what]} {
        set section $what
        continue
    }
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set bounded 0
    if {[string match "unconstrained endpoint*" $section]} {
        foreach path_end [find_timing_paths -to [get_pins $name] -path_delay max] {
            if {[$path_end is_path_delay]} {
                set bounded 1
            }
        }
    }
    if {$bounded} {
        puts "note: $name is bounded by a set_max_delay only"
    } else {
        puts "CHECK FAIL $section: $name"
    }
}

# --------------------------------------------------------------------------
# Macros: placed, inside the die, on the grid, apart
# --------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] == 0} {
    puts "CHECK FAIL macros: none found"
}

foreach inst $macros {
    set name [$inst getName]
    if {![$inst isPlaced]} {
        puts "CHECK FAIL macro $name is not placed"
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        puts "CHECK FAIL macro $name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        puts "CHECK FAIL macro $name is off the manufacturing grid"
    }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
            && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            puts "CHECK FAIL macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# --------------------------------------------------------------------------
# Supplies: every supply pin on a supply net, and a grid on every net
# --------------------------------------------------------------------------

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 20} {
                puts "CHECK FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$unconnected > 20} {
    puts "CHECK FAIL [expr {$unconnected - 20}] more supply pins are not on a supply net"
}

foreach type {POWER GROUND} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq $type} {
            lappend nets $net
        }
    }
    if {[llength $nets] == 0} {
        puts "CHECK FAIL no $type net"
    }
    foreach net $nets {
        if {[llength [$net getSWires]] == 0} {
            puts "CHECK FAIL supply net [$net getName] has no grid"
        }
    }
}

puts "CHECK END"
