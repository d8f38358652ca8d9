# ==========================================================================
# load.tcl
# Libraries, design and constraints for a stage
# ==========================================================================

source flow/lib/asap7.tcl
source flow/$::env(DESIGN)/setup.tcl
set build build/$design

# Slow and fast corners, each with its macros' views. The kit's Liberty
# gives output pins timing groups, which OpenSTA reports line by line.
suppress_message STA 1212
define_corners slow fast
foreach lib [concat [dict get $std_libs SS LVT] [dict get $std_libs SS SLVT] $macro_libs_slow] {
    read_liberty -corner slow $lib
}
foreach lib [concat [dict get $std_libs FF LVT] [dict get $std_libs FF SLVT] $macro_libs_fast] {
    read_liberty -corner fast $lib
}

# Netlist at the first stage, database after it
if {[file extension $stage_input] eq ".v"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_verilog $stage_input
    link_design $design
} else {
    read_db $stage_input
}

read_sdc $flow_sdc
source $wire_rc_script
foreach {layer resistance} $supply_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
}
set_dont_use $dont_use
