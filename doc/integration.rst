.. ==========================================================================
.. integration.rst
.. Integration notes for the cluster and its slices
.. ==========================================================================

==============================
Mendoza-SAD Integration Notes
==============================

1 Hand-off views
================

The cluster is delivered as one hard block. The following table lists its
views and the slice's, all built by ``make`` from the repository into
``build/``. Each level's views are written from the database that it hands
on: the slice's ECO stage (``9_eco``) and, in release 1.1, the cluster's
Vt stage after its ECO stage (``10_vt``). Release 1.0's views (run r40, commit
``083b7ee``) pass sign-off at both levels, with flat timing holding every
path and slice budget (sections 3.2 and 5). Release 1.1's views are
those of runs r42 (slice) and r44 (cluster), which pass sign-off at both
levels, with flat timing clean in both modes at both corners and every
slice budget held (the minimum of ``spn_req_flit`` at -61.5 ps at SS
against -70 ps).

=====================  ======================================================  ===========================================
View                   Cluster                                                 Slice (inside the cluster)
=====================  ======================================================  ===========================================
Netlist                ``build/sad_cluster/10_vt.v``                           ``build/sad_slice/9_eco.v``
Abstract LEF           ``build/sad_cluster/sad_cluster.lef``                   ``build/sad_slice/sad_slice.lef``
Liberty (SS, TT, FF)   ``build/sad_cluster/sad_cluster_{ss,tt,ff}.lib``        ``build/sad_slice/sad_slice_{ss,tt,ff}.lib``
GDS                    ``build/sad_cluster/10_vt.gds``                         ``build/sad_slice/9_eco.gds``
SPEF                   sign-off output, ``parasitics/CORNER.spef``             sign-off output, ``parasitics/CORNER.spef``
SDC                    stand-alone files of the hand-off folder (section 8)    ``constraints/sad_slice_{func,shift}.sdc``
=====================  ======================================================  ===========================================

Each Liberty view is written in an OpenROAD session of its own, with one
corner loaded, from an SDC without a driving cell on the clock ports. With
several corners loaded, every view gets the slow corner's clock-to-output
and hides hold misses at the level above. The abstract LEF is written from
the same database as the slow view.

The sensor's own views are described in section 2. They have no GDS, so
the sensor is a black box in both GDS files, and its layout must be merged
by the chip team.

2 Thermal sensor
================

``sad_thermal_sensor`` is the analog team's temperature sensor. Every slice
holds one as ``u_sensor``, beside its target-list SRAM. The project writes
the sensor's abstract, its timing views and its simulation model from the
analog team's figures, and the following table gives those figures and
where each view holds them.

===================  ==========================================  ===============================================
Figure               Requirement                                 View
===================  ==========================================  ===============================================
Size                 10 x 8 um                                   LEF ``SIZE 10.080 BY 8.064``
Placement keep-out   no cells within 2 um                        2 um halo of the slice floorplan
Routing obstruction  no signals on M1 to M4 over it              LEF ``OBS`` on M1 to M4
Power                0.5 mW                                      Liberty ``cell_leakage_power`` 0.5 (mW)
Sampled inputs       ``start`` and 8-bit ``trim`` on core/8      Liberty checks against ``clk``
Setup and hold       60 ps and 30 ps                             Liberty ``setup_rising`` 60, ``hold_rising`` 30
Outputs              10-bit ``code`` and ``done``, asynchronous  Liberty outputs without arcs
Output hold          50 ns after ``done``                        model ``HOLD_NS`` = 50
===================  ==========================================  ===============================================

2.1 Abstract
------------

``views/sad_thermal_sensor.lef`` draws the macro 10.080 x 8.064 um, which
is 10 x 8 um rounded up to whole tracks so that every pin stays on its
track when the macro is mirrored (specification section 12.4). The macro
is of class ``BLOCK`` with symmetry X and Y. The signal pins sit on every
second M4 track at the west edge and the supply pins are M5 stripes over
the full height. The following table gives the pins from the bottom up,
in the macro's own orientation.

