.. ==========================================================================
.. r34_closure.rst
.. Cluster setup on routed wires, slice clock sizing, shift hold at FF alone
.. ==========================================================================

==========================================================================
r34 and r35 Cluster closure on routed wires
==========================================================================

Runs r34 and r35 rebuilt the cluster from its global route stage, on the
slice of r32 (a clean checkout rebuilt that slice bit for bit: the same
netlist, DEF and final report). They answer the three budget misses of
r32's flat timing (``runs/r32_closure.rst``, section 6) and the setup miss
of trial r33 at their causes.

1 Where global routes and the routed layout part
================================================

The r33 cluster was timed twice on the same flow SDC at SS: on fresh
global routes of its ``7_groute_shift`` database, and on the final stage's
extraction. Two paths show the difference.

Slice 1's ``spn_req_vld`` to the XC station's queue clock gate
(``g_slice[2]``, entry 3), which failed r33's sign-off by 0.6 ps:

=========================================  ===============  =========
Figure (ps)                                Global routes    Routed
=========================================  ===============  =========
Slice 1 ``clk`` pin                        261.6            242.4
Wire to ``load_slew5808``                  69.8             79.4
Wire to the grant's ``AO33``               31.9             39.8
Cluster part, slice pin to ``ENA``         527.3            548.7
Gate's clock pin (next cycle)              1,298.9          1,271.8
Slack                                      +29.6            -0.6
=========================================  ===============  =========

Slice 3's ``scan_out[1]`` to the bottom pin ``scan_out[13]``: the two long
wires read 41.9 and 14.5 ps on global routes and 58.0 and 24.0 ps routed,
and the cluster's part of the path 209.6 and 247.1 ps.

So the spine's long data wires read 14% to 65% slower once routed, while
the clock read faster: 19 to 28 ps less insertion at SS. The setup repair
on global routes had nothing to do on the first path (+29.6 ps against a
30 ps margin), and the route took all of it.

The slices' clock pins differ in the same way. On global routes the
balancing left them 9.1 ps before to 11.7 ps after their target in r32
(one ``BUFx4`` step is about 25 ps). Routed, the lower slices came later
than the upper ones against the top's mean in both r32 and r34 (section
3), so slice 1, a lower slice, launches ``spn_req_vld`` late.

2 Changes
=========

* Shift hold on global routes at the fast corner alone
  (``flow/lib/global_route_shift.tcl``, ``mode_corners`` of
  ``flow/lib/load_mode.tcl``). Trial r33 showed that the two-corner
  session put nine delay cells on the readout's ``sns_start`` and
  ``sns_trim`` nets for a miss that a fast-only session does not see.
* The shift reports of the clock and route stages
  (``flow/lib/shift_timing.tcl``) time each corner in a session of its
  own, for the same reason; ``8_route_shift.rpt`` joins the two.
* The slices' ``clk`` pins: after the count of ``BUFx4`` delay buffers,
  the buffer that drives the pin takes the size, of ``BUFx2``, ``BUFx3``,
  ``BUFx4``, ``BUFx4f`` and ``BUFx6f``, that brings the pin nearest its
  target, and a pin still more than 3 ps early gets one more buffer and
  both are sized again (``flow/sad_cluster/global_route.tcl``).
* One more setup repair on global routes with the data wires 25% slower
  than the estimate on top of the sign-off derate, then hold repair again
  at the sign-off derate (``flow/sad_cluster/global_route_repaired.tcl``).
  25% lies within the 14% to 65% measured on the four long wires of
  section 1; the clock is left at its estimate.

3 Run r34
=========

On global routes the slices' ``clk`` pins ended within 0.7 ps of their
target (239.7 ps):

==========  ===============  ===============  =====================
Pin         Count only       Sized            Sizes
==========  ===============  ===============  =====================
u_slice0    239.5            239.5            ``BUFx4``
u_slice1    247.0            239.2            ``BUFx4f``
u_slice2    230.6            239.0            ``BUFx2``, ``BUFx6f``
u_slice3    251.4            240.3            ``BUFx6f``
==========  ===============  ===============  =====================

The first setup repair reached +30.5 ps; with the data wires derated, 46
endpoints stood below the 30 ps margin (worst +2.2 ps, the RS station's
queue clock gate), and the second repair resized 42 cells and put in 7
buffers to bring them to +30.1 ps. The shift session found no hold miss
at FF (worst +13.3 ps) and put in no cell. The detailed route ended with
0 violations after 3,066 s on 14 threads, beside the slice's route of a
clean checkout.

