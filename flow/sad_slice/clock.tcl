# ==========================================================================
# clock.tcl
# Slice clock tree
# ==========================================================================

# Clock wires are estimated on M5, whose resistance is about a third of the
# platform's default clock wire
set_wire_rc -clock -layer M5

# The sensor clock keeps its own short tree, about 100 ps against 320 ps for
# the core clock at SS. It leaves the cluster's divider about 330 ps after
# the core clock edge, so the cluster delays it to match at the slice's
# registers, which it could not do for a longer tree here.

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]

# Port registers within 25 ps of the core clock's mean, as at the cluster.
# Sign-off found two of the rule table's base registers 48.6 ps before the
# mean at SS, against 45.45 ps, when the tree was left as built (run r29).
source flow/lib/clock_skew.tcl
balance_port_registers clk 25 {clk clk_sns rst_n scan_en test_mode} BUFx4_ASAP7_75t_L {estimate_parasitics -placement}

# Chains restitched in clock tree order. Neighbours on one leaf buffer need
# no hold repair, where a hop between branches took one delay cell or more.
source flow/lib/scan_chains.tcl
stitch_chains [flops_by_clock_tree {clk clk_sns} $scan_stripe] $scan_ports
