# ==========================================================================
# eco_json.tcl
# Netlist to JSON for the functional ECO
# ==========================================================================

# ECO_NETLIST is read with every cell as a Liberty black box, so that the
# JSON gives each cell pin its direction. ECO_JSON is written.
yosys -import
source flow/lib/asap7.tcl
source flow/$::env(DESIGN)/setup.tcl

foreach vt {LVT SLVT} {
    foreach lib [dict get $std_libs SS $vt] {
        read_liberty -lib $lib
    }
}
foreach lib [concat $synth_macro_libs $macro_libs_slow] {
    read_liberty -lib $lib
}

# Cells with no Liberty, which have supply pins alone
set stubs $::env(ECO_JSON).stubs.v
set channel [open $stubs w]
foreach flavour {L SL} {
    foreach cell {TAPCELL TAPCELL_WITH_FILLER FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx2b DECAPx4 DECAPx6 DECAPx10} {
        puts $channel "module ${cell}_ASAP7_75t_${flavour} (); endmodule"
    }
}
close $channel
read_verilog -lib $stubs

read_verilog -noautowire $::env(ECO_NETLIST)
hierarchy -check -top $design
flatten
write_json $::env(ECO_JSON)
