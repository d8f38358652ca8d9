# ==========================================================================
# patch_edits.tcl
# Parasitics and margins of the ECO patch sessions
# ==========================================================================

# Base nets from the base's extraction, every net the patch changed or
# added from placement estimates. The SPEF names pins that changed nets no
# longer have, and the reader warns once for each.
proc patch_parasitics {} {
    suppress_message STA 1651
    read_layout_parasitics $::env(BASE_SPEF)
}

# Registers that the patch added or rewired, from its report
set patch_registers {}
set channel [open $build/10_patch_eco.txt]
foreach line [split [read $channel] \n] {
    if {[regexp {^(added|changed) +(\S+)$} $line -> kind name]} {
        lappend patch_registers $name
    }
}
close $channel

# Hold of the registers that the patch added or rewired, to a margin that
# covers their new routes. Every base endpoint is repaired only where it
# misses, so that the base keeps its layout.
set patch_hold_ps 10
proc patch_hold_margin {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $::patch_registers $name] >= 0} {
            lappend pins [get_pins $name/CLK]
        }
    }
    set_clock_uncertainty -hold $::patch_hold_ps $pins
    puts "ECO: hold margin of $::patch_hold_ps ps on [llength $pins] registers"
}
