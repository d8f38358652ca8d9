#!/usr/bin/env tclsh
# ==========================================================================
# check_stage.tcl
# Constraint, macro and supply gate on a placed database
# ==========================================================================

if {[llength $argv] != 2} {
    puts stderr "usage: check_stage.tcl DESIGN DATABASE"
    exit 2
}
lassign $argv design database
file mkdir build/checks
set log build/checks/${design}_stage.log

# The database script prints CHECK lines. OpenSTA prints a warning, with
# the SDC file and line, for every constraint whose objects it cannot find
# or that it ignores.
set status [catch {
    exec env DESIGN=$design CHECK_DB=$database \
        openroad -exit -no_init -threads 4 scripts/check_stage_db.tcl >& $log
} message]

set channel [open $log]
set lines [split [read $channel] "\n"]
close $channel

set failures {}
set finished 0
foreach line $lines {
    if {[regexp {^CHECK FAIL} $line]} {
        lappend failures $line
    } elseif {[regexp {^CHECK END} $line]} {
        set finished 1
    } elseif {[regexp {\[(WARNING|ERROR) STA-[0-9]+\].*(not found|no valid|ignored|unknown)} $line]} {
        lappend failures "constraint: $line"
    } elseif {[regexp {^\[ERROR} $line]} {
        lappend failures "tool: $line"
    }
}
if {$status != 0 || !$finished} {
    lappend failures "the database check did not finish (see $log)"
}

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures] > 0} {
    puts "check_stage $design: [llength $failures] failed"
    exit 1
}
puts "check_stage $design: passed"
