# ==========================================================================
# clock.tcl
# Slice clock tree
# ==========================================================================

# Clock wires are estimated on M5, whose resistance is about a third of the
# platform's default clock wire
set_wire_rc -clock -layer M5

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets
