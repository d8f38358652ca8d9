#!/usr/bin/env tclsh
# ==========================================================================
# sim_reset_xprop.tcl
# Four-state reset simulation of the cluster netlist
# ==========================================================================

if {[llength $argv] < 2 || [llength $argv] > 3} {
    puts stderr "usage: sim_reset_xprop.tcl LEVEL NETLIST ?SLICE_NETLIST?"
    exit 2
}
lassign $argv level netlist slice_netlist
if {$level ne "sad_cluster"} {
    puts stderr "sim_reset_xprop: runs on sad_cluster with its slices linked in"
    exit 2
}

set root [file dirname [file dirname [file normalize [info script]]]]
set netlist [file normalize $netlist]
if {$slice_netlist eq ""} {
    set slice_netlist build/sad_slice/[file tail $netlist]
    set shown "[lindex $argv 1] with $slice_netlist"
    set slice_netlist $root/$slice_netlist
} else {
    set shown "[lindex $argv 1] with $slice_netlist"
    set slice_netlist [file normalize $slice_netlist]
}
foreach file [list $slice_netlist $netlist] {
    if {![file readable $file]} {
        puts "RESET $level FAIL: no netlist $file"
        exit 1
    }
}

set run $root/build/sim/reset_${level}_[file rootname [file tail $netlist]]
file delete -force $run
file mkdir $run

# ==========================================================================
# Cell models
# ==========================================================================

# LVT and SLVT copies of the kit's RVT models, renamed, without timing
# checks and with 10 ps on every flop and latch output (as in the scan
# simulation)
proc write_cell_models {file} {
    set kit $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
    set out [open $file w]
    puts $out "`timescale 1ns/1ps"
    foreach source [lsort [glob $kit/asap7sc7p5t_*_RVT_*.v]] {
        set fh [open $source]
        set text [read $fh]
        close $fh

        foreach block [regexp -all -inline {primitive\s.*?endprimitive} $text] {
            regexp {primitive\s+(\w+)} $block -> name
            if {![info exists seen($name)]} {
                set seen($name) 1
                puts $out $block
            }
        }

        foreach block [regexp -all -inline {\nmodule\s.*?\nendmodule} $text] {
            regsub {\s*// Timing.*endspecify\n} $block "\n" block
            regsub {\n\s*wire delayed_[^;]*;} $block {} block
            regsub -all {delayed_} $block {} block
            regsub {buf \((QN?), (int_fwire_IQN?)\)} $block {buf #0.01 (\1, \2)} block
            foreach vt {L SL} {
                puts $out [string map [list _ASAP7_75t_R _ASAP7_75t_$vt] $block]
            }
        }
    }
    foreach cell {TAPCELL FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        foreach vt {L SL} {
            puts $out "module ${cell}_ASAP7_75t_$vt;\nendmodule"
        }
    }
    close $out
}

set cell_file $run/cells.v
write_cell_models $cell_file

# ==========================================================================
# Simulation
# ==========================================================================

proc run_tool {log command} {
    set status [catch {exec {*}$command >& $log} message]
    if {$status} {
        puts "[file tail $log]: [lindex [split $message \n] 0]"
    }
    return $status
}

set models [lmap name {fakeregfile_128x64 fakeregfile_32x46 sad_sensor_env_pkg sad_thermal_sensor} {
    file join $root tb models $name.sv
}]
set compile [list iverilog -g2012 -o $run/reset.vvp -s sad_reset_xprop_tb \
    $cell_file {*}$models $slice_netlist $netlist $root/tests/cases/sad_reset_xprop_tb.sv]

set started [clock seconds]
if {[run_tool $run/compile.log $compile]} {
    puts "RESET $level FAIL: compile error, see $run/compile.log"
    exit 1
}
cd $run
set simulation_failed [run_tool $run/sim.log [list vvp -n $run/reset.vvp]]
set seconds [expr {[clock seconds] - $started}]

set fh [open $run/sim.log]
set sim_text [read $fh]
close $fh
if {$simulation_failed || ![regexp {RESET DONE (\d+) cycles, (\d+) unknown} $sim_text -> cycles unknown]} {
    puts "RESET $level FAIL: simulation did not finish, see $run/sim.log"
    exit 1
}

# ==========================================================================
# Result
# ==========================================================================

puts "RESET $level $shown"
puts "reset 16 cycles at 909 ps, judged from cycle 8 to cycle [expr {$cycles - 1}], run $seconds s"
set first {}
foreach {line cycle output} [regexp -all -inline -line {^UNKNOWN cycle (\d+) (\S+)} $sim_text] {
    puts "unknown from cycle $cycle: $output"
    lappend first "$output in cycle $cycle"
}
if {$unknown > 0 || [llength $first] > 0} {
    puts "RESET $level FAIL: $unknown unknown output samples, first [lindex $first 0]"
    exit 1
}
puts "RESET $level PASS"