==========================  =========  =====  ============================  =============
Pin                         Direction  Layer  Lower edge y (um)             Shape (um)
==========================  =========  =====  ============================  =============
``code[0]`` to ``code[9]``  output     M4     3.072 to 3.936                0.096 x 0.024
``done``                    output     M4     4.032                         0.096 x 0.024
``clk``                     input      M4     4.128                         0.096 x 0.024
``start``                   input      M4     4.224                         0.096 x 0.024
``trim[0]`` to ``trim[7]``  input      M4     4.320 to 4.992                0.096 x 0.024
``VDD``                     power      M5     x 1.296, 3.696, 6.096, 8.496  0.120 x 7.968
``VSS``                     ground     M5     x 1.488, 3.888, 6.288, 8.688  0.120 x 7.968
==========================  =========  =====  ============================  =============

The obstruction covers M1, M2 and M3 over the whole body. On M4 it covers
the body too, except an opening around each pin, 0.144 um deep from the
pin edge and one spacing (24 nm) above and below the pin, so that the
router reaches each pin along its own track from the west and cannot run
along the edge. Up to run r28 the whole 0.144 um strip at the pin edge
was open, and in the slice of r28 two M4 segments of ``sensor_trim[3]``
ran in it 24 nm inside the body, away from the pins.

The 2 um keep-out is not drawn in the LEF, which has no placement halo for
a block. The slice's floorplan gives the macro a 2 um halo, both for
placement and for the power grid's cut-outs, and the floorplan check
measures the distance from the body to every cell. The slice's M6 straps
drop onto the M5 supply stripes, so the chip needs no supply routing of
its own to the sensor.

2.2 Timing views
----------------

Three Liberty files carry the same figures at the kit's three corners, as
the analog team gives one set of figures for all of them. The following
table gives the corners.

===================================  ======  =======  ===========
File                                 Corner  Voltage  Temperature
===================================  ======  =======  ===========
``views/sad_thermal_sensor_ss.lib``  SS      0.63 V   100 C
``views/sad_thermal_sensor_tt.lib``  TT      0.70 V   25 C
``views/sad_thermal_sensor_ff.lib``  FF      0.77 V   0 C
===================================  ======  =======  ===========

The cell is marked as a macro, ``dont_touch``, ``dont_use`` and
``interface_timing``, with an area of 81.285 um2. The following table
gives its pins.

========================  ===============  =======================================================================
Pin                       Capacitance      Timing at every corner
========================  ===============  =======================================================================
``clk``                   1.0 fF           clock pin
``start``, ``trim[7:0]``  1.0 fF           setup 60 ps and hold 30 ps to the rising edge of ``clk``, rise and fall
``code[9:0]``, ``done``   20 fF at most    no arc
========================  ===============  =======================================================================

The 0.5 mW is the macro's whole draw. It is given as leakage power so
that power and IR analysis count it at every corner without activity.
``code`` and ``done`` have no arc, so the timer takes them as no start
points, and the slice bounds their wires with a maximum delay of one
``clk`` period (specification section 8.4).

2.3 Simulation model
--------------------

``tb/models/sad_thermal_sensor.sv`` models the macro for the testbench and
for netlist simulation, with the temperatures and faults set per slice in
``tb/models/sad_sensor_env_pkg.sv``. At a rising edge of ``clk`` with
``start`` at 1, an idle sensor samples ``trim`` and converts for
``conversion_ns`` (200 ns, the bench's value, since the analog team's
figures give no conversion time). It then drives ``code``, raises ``done``
1 ns later, holds both for 50 ns, lowers ``done`` and drives ``code``
unknown. A ``start`` during a conversion or its hold is ignored. The code is
the slice's temperature code plus ``trim`` less 128, limited to 0 to 1023,
and an unknown ``trim`` gives an unknown code. A sensor marked dead never
raises ``done``. The model makes no setup or hold check at its pins, which
the Liberty views carry for timing.

2.4 Instances in the cluster
----------------------------

``make check-instances`` reports every sensor and SRAM instance of the
four slices as placed in the cluster (R0 and MY). The following table
gives its figures for the sensors on the release run r40: the objects of
either level inside the keep-out, the pins reached, the supply vias on the
rail with the fewest, and the static drop at the sensor's supply pins in
percent of 0.70 V, as the slice's share (limit 0.3%) plus the cluster's
share at the slice's straps over the sensor (limit 0.7%, from ``make
sensor-grid``), against 1.0% in all.

