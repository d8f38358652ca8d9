# ==========================================================================
# load_mode.tcl
# Libraries, database and one sign-off mode's constraints
# ==========================================================================

source flow/lib/asap7.tcl
source flow/$::env(DESIGN)/setup.tcl
set build build/$design

# Slow and fast corners, as in every stage, unless the session names its
# corners in mode_corners. With both loaded, a clock that the mode builds
# from gates (the shift mode's clk_sns) gets the slow corner's latency at
# the fast one too, so a session that judges hold at FF loads FF alone.
suppress_message STA 1212
if {![info exists mode_corners]} {
    set mode_corners {slow fast}
}
set corner_libs(slow) [concat [dict get $std_libs SS LVT] [dict get $std_libs SS SLVT] $macro_libs_slow]
set corner_libs(fast) [concat [dict get $std_libs FF LVT] [dict get $std_libs FF SLVT] $macro_libs_fast]
define_corners {*}$mode_corners
foreach corner $mode_corners {
    foreach lib $corner_libs($corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $stage_input

# The sign-off SDC of the mode in place of the flow's
read_sdc constraints/${design}_${mode}.sdc
source $wire_rc_script
foreach {layer resistance} $supply_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
}
set_dont_use $dont_use
