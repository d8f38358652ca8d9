# ==========================================================================
# global_route.tcl
# Cluster edits on global routes: slice clocks
# ==========================================================================

# The clock stage matches the slices' clk pins on placement estimates,
# which read the branches up the spine up to 42 ps slow and the top's tree
# fast. At global route slice 2's registers were then 44 ps before the
# top's mean and its mesh inputs missed setup by 36 ps (run r22). Each
# slice's clk pin is delayed again on global routes until its registers
# meet the top's mean, and its clk_sns pin by as much, so that the sensor
# clock keeps its phase at the slice.
source flow/lib/clock_balance.tcl

set clock_estimate estimate_on_global_routes
detailed_placement
{*}$clock_estimate

set slices          {u_slice0 u_slice1 u_slice2 u_slice3}
set slice_insertion [view_insertion [lindex $macro_libs_slow 0] clk]
set slice_target    [expr {[mean_latency clk] - $slice_insertion}]
foreach slice $slices {
    set sensor_lead [expr {[pin_arrival $slice/clk clk] - [pin_arrival $slice/clk_sns clk_sns]}]
    match_pin_latency $slice/clk clk $slice_target BUFx4_ASAP7_75t_L
    set sensor_target [expr {[pin_arrival $slice/clk clk] - $sensor_lead}]
    match_pin_latency $slice/clk_sns clk_sns $sensor_target BUFx4_ASAP7_75t_L
}

# Station registers again within 10 ps of their output registers' mean.
# At global route the XC station's output registers were 28 ps after its
# queue registers on average, with 20 ps set in the clock stage (run r22).
source flow/lib/clock_skew.tcl
foreach station {u_xc_station u_rs_station} {
    balance_unit_leaves clk $station {out_flit*} 10 BUFx4_ASAP7_75t_L $clock_estimate
}

# Port registers within 25 ps of the mean. The XC response queue's count
# registers were 55 ps before the registers' mean in sign-off, against
# 45.45 ps (run r22).
balance_port_registers clk 25 {clk rst_n test_mode scan_en} BUFx4_ASAP7_75t_L $clock_estimate

# Port buffers at distant loads
# buffer_ports leaves a port alone when its only load is already a buffer,
# and the placer put such buffers by their loads, so that the port's
# driver drove a wire of up to 80 um (spn_xc_rsp_vld, 66 ps, run r22).
# Each such input gets a buffer at its pin.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || $name in [concat clk $tree_ports]} {
        continue
    }
    set net [$bterm getNet]
    if {[$net isDoNotTouch]} {
        continue
    }
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set nearest ""
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest eq "" || $nearest < 10 * $dbu} {
        continue
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] \
        -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name port_buffer -net_name port_buffered
    incr port_buffers
}
puts "Port buffers at $port_buffers inputs"
{*}$clock_estimate

# Slew and load with a wider margin than after hold repair. The stations'
# select nets fan out to about 60 flit bits spread over 20 by 30 um, and
# their routed wire, mostly on M2 and M3, gives far more slew than the
# estimate. One such net of the RS station read 218 ps on fresh global
# routes and 346 ps once routed (runs r24 and r26, limit 320 ps), so the
# margin must exceed 37%. An XC station net had missed at 10% (run r22).
repair_design -slew_margin 40 -cap_margin 25
