# ==========================================================================
# patch_edits.tcl
# Parasitics and margins of the ECO patch sessions
# ==========================================================================

# Nets from the base's extraction, new nets from placement estimates. A
# base net whose pins the patch changed keeps its base extraction, which
# lacks its new pins (the reader warns for the pins that it no longer
# has), until the final stage extracts it.
proc patch_parasitics {} {
    suppress_message STA 1651
    read_layout_parasitics $::env(BASE_SPEF)
}

# Hold of the registers whose data or scan input the patch changed (the
# nets still without wires), to a margin that covers their new routes.
# Every other endpoint is repaired only where it misses, so that the base
# keeps its layout.
set patch_hold_ps 10
proc patch_hold_margin {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        foreach pin {D SI} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL" && [$net getWire] eq "NULL"} {
                lappend pins [get_pins [$inst getName]/CLK]
                break
            }
        }
    }
    set_clock_uncertainty -hold $::patch_hold_ps $pins
    puts "ECO: hold margin of $::patch_hold_ps ps on [llength $pins] registers"
}

# Base cells are dont_touch for repairs that size, and free for hold
# repair, which only inserts buffers but cannot put one ahead of a
# dont_touch cell's pin (RSZ-3009 on the new scan hop into a base flop)
proc base_dont_touch {value} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setDoNotTouch $value
        }
    }
}

# Base cells whose master the session changed, which must be none
proc check_base_masters {snapshot} {
    lassign $snapshot cells nets
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $cells $name]
            && [lindex [dict get $cells $name] 1] ne [[$inst getMaster] getName]} {
            puts "ECO: base cell $name changed to [[$inst getMaster] getName]"
            incr changed
        }
    }
    if {$changed} {
        error "ECO: $changed base cells resized"
    }
}
