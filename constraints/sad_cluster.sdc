# ==========================================================================
# sad_cluster.sdc
# Cluster constraints for placement and repair
# ==========================================================================

source constraints/sad_cluster_clocks.sdc
source constraints/sad_cluster_boundary.sdc
source constraints/sad_cluster_budgets.sdc

# Test controls, left free so that shift paths through the clock gates are
# timed and repaired. The shift mode gives the test controls 3,000 ps after the mean clock
# arrival (its 5,000 ps period less the tester's 2,000 ps), so the flow
# holds them to the same budget: five core cycles less 1,545 ps.
set_input_delay {*}$outside -max 1545 [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {test_mode scan_en}]

# The test controls change only with the tester's 5 ns shift clock, so their
# fan-out trees get five cycles of the capturing clock for setup. Both
# multipliers count capture cycles, so hold stays at the launch edge.
set_multicycle_path 5 -setup -end -from [get_ports {test_mode scan_en}]
set_multicycle_path 4 -hold  -end -from [get_ports {test_mode scan_en}]

# The flow times both corners in one session, where the sensor clock's
# latency up to its divider is the slow corner's at the fast one too. The
# readout's paths into the slices then show hold misses of 100 ps and more
# that a session of one corner does not see, and hold repair put 330 ps of
# delay cells on them (run r13). The flow therefore leaves their hold to
# sign-off and the flat timing run, which time one corner a session.
set_false_path -hold -to [get_pins {u_slice*/sns_start u_slice*/sns_trim[*]}]


# The slices' budgets for the spine valid and route bit (745 and 765 ps from
# a slice's mean clock arrival) leave the top's part of those paths about
# 30 ps short of its own cycle, because each slice's part is shorter than
# the 137 ps it is allowed. The paths end at the stations' queue clock
# gates, which are clocked about 200 ps before the registers' mean, and the
# cluster's sign-off passed them by 1.8 ps while slice 1's valid took
# 773.6 ps of its budget (run r37). The flow therefore repairs those gates
# to 30 ps more setup uncertainty than the clock's. The views are written
# without it, since it is no part of the cluster's interface.
if {![info exists ::sdc_for_views] || !$::sdc_for_views} {
    set_clock_uncertainty -setup 57 [get_pins {u_xc_station/*u_gate.u_icg/CLK u_rs_station/*u_gate.u_icg/CLK}]
}