==========  ===========  ============  =====  ====  =================  =================
Instance    Orientation  Cells, wires  Pins   Vias  VDD drop           VSS drop
==========  ===========  ============  =====  ====  =================  =================
u_slice0    R0           0, 0          21/21  1     0.137+0.518=0.655  0.150+0.309=0.459
u_slice1    MY           0, 0          21/21  1     0.137+0.515=0.652  0.150+0.306=0.456
u_slice2    R0           0, 0          21/21  1     0.137+0.482=0.619  0.150+0.257=0.408
u_slice3    MY           0, 0          21/21  1     0.137+0.477=0.614  0.150+0.252=0.402
==========  ===========  ============  =====  ====  =================  =================

Every instance meets its drop limits and has neither a cell nor a signal
wire of either level in its keep-out. The check allows M4 only within
0.05 um of a sensor pin, for pin access, and reads each layer of a via
with its own box. It failed on r28 on two M4 segments of the slice's
``sensor_trim[3]`` inside the strip that the sensor's LEF then left open
along its pin edge, which the LEF closes since r29 (section 2.1). It
fails, as it must, on a slice cell moved into the keep-out and on a slice
wire drawn on M3 over the sensor (``make check-instances-cases``, caught
on r27, r34 and r37). Each sensor's M5 stripes meet one M6 strap of their
net, so each rail has a single via stack. The SRAMs' pins are all reached
(155 and 152), their obstructions are kept and each of their M4 rails has
at least 8 (target) and 6 (parking) supply vias. The analysis counts each
SRAM at its Liberty power on the workload plus 3 mW (run r19).

3 Boundary timing
=================

3.1 Cluster
-----------

The cluster's port budgets are the specification's: mesh links 410 ps,
memory-controller links 365 ps, spine links and ``throttle`` 500 ps, input
and output, counted from the mean clock arrival at the registers. The
mesh and memory-controller links pass between the cluster's side pins and
the slice pins through one port buffer each, across a side band of
6.912 um. The cluster's flow keeps these nets out of its repair from the
clock stage on, so no delay cell adds to the slice's input budget, and
the slice meets hold on them for data at its own mean clock arrival. The spine request route has exactly one register at the top,
the bottom station, and the path from an upper slice's spine pins to it is
timed in one cycle.

3.2 Slice budgets on the routed cluster
---------------------------------------

The slice is built to the budgets of the specification's section 11.2.
The flat timing run (``make flat-timing``) holds each of them against the
routed cluster with extracted parasitics, reading them from the slice's
budget SDC. For every slice port it measures the external delay that the
slice sees, counted from the mean clock arrival at that slice's own
registers, as the slice's budgets are counted. An input is taken at the
first cells behind the pin and an output at the cell that drives it, so
the slice's own short wire to its pin is counted on the cluster's side.
An output's part is counted from the slice registers' late mean for setup
and their early mean for hold, because the slice's own sign-off does not
see the derate of the clock up to the slice. Setup is judged at SS against
the budget, and hold at SS and FF against the budget's minimum delay. A
port with a budget of its own, such as the spine request's route bit, is
judged against the last budget that names it, as in the SDC. A miss fails
the run. Given ``tests/cases/sad_slice_budgets_tight.sdc`` instead, which
lowers the configuration inputs' budget to 150 ps and the route bit's to
700 ps, the check on the sign-off results of runs r25 and r27 failed
exactly those two rows (177.6 ps against 150 ps at ``cfg_vld`` and
742.2 ps against 700 ps at bit 78), where the budgets of section 11.2
passed.

The following table gives the figures in ps, each the worst over the four
slices, from the flat timing run of the release run r40. The slice column
gives the longest time that the slice itself takes on the interface,
behind or ahead of its pin. The two worst figures of an interface need not
come from the same port.

