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

# The delay buffers come in steps of about 25 ps, so a pin matched by their
# count alone stands up to half a step from its target: in run r32 the four
# clk pins ended 9.1 ps before to 11.7 ps after it, and slice 1's late
# registers cost its spine valid 7 ps of its output budget. The buffer that
# drives a clk pin then takes the size, of a few, that brings the pin
# nearest its target. Sizes move a pin by about 13 ps, mostly earlier (run
# r33's global routes), so a pin still early gets one more buffer and both
# are sized again. The clk_sns pins keep their phase to within half a step.
set trim_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}

# The delay buffer that drives a pin, or nothing
proc pin_delay_buffer {pin_name} {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"]
    set base    [string map {/ _ . _} $pin_name]
    if {[llength $drivers] != 1} {
        return ""
    }
    set buffer [get_cells -of_objects $drivers]
    if {![string match ${base}_delay* [get_full_name $buffer]]} {
        return ""
    }
    return $buffer
}

# Size one buffer to bring a pin's arrival nearest the target; returns the
# arrival
proc size_for_target {buffer pin_name clock target cells} {
    set best_cell    [get_property $buffer ref_name]
    set best_arrival [pin_arrival $pin_name $clock]
    foreach cell $cells {
        if {$cell eq $best_cell} {
            continue
        }
        set before [get_property $buffer ref_name]
        replace_cell $buffer $cell
        {*}$::clock_estimate
        set arrival [pin_arrival $pin_name $clock]
        if {abs($arrival - $target) < abs($best_arrival - $target)} {
            set best_cell    $cell
            set best_arrival $arrival
        }
    }
    if {[get_property $buffer ref_name] ne $best_cell} {
        replace_cell $buffer $best_cell
        {*}$::clock_estimate
    }
    return [pin_arrival $pin_name $clock]
}

proc trim_pin_latency {pin_name clock target cells} {
    set buffer [pin_delay_buffer $pin_name]
    if {$buffer eq ""} {
        puts [format "Clock %s at %s: no delay buffer of its own to size" $clock $pin_name]
        return
    }
    set start   [pin_arrival $pin_name $clock]
    set arrival [size_for_target $buffer $pin_name $clock $target $cells]
    set added   0
    if {$target - $arrival > 3.0} {
        set base [string map {/ _ . _} $pin_name]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $pin_name] \
            -buffer_name ${base}_delay -net_name ${base}_delayed
        {*}$::clock_estimate
        set added 1
        set last [pin_delay_buffer $pin_name]
        size_for_target $last $pin_name $clock $target [concat BUFx4_ASAP7_75t_L $cells]
        set arrival [size_for_target $buffer $pin_name $clock $target [concat BUFx4_ASAP7_75t_L $cells]]
    }
    set sizes [get_property $buffer ref_name]
    if {$added} {
        lappend sizes [get_property [pin_delay_buffer $pin_name] ref_name]
    }
    puts [format "Clock %s at %s: %.1f ps to %.1f ps, %d buffer added, sized %s, target %.1f ps" \
        $clock $pin_name $start $arrival $added [join $sizes ", "] $target]
}

set slices          {u_slice0 u_slice1 u_slice2 u_slice3}
set slice_insertion [view_insertion [lindex $macro_libs_slow 0] clk]
set slice_target    [expr {[mean_latency clk] - $slice_insertion}]
foreach slice $slices {
    set sensor_lead [expr {[pin_arrival $slice/clk clk] - [pin_arrival $slice/clk_sns clk_sns]}]
    match_pin_latency $slice/clk clk $slice_target BUFx4_ASAP7_75t_L
    trim_pin_latency $slice/clk clk $slice_target $trim_cells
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
