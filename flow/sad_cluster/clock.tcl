# ==========================================================================
# clock.tcl
# Cluster clock tree and sensor clock distribution
# ==========================================================================

source flow/lib/clock_balance.tcl
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Core clock tree
# --------------------------------------------------------------------------

# Clock wires are estimated on M5, whose resistance is about a third of the
# platform's default clock wire. The slices' clock pins are balanced by the
# insertion delay in their timing views.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]

# The sensor clock reaches the slices about 250 ps after the divider's clock
# edge at SS, later than the tree brings the core clock to the slices' pins.
# The divider's clock flop is therefore taken off the tree and clocked from
# the port through a delay chain set below.
set divider_clock [[$block findInst u_clock_divider.u_sns_div] findITerm CLK]
$divider_clock disconnect
$divider_clock connect [[$block findBTerm clk] getNet]
repair_clock_nets
estimate_parasitics -placement

# The tree builder clocked the slices' registers about 50 ps before the
# cluster's own. Each slice's clk pin is delayed until its registers, by the
# insertion delay of its slow view, meet the cluster registers' mean.
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set slice_lib [lindex $macro_libs_slow 0]
set slice_target [expr {[mean_latency clk] - [view_insertion $slice_lib clk]}]
foreach slice $slices {
    match_pin_latency $slice/clk clk $slice_target BUFx4_ASAP7_75t_L
}

# --------------------------------------------------------------------------
# Sensor clock up the spine
# --------------------------------------------------------------------------

# The flow's constraints leave test_mode free, so the core clock also passes
# the test mux and the tree builder gives the mux output its own tree to the
# four slices' clk_sns pins, balanced for shift mode. For functional mode
# the divider's clock is delayed from the port until the sensor clock
# reaches the slices' registers sns_early before the core clock does,
# counting the insertion delay of both pins in the slice's slow view.
set sns_offset [expr {[view_insertion $slice_lib clk] - [view_insertion $slice_lib clk_sns] - $sns_early}]
match_clock_offset u_clock_divider.u_sns_div/CLK divider clk_sns [lmap slice $slices {string cat $slice /clk_sns}] \
    clk [lmap slice $slices {string cat $slice /clk}] $sns_offset BUFx4_ASAP7_75t_L

# With both corners in one session, the sensor clock's latency up to the
# divider is the slow corner's at the fast one too, so the readout's paths
# into the slices show hold misses of 100 ps and more that sign-off, one
# corner a session, does not see. Their nets are kept from hold repair.
foreach slice $slices {
    foreach pin [get_pins "$slice/sns_start $slice/sns_trim*"] {
        set_dont_touch [get_nets -of_objects $pin]
    }
}

# Chains restitched in clock tree order, as in the slice
source flow/lib/scan_chains.tcl
stitch_chains [flops_by_clock_tree {clk} $scan_stripe] $scan_ports