=======================================================  ===  ======  =======  ===============  =====  =======  =======  ============
Slice ports                                              Dir  Budget  Minimum  Setup at SS      Slice  Hold SS  Hold FF  Result
=======================================================  ===  ======  =======  ===============  =====  =======  =======  ============
``msh_req_vld``, ``msh_req_flit``, ``msh_rsp_crd``       in   475     0        444.4 (slice 2)  354.2  11.4     9.8      met
``msh_req_crd``, ``msh_rsp_vld``, ``msh_rsp_flit``       out  475     0        455.6 (slice 1)  191.7  19.3     10.3     met
``mc_req_crd``, ``mc_rsp_vld``, ``mc_rsp_flit``          in   430     0        399.0 (slice 2)  355.2  14.4     10.3     met
``mc_req_vld``, ``mc_req_flit``, ``mc_rsp_crd``          out  430     0        409.9 (slice 1)  149.8  19.0     10.2     met
``spn_req_flit``, all but bit 78                         out  550     -70      535.8 (slice 2)  324.3  -68.2    -41.0    met
``spn_req_vld``                                          out  745     -25      728.6 (slice 3)  130.4  150.9    71.7     met
``spn_req_flit[78]``                                     out  765     -25      724.1 (slice 2)  149.2  -5.5     -0.1     met
``spn_req_xc_crd``, ``spn_req_rs_crd``                   in   450     0        351.5 (slice 2)  299.4  131.5    90.7     met
``spn_rsp_vld``, ``spn_rsp_flit``                        in   350     0        161.3 (slice 3)  366.1  29.2     8.6      met
``spn_rsp_crd``                                          out  450     -25      300.8 (slice 2)  159.1  37.2     -9.6     met
``cfg_vld``, ``cfg_commit``, ``cfg_addr``, ``cfg_data``  in   350     0        135.5 (slice 3)  237.3  4.7      1.4      met
``sns_start``, ``sns_trim``                              in   300     0        224.6 (slice 2)  379.3  38.8     27.6     met
``sns_code``, ``sns_valid``                              out  450     -10      358.7 (slice 2)  133.9  79.0     3.2      met
``rst_n``, ``scan_in``                                   in   400     0        192.0 (slice 2)  223.0  55.9     31.7     met
``scan_out``                                             out  755     0        739.1 (slice 2)  150.8  71.6     40.6     met
=======================================================  ===  ======  =======  ===============  =====  =======  =======  ============

The spine valid holds its budget with 16.4 ps to spare at slice 3. In
r37 it took 773.6 ps at slice 1, because the path ends at an XC station
queue's clock gate, clocked about 200 ps before the registers' mean, and
the cluster's flow repaired it only to its own cycle. The flow now gives
the valid and the route bit a buffer per station and repairs the queue
gates to 30 ps more setup uncertainty (specification section 11.2, run
record r38). ``scan_in`` is not judged for setup,
because the cluster cuts setup into it in ``func`` (specification
section 8.4).

The cluster's own budgets are counted, in the flat run as in the
cluster's sign-off, from the register that the cluster's sign-off takes as
its mean, since the partners outside the cluster do not change when the
slices are flattened.

4 Clocks
========

4.1 Distribution
----------------

``clk`` enters at the bottom edge's centre. ``clk_sns`` is generated at the
top by ``sad_clock_divider`` and reaches every slice's ``clk_sns`` pin. In
``shift`` it follows ``clk``. The cluster's tree is balanced against each
slice's own insertion delay, which the slice's Liberty views carry. The
following table gives the slice's insertion delays at SS from its routed
database's slow view (run r11).

=========  ===============  =========
Clock      Range (ps)       Mean (ps)
=========  ===============  =========
clk        219 to 348       280
clk_sns    68 to 82         75
=========  ===============  =========

Each slice's ``clk`` pin has a branch of its own from the port, buffered
up the spine. The upper slices' pins are reached at about 210 ps at SS, so
their registers are clocked near 490 ps. The cluster's own tree (about
410 ps deep) is delayed at its root until its registers meet the latest
slice's, and the lower slices' branches are delayed until their registers
meet the cluster registers' mean (run r13). The clock stage judges this on
placement estimates, so the global route stage delays each slice's
``clk`` and ``clk_sns`` pins again on global routes until its registers
meet the top's mean (run r22), and sizes the last delay buffer at each
``clk`` pin to bring the pin within 0.7 ps of its target there (run r34).

The cluster brings ``clk_sns`` to the slices' pins after ``clk``, less a
60 ps bias towards early that keeps the readout's paths into ``sns_start``
and ``sns_trim`` clear of hold. Section 4.3 gives the phase measured on the
routed cluster. The divider's flop is clocked from the ``clk`` port
through a delay chain rather than from the register tree, because its
output path alone takes about 330 ps at SS.

4.2 Core clock over both levels
-------------------------------

The flat timing run measures ``clk`` at every register of both levels with
extracted parasitics, in ``func`` at SS and FF. The following table gives
the late arrivals of the rising edge in ps, with the 5% derate, from the
flat timing run of the release run r40. The SRAMs are left out, as the
port budgets' mean clock arrival leaves macros out.

