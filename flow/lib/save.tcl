# ==========================================================================
# save.tcl
# Database and netlist at the end of a stage
# ==========================================================================

# Cells added in this stage get their supplies from the stored rules
if {[llength [[ord::get_db_block] getGlobalConnects]] > 0} {
    global_connect
}

write_db $stage_output
write_verilog [file rootname $stage_output].v
