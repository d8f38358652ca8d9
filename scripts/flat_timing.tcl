# ==========================================================================
# flat_timing.tcl
# Flat timing of the cluster with its slices, one session
# ==========================================================================

# One mode and one corner a session, run from the project root by
# scripts/flat_timing_run.tcl:
#   FLAT_MODE=func FLAT_CORNER=SS SLICE_NETLIST=... CLUSTER_NETLIST=... \
#   SLICE_SPEF=... CLUSTER_SPEF=... sta -no_init -no_splash -exit scripts/flat_timing.tcl
# PARASITICS=none times placed netlists without SPEF, as a preview.

source flow/lib/asap7.tcl
source flow/sad_slice/setup.tcl

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set with_parasitics [expr {![info exists ::env(PARASITICS)] || $::env(PARASITICS) ne "none"}]

proc cannot_run {text} {
    puts "FLAT FAIL cannot run: $text"
    exit 1
}

set inputs [list $::env(SLICE_NETLIST) $::env(CLUSTER_NETLIST) constraints/sad_cluster_$mode.sdc]
if {$with_parasitics} {
    lappend inputs $::env(SLICE_SPEF) $::env(CLUSTER_SPEF)
}
foreach file $inputs {
    if {![file exists $file]} {
        cannot_run "$file is missing"
    }
}

# --------------------------------------------------------------------------
# Libraries of one corner
# --------------------------------------------------------------------------

set macro_libs [dict get [dict create SS $macro_libs_slow FF $macro_libs_fast] $corner]

# The kit's Liberty gives output pins timing groups, which OpenSTA reports
# line by line
suppress_msg 1212
foreach lib [concat [dict get $std_libs $corner LVT] [dict get $std_libs $corner SLVT] $macro_libs] {
    read_liberty $lib
}

# --------------------------------------------------------------------------
# Netlists and parasitics
# --------------------------------------------------------------------------

# The slice's Liberty view is not read, so sad_slice links to its netlist
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(CLUSTER_NETLIST)
link_design sad_cluster

set slices {u_slice0 u_slice1 u_slice2 u_slice3}
if {$with_parasitics} {
    read_spef $::env(CLUSTER_SPEF)
    foreach slice $slices {
        read_spef -path $slice $::env(SLICE_SPEF)
    }
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# The sign-off clocks are propagated through the built trees. The placed
# cluster has no tree yet, so the preview keeps its clocks ideal.
set ::clock_tree_built $with_parasitics
if {[info exists ::env(FLAT_REFERENCE_PIN)]} {
    set ::cluster_reference_pin $::env(FLAT_REFERENCE_PIN)
}
read_sdc constraints/sad_cluster_$mode.sdc
if {$with_parasitics} {
    set_propagated_clock [all_clocks]
}

# The cluster's SDC cuts setup into the slices' scan inputs in func with
# -to, since the slice's timing model ends paths at those pins. Here they
# are hierarchical pins that paths pass through, so the same cut is given
# with -through.
if {$mode eq "func"} {
    set_false_path -setup -through [get_pins {u_slice*/scan_in[*]}]
}

# Inside the slices: the SRAMs' typical-only view gets 10%, and the
# sensor's asynchronous outputs keep the slice's own bound
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_32x46}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_32x46}]

# The bounds of the slice's sensor SDC, given here pin by pin. That file
# also sets the slice's input delays on sns_start and sns_trim, which are
# ports only in the slice alone; flat timing times the readout's paths to
# them instead, and sourcing the file per instance stopped the session
# (run r32).
foreach slice $slices {
    set sensor_outputs [get_pins [list $slice/u_sensor/done $slice/u_sensor/code\[*\]]]
    set_max_delay 909 -ignore_clock_latency -from $sensor_outputs
    set_false_path -hold -from $sensor_outputs
}

# --------------------------------------------------------------------------
# Annotation
# --------------------------------------------------------------------------

set folder $::env(FLAT_OUT)
file mkdir $folder
set report $folder/${mode}_$corner.rpt

if {$with_parasitics} {
    report_parasitic_annotation -report_unannotated > $folder/${mode}_${corner}_annotation.rpt
    set channel [open $folder/${mode}_${corner}_annotation.rpt]
    set annotation [read $channel]
    close $channel
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        cannot_run "the annotation report of $mode $corner cannot be read"
    }

    # A driver whose output reaches no pin, such as the tree builder's dummy
    # loads, has no wire to annotate
    set listed   0
    set dangling 0
    foreach line [split $annotation "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        incr listed
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        if {[llength [get_pins -quiet $name]] == 1
            && ([llength $net] == 0 || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0)} {
            incr dangling
        }
    }
    if {$listed != $unannotated + $partial} {
        cannot_run "the annotation report of $mode $corner lists $listed drivers for [expr {$unannotated + $partial}]"
    }
    puts "FLAT dangling $dangling"
    puts "FLAT unannotated [expr {$unannotated + $partial - $dangling}]"
} else {
    puts "FLAT unannotated none-read"
}

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

