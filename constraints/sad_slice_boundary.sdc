# ==========================================================================
# sad_slice_boundary.sdc
# Slice port drivers, loads and macro derates
# ==========================================================================

source constraints/derate.sdc

# The target-list and parking SRAMs have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_32x46}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_32x46}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Clock ports get the same driver, except when the block's timing views are
# written, because write_timing_model would add its delay to every arc
if {![info exists ::sdc_for_views] || !$::sdc_for_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {clk clk_sns}]
}