=========================  ======  ========  =======  =======  ========  =======  =======
Registers                  Count   First SS  Last SS  Mean SS  First FF  Last FF  Mean FF
=========================  ======  ========  =======  =======  ========  =======  =======
top level                  6,340   172.8     592.0    544.4    109.9     375.4    334.6
``u_slice0``               8,151   490.0     588.3    547.4    294.7     355.1    329.7
``u_slice1``               8,151   496.7     595.1    554.2    296.2     356.6    331.2
``u_slice2``               8,151   478.9     577.2    536.4    299.9     360.3    334.9
``u_slice3``               8,151   481.2     579.5    538.6    302.0     362.4    337.0
both levels                38,944  172.8     595.1    544.2    109.9     375.4    333.4
both, without the divider  38,942  460.3     595.1             285.2     375.4
=========================  ======  ========  =======  =======  ========  =======  =======

The divider's flop is the first register, because it is clocked from the
port through a delay chain of its own (section 4.1). Without it, ``clk``
spreads over 134.8 ps at SS and 90.2 ps at FF. Inside each slice the
spread is 98.3 ps at SS and 60.4 ps at FF. The slices' means lie from
8.0 ps before to 9.8 ps after the top's own at SS and within 4.9 ps of it
at FF.

4.3 Sensor clock phase
----------------------

``clk_sns`` rises with every eighth rising edge of ``clk``. The following
table gives both clocks' late arrivals in ps at each slice's pins, taken
at the first cell behind each pin, and the phase of ``clk_sns`` after
``clk``, from the flat timing run of the release run r40.

============  ==========  ==============  ========  ==========  ==============  ========
Slice         ``clk`` SS  ``clk_sns`` SS  Phase SS  ``clk`` FF  ``clk_sns`` FF  Phase FF
============  ==========  ==============  ========  ==========  ==============  ========
``u_slice0``  244.6       434.3           189.7     149.0       258.7           109.7
``u_slice1``  245.6       434.2           188.6     148.4       258.5           110.2
``u_slice2``  231.1       432.1           201.0     153.4       257.1           103.7
``u_slice3``  234.6       432.0           197.4     155.7       256.9           101.2
============  ==========  ==============  ========  ==========  ==============  ========

``clk_sns`` reaches the four slices within 2.3 ps of each other at SS. The
global route stage moves each slice's ``clk_sns`` pin with its ``clk`` pin
in steps of one buffer, so the phase differs by up to 12.4 ps between the
slices at SS.

The slice alone times both pins at the same instant, so a scan chain link
from a ``clk`` flop into a ``clk_sns`` flop loses the phase in flat timing.
The only such link runs from ``u_request.rule_limit[424]`` into
``sensor_trim[1]``. On r40 every path meets hold in ``shift`` at FF by
3.5 ps or more, this link among them. The slice itself carries no margin
for the phase. Links the other way gain the phase.

In ``shift`` the test mux brings ``clk`` to the ``clk_sns`` pins without
the phase of ``func``, and the readout's registers drive ``sns_start`` and
``sns_trim`` from the core clock's tree. The slice's shift constraints
count these inputs from its core clock's mean, which comes after its short
``clk_sns`` tree has clocked the retiming flops, so the slice holds
nothing for this case. The cluster repairs the readout's ``shift`` hold
into these pins on global routes, at FF alone (run r34).

5 Flat timing reports
=====================

``make flat-timing`` times the cluster with its four slices, each level's
netlist and extracted parasitics from its sign-off run, in each mode
(``func`` and ``shift``) at SS and FF. For each mode and corner it writes
an excerpt, ``build/checks2/flat_timing/excerpt_MODE_CORNER.rpt``, in the
timer's own lines. Each excerpt holds the worst slack and total negative
slack, the five worst setup and hold endpoints of each path group, and in
full the worst setup and hold path of each path group, into the sensor's
``start`` and ``trim`` pins and along the spine route from the upper
slices. The excerpts of the final databases are the flat timing reports
of the hand-off and are kept with their run record under ``runs/``. The
same folder holds each session's full report, the clock figures of
section 4 (``clocks_SS.rpt`` and ``clocks_FF.rpt``) and the budget table of
section 3.2 (``budgets.rpt``).

The following table gives the worst slack in ps of the flat timing run of
the release run r40, whose excerpts are kept in ``runs/r40_flat_timing/``.
The sensor rows are the readout's registers to the slice ports, the
retiming flops to the sensor's pins (60 ps setup and 30 ps hold) and the
sensor's code to its capture registers. The spine rows are the upper
slices' request route to the bottom stations, and the credit rows the
stations' credits back to them.

