# ==========================================================================
# clock.tcl
# Cluster clock tree and sensor clock distribution
# ==========================================================================

source flow/lib/clock_balance.tcl
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Core clock tree
# --------------------------------------------------------------------------

# The tree builder put the slices' clock pins on one tree with the clock
# gates and delayed the ungated registers about 110 ps behind the gated ones
# to balance them (run r10). The slices are therefore kept off the tree and
# get their own branches from the port after it, below.
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set clock_net [[$block findBTerm clk] getNet]
foreach slice $slices {
    [[$block findInst $slice] findITerm clk] disconnect
}

# Clock wires are estimated on M5, whose resistance is about a third of the
# platform's default clock wire
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]

# Registers on branch nets
# The tree builder leaves a register now and then on a branch net, where a
# wire of about 80 um gave its clock pin 65.8 ps of slew at TT against
# 60 ps (run r18). Each such register gets a leaf buffer beside it.
set branch_registers {}
foreach net [$block getNets] {
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[string match clkbuf* [$inst getName]]} {
            incr buffers
        } elseif {[regexp {^S?DF} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend registers "[$inst getName]/CLK"
        }
    }
    if {$buffers > 0} {
        lappend branch_registers {*}$registers
    }
}
foreach pin $branch_registers {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $pin] \
        -buffer_name clkbuf_branch_leaf -net_name clknet_branch_leaf
}
puts "Leaf buffers for [llength $branch_registers] registers on branch nets"

# Roots of the tree on the port's net
set tree_roots {}
foreach iterm [$clock_net getITerms] {
    lappend tree_roots "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The sensor clock reaches the slices about 250 ps after the divider's clock
# edge at SS, later than the tree brings the core clock to the slices' pins.
# The divider's clock flop is therefore taken off the tree and clocked from
# the port through a delay chain set below.
set divider_clock [[$block findInst u_clock_divider.u_sns_div] findITerm CLK]
$divider_clock disconnect
$divider_clock connect $clock_net

# Slice branches from the port, buffered up the spine
foreach slice $slices {
    [[$block findInst $slice] findITerm clk] connect $clock_net
}
repair_clock_nets
estimate_parasitics -placement

# Without the slices the tree is about 375 ps deep, while the upper slices'
# registers, behind about 230 ps of spine and their own insertion delay, are
# clocked near 510 ps (run r13). The tree's roots are delayed until the
# cluster's registers meet the latest slice's, and each other slice's clk
# pin is then delayed until its registers meet the cluster registers' mean.
set slice_lib [lindex $macro_libs_slow 0]
set slice_insertion [view_insertion $slice_lib clk]
set latest 0.0
foreach slice $slices {
    set latest [expr {max($latest, [pin_arrival $slice/clk clk] + $slice_insertion)}]
}
match_mean_latency $tree_roots clk_tree clk $latest BUFx4_ASAP7_75t_L
set slice_target [expr {[mean_latency clk] - $slice_insertion}]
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

# --------------------------------------------------------------------------
# Bottom stations
# --------------------------------------------------------------------------

# The XC station's queue registers were clocked about 40 ps before its
# output registers and missed hold by 8 ps at FF (run r14). Each station's
# registers are brought within 10 ps of its output registers' mean, here
# and again on global routes. With 20 ps the hold repair put 270 ps of
# delay cells on queue-to-output paths that also carry setup (run r22).
# The later queue clocks cost slice 0's spine requests hold into the
# queues (run r18), which the slices' later clocks on global routes give
# back.
source flow/lib/clock_skew.tcl
foreach station {u_xc_station u_rs_station} {
    balance_unit_leaves clk $station {out_flit*} 10 BUFx4_ASAP7_75t_L {estimate_parasitics -placement}
}

# Chains restitched in clock tree order, as in the slice
source flow/lib/scan_chains.tcl
stitch_chains [flops_by_clock_tree {clk} $scan_stripe] $scan_ports

# --------------------------------------------------------------------------
# Side links
# --------------------------------------------------------------------------

# The mesh and MC inputs reach the slice pins through their port buffers
# only. On placement estimates the hold repair put an HB4 cell (75 ps at
# SS) on 28 of them, which took those inputs past the slice's input
# budget, while the routed cluster held the other side inputs 27 ps past
# hold at FF with the port buffer alone (run r27). Their nets are kept
# out of repair, and sign-off times their hold.
set side_inputs [get_ports {msh*_req_vld msh*_req_flit[*] msh*_rsp_crd mc*_req_crd mc*_rsp_vld mc*_rsp_flit[*]}]
set side_nets {}
foreach port $side_inputs {
    set net [get_nets [get_full_name $port]]
    lappend side_nets $net
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
            lappend side_nets [get_nets -of_objects $output]
        }
    }
}
set_dont_touch $side_nets
puts "Side link nets kept out of repair: [llength $side_nets]"