# Worst time of a pin over its timing tags in ps, for data (clock "") or
# for the network of one clock. Data that reaches no constrained endpoint,
# such as a path cut by a false path, is left out, so the required times
# must have been found.
proc pin_time {pin side quantity clock edges} {
    set values {}
    foreach edge [expr {$edges eq "both" ? {rise fall} : $edges}] {
        foreach vertex [$pin vertices] {
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                set tag [$path tag]
                set on_clock [string match "*(clock *" $tag]
                if {$clock eq "" ? $on_clock : !$on_clock || [lindex $tag 3] ne $clock} {
                    continue
                }
                if {$clock eq "" && abs([$path required]) >= 1e-6} {
                    continue
                }
                lappend values [sta::time_sta_ui [$path $quantity]]
            }
            $paths finish
        }
    }
    if {![llength $values]} {
        return ""
    }
    set latest [expr {($quantity eq "arrival") == ($side eq "max")}]
    return [expr {$latest ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
}

# Worst slack over the path groups of some paths, printed for the run
# script, and their worst paths into the report
proc judge {name arguments} {
    global report
    foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$arguments]
        if {[llength $ends] == 0} {
            puts "FLAT $check $name none"
            continue
        }
        set slack [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
        puts [format "FLAT %s %s %.1f" $check $name $slack]
        report_checks -path_delay $delay -group_path_count 3 -fields {capacitance slew fanout} \
            -digits 1 {*}$arguments >> $report
    }
}

set channel [open $report w]
puts $channel "Flat timing of sad_cluster, mode $mode, corner $corner"
close $channel

# Worst paths overall
judge overall {}
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay min -group_path_count 20 -format end >> $report

# Sensor's sampled interface: readout registers to the slice ports, and
# the slice's retiming flops to the sensor's start and trim pins
judge sensor_ports [list -through [get_pins [concat {*}[lmap slice $slices {list $slice/sns_start $slice/sns_trim*}]]]]
judge sensor_pins  [list -to [get_pins [concat {*}[lmap slice $slices {list $slice/u_sensor/start $slice/u_sensor/trim*}]]]]
judge sensor_code  [list -through [get_pins [concat {*}[lmap slice $slices {list $slice/sns_code* $slice/sns_valid}]]]]

# Spine request route from each upper slice to the bottom stations
foreach slice {u_slice2 u_slice3} {
    judge ${slice}_spine [list -through [get_pins "$slice/spn_req_vld $slice/spn_req_flit*"]]
    judge ${slice}_spine_credit [list -through [get_pins "$slice/spn_req_xc_crd $slice/spn_req_rs_crd"]]
}

# Paths the timer could not constrain
check_setup -verbose >> $report

# --------------------------------------------------------------------------
# Excerpt for the run records
# --------------------------------------------------------------------------

set excerpt $folder/excerpt_${mode}_$corner.rpt
set channel [open $excerpt w]
puts $channel "Flat timing of sad_cluster with its slices, mode $mode, corner $corner"
puts $channel "Netlists: $::env(SLICE_NETLIST) $::env(CLUSTER_NETLIST)"
if {$with_parasitics} {
    puts $channel "Parasitics: $::env(SLICE_SPEF) $::env(CLUSTER_SPEF)"
}
close $channel

report_wns -digits 1 >> $excerpt
report_tns -digits 1 >> $excerpt
report_worst_slack -min -digits 1 >> $excerpt
report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $excerpt
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $excerpt

set sensor_pins [get_pins [concat {*}[lmap slice $slices {list $slice/u_sensor/start $slice/u_sensor/trim*}]]]
set spine_pins  [get_pins [concat {*}[lmap slice {u_slice2 u_slice3} {list $slice/spn_req_vld $slice/spn_req_flit*}]]]
foreach {title arguments} [list \
    "worst paths"                     {} \
    "sensor start and trim pins"      [list -to $sensor_pins] \
    "spine route of the upper slices" [list -through $spine_pins]] {
    foreach delay {max min} {
        set channel [open $excerpt a]
        puts $channel "\n==== [expr {$delay eq "max" ? "Setup" : "Hold"}], $title\n"
        close $channel
        report_checks -path_delay $delay -digits 1 {*}$arguments >> $excerpt
    }
}

# --------------------------------------------------------------------------
# Clocks and slice budgets, in func
# --------------------------------------------------------------------------

# The preview's ideal clocks still carry the delay of the slices' built
# trees and of the cluster's unbuffered clock nets to each register, so
# neither is measured there
if {$mode eq "func" && $with_parasitics} {
    sta::find_requireds
    source scripts/flat_clocks.tcl
    source scripts/flat_budgets.tcl
}

puts "FLAT done"