===============  =============  ============  =============  ============  ==============  =============  ==============  =============
Paths            func SS setup  func SS hold  func FF setup  func FF hold  shift SS setup  shift SS hold  shift FF setup  shift FF hold
===============  =============  ============  =============  ============  ==============  =============  ==============  =============
all              17.5           18.8          145.0          3.5           854.2           18.8           880.8           3.5
sensor ports     228.9          213.5         485.8          116.2         4304.2          253.7          4579.8          125.6
sensor pins      6873.7         78.9          7028.0         24.5          4601.7          78.9           4756.0          24.5
sensor code      359.1          120.9         563.4          51.8          4450.1          120.9          4654.4          51.8
spine, slice 2   36.3           141.4         379.7          95.0          4127.3          141.4          4470.7          95.0
credit, slice 2  170.6          382.6         443.0          212.2         4261.6          382.6          4534.0          212.2
spine, slice 3   32.1           117.9         388.5          88.2          4123.1          117.9          4479.5          88.2
credit, slice 3  200.7          348.2         460.6          200.9         4291.7          348.2          4551.6          200.9
===============  =============  ============  =============  ============  ==============  =============  ==============  =============

Every path meets setup and hold in both modes at both corners. The worst
setup path at SS lies inside slices 0 and 3 (``p2_residue``, +17.5 ps),
and the worst hold path at FF is the scan path from ``scan_in[17]`` into
an XC station queue register (+3.5 ps).

6 Power
=======

The slice's supply pins are its M6 straps (VDD and VSS, 0.288 um wide, in
pairs on a 5.76 um pitch), which lie between the reserved die-mesh bands.
The cluster joins them from M7 straps and carries M8 and M9 straps for
power only (1.6 um straps every 2.6 um, alternately VDD and VSS). The chip's
bumps on M9 feed the cluster. The cluster's bump map is a checkerboard of
22 VDD and 23 VSS bumps, 16 um pads on columns 34.8 um apart about the
cluster's vertical axis and rows 36 um apart, with one bump over every
sensor site (``signoff/sad_cluster_bumps.toml``, written by
``make bumps``). The chip's bump plan must keep a bump or an M8 and M9
crossing of both nets over each sensor. Static drop is shared
as the specification's section 13 gives: 2.0% for the cluster, 1.0% for
the slice, and at each sensor's supply pins 0.7% for the cluster and 0.3%
for the slice. Each SRAM is counted at 3 mW and each sensor at 0.5 mW.

7 Die mesh
==========

One third of the M6 tracks over the cluster, in horizontal bands of 1.92 um
in every 5.76 um at the same heights in both rows, is left free for the
die mesh across the full cluster width. Neither level places a pin, strap
or wire in a band.

8 Hand-off folder
=================

``make handoff`` collects the cluster's deliverables into
``build/handoff``. It builds whatever of them is missing or out of date
through the flow's own targets, including both levels' sign-off runs,
whose netlists and parasitics the flat timing reads. A sign-off run made
by ``make signoff`` serves when its verdict is PASS or OPEN, and any other
verdict stops the hand-off. The following table lists the folder's
contents.

=========================================================  ============================================================
File                                                       Contents
=========================================================  ============================================================
``MANIFEST``                                               size, SHA-256, commit and run of every other file, and notes
``sad_cluster.gds``                                        cluster layout with the slice's GDS merged
``sad_cluster.v``, ``sad_slice.v``                         netlists of both levels' final databases
``sad_cluster.spef``, ``sad_slice.spef``                   parasitics of both levels, for the SS, TT and FF corners
``sad_cluster.lef``                                        abstract of the cluster
``sad_cluster_{ss,tt,ff}.lib``                             timing views of the cluster (section 1)
``sad_slice_{ss,tt,ff}.lib``                               timing views of the slice, by which the cluster is timed
``constraints/sad_cluster_func_{ss,tt,ff}.sdc``            sign-off constraints of ``func``, one file for each corner
``constraints/sad_cluster_shift_{ss,tt,ff}.sdc``           sign-off constraints of ``shift``, one file for each corner
``constraints/sad_slice_budgets.sdc``                      port budgets of the slice (section 3.2)
``views/sad_thermal_sensor.lef``                           abstract of the sensor (section 2.1)
``views/sad_thermal_sensor_{ss,tt,ff}.lib``                timing views of the sensor (section 2.2)
``tb/models/sad_thermal_sensor.sv``                        simulation model of the sensor (section 2.3)
``tb/models/sad_sensor_env_pkg.sv``                        temperatures and faults that the model reads
``flat_timing/budgets.rpt``                                slice budgets measured on the routed cluster (section 3.2)
``flat_timing/clocks_{SS,FF}.rpt``                         clock arrivals over both levels (section 4)
``flat_timing/excerpt_{func,shift}_{SS,FF}.rpt``           flat timing excerpts of each mode and corner (section 5)
=========================================================  ============================================================