The flow's final stage read setup +21.2 ps and hold +21.0 ps at SS and
-9.2 ps at FF. The whole sign-off run of the cluster failed on one
endpoint only:

.. code-block:: text

   FAIL  slack        28 of 30 items passed, 149 s
           fail hold/func/FF: -0.008426 ns (at least 0), spn_xc_req_crd to u_xc_station/agent_credits[1]_reg/D; 1 of 14070 endpoints miss, by 0.008426 ns in all
           fail hold/shift/FF: -0.008426 ns (at least 0), spn_xc_req_crd to u_xc_station/agent_credits[1]_reg/D; 1 of 20467 endpoints miss, by 0.008426 ns in all
   SIGNOFF FAIL sad_cluster (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults

Sign-off's setup was +21.2 ps (r32: +11.1 ps) and every other check
passed, DRC included. Flat timing on the r34 cluster with the r32 slice:

.. code-block:: text

   overall                       13.4        21.2       142.6        -8.4       854.2        21.2       880.8        -8.4
   FAIL budget of spn_req_vld: 754.5 ps at u_slice1/spn_req_vld against 745 ps at SS

==================================  ==============  ==============
Budget at SS (ps)                   r32             r34
==================================  ==============  ==============
``spn_req_vld`` (745)               765.1           754.5
``sns_start``, ``sns_trim`` (300)   335.3           247.3
``scan_out`` (755)                  757.2           732.4
==================================  ==============  ==============

The slices' registers, late mean at SS against the top's 526.3 ps, were
+10.2, +11.5, -6.9 and -3.2 ps (r32: +5.5, +16.1, -16.1 and +7.5 ps
against 529.8 ps). Sized within 0.7 ps on global routes, the lower slices
still came 10 to 12 ps late and the upper ones 4 to 6 ps early once
routed, as in r32; slice 1's lateness is what is left of the valid's
budget miss.

The hold miss is new. The second setup repair put a ``BUFx2``
(``rebuffer7392``) into the XC credit counter's logic, and the hold repair
after it found nothing under 15 ps. That path then lost 21.5 ps of hold at
FF between global routes and the routed layout (+17.4 ps to -4.1 ps in
the flow's session): the input delay counts from the register nearest the
mean clock arrival, whose clock came 28.1 ps earlier routed, while the
credit counter's register, at the end of the port registers' tree, came
18.8 ps earlier and the data 12.3 ps.

4 Trial r35: delay at the credit counters on global routes
==========================================================

Trial r35 tried to answer the hold miss on global routes: each credit
counter register under 30 ps of hold at FF was to get delay cells at its
data pin while that pin kept 40 ps of setup. The credit input itself feeds
the stations' grants, whose setup leaves no room for a cell at the port.
On global routes the failing register (``agent_credits[1]``) stood at
+15.4 ps of hold and +39.9 ps of setup and got no cell, while three other
XC counter registers got one each and fell to 17.9 to 21.4 ps of setup.
The counters' data pins hold a window of about 55 ps between setup and
hold on global routes, and the route takes up to 21.5 ps of hold from it,
so a fixed cell chosen on global routes cannot be placed safely. A second
form with a ``BUFx2`` first, tried on placement estimates only, moved the
failing pin's hold by less than 1 ps. The trial was stopped before its
detailed route, and the flow was set back to r34's global route stage.
The miss belongs to the ECO stage, which sees the routed layout
(section 5).

5 The cluster's ECO stage on r34
================================

The ECO stage ran on r34's final database with two changes: its shift
session loads the fast corner alone (``flow/lib/eco_shift.tcl``), for the
reason of section 2, and the cluster repairs func hold to 10 ps
(``flow/sad_cluster/eco.tcl``), since the ECO routes every signal net
again from global routes. Its stages, on the final stage's extraction with
estimates on the nets that it changed:

=================================  ===================================
Step                               Result
=================================  ===================================
Shift session, hold at FF          -7.0 ps on one endpoint, 1 hold
                                   buffer, then +4.6 ps
Func before repair                 setup -15.3 ps at the XC credit
                                   counter (the shift buffer's net on
                                   estimates), hold +4.6 ps at FF
Func setup repair                  1 cell swapped to SLVT, +21.2 ps
Func hold repair to 10 ps          34 hold buffers on 25 endpoints
Detailed route                     every signal net from global routes,
                                   0 violations, 2,290 s on 14 threads
ECO database, flow's extraction    setup +18.4 ps, hold +25.3 ps at SS
                                   and +7.7 ps at FF
=================================  ===================================

The whole sign-off run of the cluster on the ECO database
(``signoff run signoff/sad_cluster.toml -D layout=9_eco``) gave:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 264 s
   PASS  drc          3 of 3 items passed, 1051 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS sad_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=================================  ==============  ==============
Sign-off figure                    r32             r34 ECO
=================================  ==============  ==============
Setup, func SS (ps)                +11.1           +25.0
Hold, func SS / FF (ps)            +22.3 / +9.6    +23.0 / +7.7
Hold, shift FF (ps)                +9.6            +7.7
Port skew, func FF (ps, 45.45)     --              44.9
Drop VDD / VSS (%)                 0.86 / 0.87     0.86 / 0.87
Power (mW)                         112.48          112.50
=================================  ==============  ==============

A second whole run with ``--record``, into a folder of its own, gave
SIGNOFF PASS again with the same figures; ``runs/signoff.csv`` holds its
cluster rows, and its slice rows are r32's. DRC passed again alone at seeds 2 and 3 (``--only drc --seed 2`` and
``--seed 3``, 3 of 3 items each). The worst setup path is slice 1's ``spn_req_vld`` into the XC station's
queue clock gate, as before, now at +25.0 ps. The port registers' skew at
FF stands 0.5 ps inside its limit, on the XC station's output registers.

The cluster now hands on ``9_eco`` (``sad_cluster_LAYOUT`` in
``mk/flow.mk``); the slice hands on its final stage. The sign-off
configuration takes the cluster's stage as ``[vars] layout``, which make
passes. This ECO ran by hand with the flow's own scripts on the r34
database, since make's content stamps would have rebuilt the global route
stage after the stopped trial r35. A rebuild by make runs the same scripts
on the same inputs; it has not been run.

6 Flat timing on the ECO database
=================================

Flat timing of the r34 ECO cluster with the r32 slice, from the sign-off
run's netlists and extraction:

.. code-block:: text

   slack (ps)             func/SS/setup func/SS/hold func/FF/setup func/FF/hold shift/SS/setup shift/SS/hold shift/FF/setup shift/FF/hold
   overall                       17.2        23.0       142.5         6.8       854.2        23.0       880.8         6.8
   FAIL budget of spn_req_vld: 750.7 ps at u_slice1/spn_req_vld against 745 ps at SS
   flat_timing (extracted): 1 failed

Flat slack is met in both modes at both corners. Of the three budgets that
r32 missed, two now hold (``sns_start`` and ``sns_trim`` at 247.2 ps
against 300 ps, ``scan_out`` at 737.4 ps against 755 ps), and the spine
valid misses by 5.7 ps (r32: 20.1 ps). Slice 1's registers are clocked
11.3 ps after the top's mean at SS (537.9 ps against 526.6 ps), slice 0's
9.9 ps after it and the upper slices' 6.5 and 2.7 ps before it. The pins
were sized to within 0.7 ps on global routes, so what is left is the
difference between the estimate and the routed clock. On r33 the trunk
wires of the tree read 19% to 35% faster routed than on global routes,
and one leaf wire 14% slower (section 1's first path), so branches of
different trunk length part by different amounts; the likely cause, not
measured net by net, is that the estimate reads the trunk's double-spaced
wires with each layer's average capacitance. The valid's budget
is the one row of ``signoff/pending``. Three attempts at it are on record:
budgets derived again from the routed cluster with the flow's reference
taken on wire estimates (r28), the shift session at FF alone (r33), and
the sized clock pins with setup repair on derated wires (r34).

The tables and excerpts are in ``r34_flat_timing/``.

7 Project checks on r34
=======================

On the r34 ECO cluster with the r32 slice: the cluster's floorplan and
scan targets, the Vt mix (1.6% SLVT in the cluster's own cells, 1.3%
flat), the cluster's share of the sensor drop (``sensor_grid.tcl``) and
the instance check passed, with the four sensors' drops of r32 (0.655%
VDD and 0.459% VSS summed at the worst). The instance check's two
bad-input cases were caught. The scan shift simulation of the cluster
with the routed slice linked in (18 chains, 3,370 cycles, 904 s) and the
four-state reset simulation passed. The slice's own checks were not run
again: its layout is r32's, bit for bit.

Not run on r34: ``make signoff`` and ``make release`` from a clean
checkout, the hand-off folder, and the ECO stage by make.
