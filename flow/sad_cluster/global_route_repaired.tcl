# ==========================================================================
# global_route_repaired.tcl
# Cluster edits after repair: setup on routed wires, the divider's scan hop
# ==========================================================================

# Long wires of the spine read slower once routed than on global routes,
# while the clock read faster. On slice 1's spine valid into the XC
# station's queue clock gates (run r33) the wire to the station's load
# buffer read 69.8 ps on global routes and 79.4 ps routed, and the one
# after it 31.9 and 39.8 ps; on slice 3's scan output to the bottom pin
# the two long wires read 41.9 and 14.5 ps, then 58.0 and 24.0 ps. The
# first path's slack fell from +29.6 ps on global routes to -0.6 ps routed.
# Setup is therefore repaired once more with the data wires 25% slower
# than the estimate, on top of the sign-off derate (1.05 in derate.sdc),
# and hold again after it at the sign-off derate.
set routed_wire_factor 1.25
set_timing_derate -late -net_delay -data [expr {1.05 * $routed_wire_factor}]
repair_timing -setup -setup_margin $setup_margin -max_utilization 80
source constraints/derate.sdc
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -max_utilization 80

# The divider's flop is clocked from the port about 250 ps ahead of the
# tree's leaves, so its scan hop carries about 250 ps of delay cells and
# wire up the spine. Routed and extracted, that hop read 13.4 ps less hold
# slack at FF than on global routes in run r28 (+14.7 ps to +1.3 ps), while
# the level's other paths kept their margin. The hop therefore gets delay
# cells at its scan input until it holds 30 ps on global routes.
set hop_target 30
set hop_cell   HB1xp67_ASAP7_75t_L
set hop_launch [get_pins u_clock_divider.u_sns_div/CLK]
for {set cells 0} {1} {incr cells} {
    set path     [find_timing_paths -path_delay min -corner fast -from $hop_launch]
    set slack    [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    if {$slack >= $hop_target || $cells == 4 || ![string match */SI $endpoint]} {
        break
    }
    # The net takes another name than the cell. With one name for both,
    # insert_buffer gave the cell and its net the same numbered name, which
    # the netlist cannot hold (run r39).
    insert_buffer -buffer_cell $hop_cell -load_pins [get_pins $endpoint] \
        -buffer_name divider_hop -net_name divider_hopped
    estimate_parasitics -placement
    estimate_parasitics -global_routing
}
puts "Divider scan hop to $endpoint: $cells delay cells, hold slack [format %.1f $slack] ps at FF"