Each SPEF file is the extraction of the stage that the level hands on. The kit has
one extraction rule set, so one file serves every corner. The flat timing
reports rest on the sign-off runs' own extraction of the same databases.
The SDC files stand alone. They source no file and state every port
budget against the clock pin of a named register: the register that the
cluster's sign-off run took as the mean clock arrival at that corner, so
the cluster has one file for each mode and corner. The slice's budgets
name one register, which lies within 0.5 ps of the sign-off run's mean at
every corner. ``make handoff`` reads the folder in a fresh OpenSTA session
with the kit's Liberty alone, for each mode and corner, and removes the
folder unless every port slack is the sign-off run's within 1 ps.

The manifest gives the commit as ``git rev-parse HEAD``, marked
``-dirty`` when the checkout holds changed or untracked files, because the
flow finds some of its sources by wildcard. The run is named on the
command line, as in ``make handoff RUN=NAME``, and is ``unnamed``
otherwise.

The hand-off fails when any file is missing, and then leaves no folder.
Flat timing passes only when every slack and budget is met, so until the
cluster is signed off the hand-off keeps its reports with the misses that
stand in ``signoff/pending``. Any other failure of the flat timing, such
as a session that did not finish, stops the hand-off.

The release run r40 built this folder with ``make handoff RUN=r40`` in
its clean checkout at commit ``130d7be``, which adds the release's
records to ``083b7ee`` (29 files and the manifest, not marked dirty). The
hand-off ran the cluster's sign-off again (SIGNOFF PASS, its record
check now comparing the committed figures) and flat timing, which
passed.

Release 1.1's folder was built by ``make handoff RUN=r44`` in a clean
checkout of ``8f15b57`` (32 files and the manifest, not marked dirty),
after the cluster's whole sign-off again (SIGNOFF PASS) and flat timing,
which passed.

9 Release 1.1
=============

9.1 Throttle release level
--------------------------

Release 1.1 adds one register to the readout at the top, the throttle
release level at address 0x305 (data bits 9:0, reset 1023), and a held
bit per slice. A reading at or above the trip level sets the slice's held
bit, a reading below the release level clears it, and a missed reading
keeps it. A slice is over when it gave no reading or its held bit is set,
and ``throttle`` and the telemetry packet's ``over`` field follow from
that as in release 1.0 (block specification, section 7.3). With both
levels at their reset values the behaviour is release 1.0's. The slices
see a write of 0x305 on the broadcast bus and ignore it.

9.2 Sensor start after reset
----------------------------

Each slice's sensor interface gates the sensor's ``start`` pin with
``start_armed``, a ``clk`` flop that reset clears (block specification,
section 8.2). The sensor therefore begins no conversion at the first
``clk_sns`` edge after reset from a start flop that kept its value through
reset, and the first reading after reset always comes from a measurement
that the readout started, with the trim in its register. The slice gains
two flops and a gate, and its ports, outline and pins are unchanged.

9.3 Layout
----------

Both levels of release 1.1 are laid out from their RTL by the flow of
release 1.0, since the slice changes. The cluster hands on the Vt stage
that follows its ECO stage (``10_vt``, run r44), which swaps two delay
cells to SLVT in place. The functional ECO of the release 1.1 plan,
which patched the throttle release level into release 1.0's routed
cluster (run r41), is not part of the build. Its scripts stay in the
repository (``mk/base.mk``, ``mk/patch.mk``, ``flow/lib/patch*``,
``flow/lib/eco_json.tcl``, ``flow/lib/eco_patch.py``,
``flow/lib/route_freeze.py``, ``scripts/base_compare.sh``,
``scripts/gds_xor.py``, ``scripts/write_frozen.sh``,
``signoff/sad_cluster_frozen.toml``, ``tests/cases/readback_duplicate.sh``
and the digests of release 1.0, ``runs/release_1.0.sha256``) and run at
commit ``5598765``.
