.. ==========================================================================
.. r32_closure.rst
.. Slice slew margin on global routes, cluster shift hold before routing
.. ==========================================================================

==========================================================================
r32 Slice slew margin and cluster shift hold repair on global routes
==========================================================================

Run r32 built both levels from synthesis at commit ``813d3c0`` on a new
machine. It carries two fixes of the misses that r29 and r31 left: the
slice repairs slew and load on global routes with wider margins, and the
cluster repairs ``shift`` hold on its global routes, in a session of its
own, before detailed routing. Section 9 adds the cluster trial r33.

1 Slice: slew at FF
===================

The r31 slice failed sign-off on slew at FF:

.. code-block:: text

   fail slew/func/FF: 13 pins over; worst _23872_/A1 0.3232 ns (at most 0.32), _23757_/A1 0.3232 ns (at most 0.32)

The 13 pins are AO21 inputs on one select net that placement repair gave
a ``BUFx10`` and 95 loads. Its wire runs mostly on M2 and M3, and the flow
repaired slew on global routes with a 10% margin. The cluster's station
selects behave the same way, reading up to 37% more slew once routed
(runs r24 and r26), and the cluster repairs them on global routes with a
40% slew margin and a 25% load margin. The slice's global route stage now
does the same after hold repair (``flow/sad_slice/global_route_repaired.tcl``).
In r32 that repair found 61 nets over the wider limit, resized 7 drivers
and put 105 buffers on 54 nets.

The following table compares the slice's flow figures with r31.

=================================  ==============  ==============
Figure                             r31             r32
=================================  ==============  ==============
Global route setup (ps)            -0.0            -0.0
Global route hold SS / FF (ps)     +40.0 / +15.0   +31.7 / +9.5
Global route overflow              0               0
Detailed route violations          0               0
Detailed route time, 12 threads    2,696 s         2,146 s
Final setup (ps)                   +1.9            +2.4
Final hold SS / FF (ps)            +35.9 / +7.3    +30.2 / +8.2
Shift setup SS / hold FF (ps)      +854.2 / +7.3   +854.2 / +8.2
Logic cells                        --              28,830
Utilization                        58.8%           58.9%
=================================  ==============  ==============

2 Slice sign-off
================

The first whole sign-off run showed every check passing but the two
pending rows of the slew miss, which no longer had anything to cover:

.. code-block:: text

   FAIL  electrical   13 of 15 items passed, 79 s
           fail pending/slew/func/FF: nothing fails under the pending row sad_slice:electrical:slew/func/FF: remove the row
           fail pending/slew/shift/FF: nothing fails under the pending row sad_slice:electrical:slew/shift/FF: remove the row

The run was stopped, both rows were removed, and the second whole run,
with ``--record``, passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 150 s
   PASS  slack        36 of 36 items passed, 150 s
   PASS  clocks       16 of 16 items passed, 545 s
   PASS  ir           2 of 2 items passed, 576 s
   PASS  drc          3 of 3 items passed, 607 s
   SIGNOFF PASS sad_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The following table compares its figures with r31's sign-off run.

==================================  ==============  ==============
Figure (sign-off)                   r31             r32
==================================  ==============  ==============
Setup, func SS (ps)                 +1.7            +2.3
Hold, func SS / FF (ps)             --  / +7.3      +30.2 / +8.2
Hold, shift FF (ps)                 +7.3            +8.2
Worst slew at FF (ps)               323.2           243.1
Port skew, func SS (ps)             --              34.4
IR drop VDD / VSS                   --              0.44% / 0.49%
Power (mW)                          26.44           26.44
Wire (um)                           184,150         184,237
==================================  ==============  ==============

The r31 figures marked -- were not taken from that run's report. DRC was then run alone at seeds 2
and 3 (36 further windows each) and passed both times. The project's own
checks on the slice passed: the floorplan and scan targets (four chains
of 2,040 flops), the sensor's drop at its pins (0.137% VDD and 0.150%
VSS against 0.3%) and the scan shift simulation of ``6_final.v`` (2,240
cycles at 5 ns).

3 Cluster: shift hold on global routes
======================================

The cluster's flow SDC leaves hold on the readout's paths into the
slices' ``sns_start`` and ``sns_trim`` pins to the sign-off modes, since
its two-corner sessions give the divided clock the slow corner's latency
at the fast corner too (run r13). In ``shift`` the test mux brings the
core clock to the slices' ``clk_sns`` pins, and the cluster built on the
r29 slice missed hold there after routing by up to 6.5 ps at FF. Its
flow repaired ``shift`` hold only in the ECO stage.

A new stage (``flow/lib/global_route_shift.tcl``, ``7_groute_shift``)
now loads the global route stage's database with the ``shift`` sign-off
SDC, routes it globally again, and repairs hold to an 8 ps margin with
delay cells before detailed routing, which starts from its database. The
margin stays below the ``func`` hold that the global route stage leaves,
because the 5 ns shift period hides the ``func`` setup of the paths that
both modes share. On r32 it read:

.. code-block:: text

   Stage groute_shift_before, mode shift
   hold_fast_ps           -28.0
   hold_failing           18
   [INFO RSZ-0046] Found 18 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9 hold buffers.
   Stage groute_shift, mode shift
   hold_fast_ps           9.0
   hold_failing           0

The 18 endpoints were ``sns_start`` and ``sns_trim[7:0]`` of slices 0 and
1 (worst ``u_slice0/sns_start``, -28.0 ps); the next worst endpoint of
the mode is a scan input of the RS station at +9.8 ps. The session took
42 s.

4 Cluster results
=================

The cluster was built from synthesis on the r32 slice's views. Its clock
stage put in 427 hold buffers, and its global route stage 116, with 8
port buffers; the divider's scan hop needed no delay cell (38.3 ps of
hold at FF). Global route had no overflow. The detailed route started
from the shift stage's database and ended with 0 violations after
1,947 s at 23.3 GB on 14 threads. The following table compares the flow's
figures with the trial cluster on the r29 slice.

=================================  ==============  ==============
Figure                             r29 (trial)     r32
=================================  ==============  ==============
Global route setup (ps)            +23.3           +28.7
Global route hold SS / FF (ps)     +33.5 / +10.8   +18.8 / +9.5
Shift hold FF on global routes     --              -28.0 to +9.0
Final setup (ps)                   +12.0           +8.6
Final hold SS / FF (ps)            +25.2 / +8.3    +23.6 / +9.6
Shift hold FF after routing (ps)   -6.5            +9.6
Logic cells                        25,513          25,330
=================================  ==============  ==============

5 Cluster sign-off
==================

With the slice's PASS in place and the ``shift`` hold row of r28 removed
from ``signoff/pending``, the whole sign-off run of the cluster, with
``--record``, passed:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 353 s
   PASS  clocks       10 of 10 items passed, 691 s
   PASS  ir           2 of 2 items passed, 852 s
   PASS  drc          3 of 3 items passed, 1511 s
           note: the deck ran on 136 of the die's 680 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS sad_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The following table compares its figures with r28.

=====================================  ================  ================
Figure (sign-off)                      r28               r32
=====================================  ================  ================
Setup, func SS (ps)                    +25.4             +11.1
Hold, func SS / FF (ps)                +15.8 / +1.3      +22.3 / +9.6
Hold, shift FF (ps)                    -2.6              +9.6
Setup, shift SS (ps)                   +2,100.4          +2,010.6
Port skew, func SS (ps)                31.5              31.3
Worst slew at FF (ps)                  --                271.5
IR drop VDD / VSS                      0.85% / 0.86%     0.86% / 0.87%
Power (mW)                             111.45            112.48
=====================================  ================  ================

The worst setup path is now ``u_slice1/spn_req_vld`` into an XC station
queue's clock gate enable, and the worst hold at FF is the readout's
``code[5]`` into its telemetry register. DRC passed again alone at seeds 2 and 3
(136 further windows each).

6 Flat timing
=============

The first flat timing run stopped in each of its four sessions with
``Error: stoi`` right after the slice's sensor SDC, sourced inside each
slice instance, warned that ``sns_start`` is not a port. That file has
held input delays on the slice's ``sns_start`` and ``sns_trim`` ports
since r29. Those delays are the slice's own boundary, which flat timing
replaces with the readout's paths, so ``scripts/flat_timing.tcl`` now
sets the sensor outputs' two bounds itself for each slice. The second run
gave:

.. code-block:: text

   slack (ps)             func/SS/setup func/SS/hold func/FF/setup func/FF/hold shift/SS/setup shift/SS/hold shift/FF/setup shift/FF/hold
   overall                        2.2        22.3       126.2         3.2       854.2        22.3       880.8         3.2
   FAIL budget of spn_req_vld: 765.1 ps at u_slice1/spn_req_vld against 745 ps at SS
   FAIL budget of sns_start,sns_trim: 335.3 ps at u_slice2/sns_trim[0] against 300 ps at SS
   FAIL budget of scan_out: 757.2 ps at u_slice3/scan_out[1] against 755 ps at SS
   flat_timing (extracted): 3 failed

Flat slack is met in both modes at both corners, so the three misses are
of the budget split, not of a path:

* ``spn_req_vld``: slice 1's registers are clocked at a mean of 545.9 ps
  and slice 2's at 513.7 ps at SS, and the slice's 745 ps is counted
  from the cluster's reference, so the later slice uses 20 ps more of it.
* ``sns_trim``: each trim register drives all four slices through one
  ``HB4xp67`` delay cell, inverter and buffer. The delay cells are the
  ``shift`` hold repair's on global routes (nine cells for ``sns_start``
  and eight trim bits), so they count against every slice's input budget,
  including the slices that did not need them. Flat timing holds the
  paths through these pins by 154.9 ps at FF in ``shift``, and the
  slice's FF view asks a hold of -71.0 ps there, so the miss that the
  shift session repaired was not real. That session loads both corners,
  and it gave the combinational ``clk_sns`` of the ``shift`` mode the slow
  corner's latency at the fast corner too. A session with the fast corner
  alone on the same global routes read the slices' ``clk_sns`` pins at
  302.7 ps and the worst of these paths at +105.8 ps (section 9).
* ``scan_out``: 2.2 ps over on slice 3, in the same class as r28's.

The excerpts and the clock and budget tables are in ``r32_flat_timing/``.
The row in ``signoff/pending`` is rewritten with these figures. A fix
changes the slice's budgets and so needs a slice and a cluster build,
which did not fit in this run.

7 Project checks
================

On r32 the floorplan and scan targets of both levels, the Vt mix (1.3%
SLVT in the slice, 1.6% in the cluster's own cells, 1.3% flat), the
slice's sensor drop, the cluster's share of it (``sensor_grid.tcl``) and
the instance check passed. The instance check table of the four sensors:

==========  ======  ==================  ==================
Instance    Orient  VDD slice+cluster   VSS slice+cluster
==========  ======  ==================  ==================
u_slice0    MY      0.137+0.518=0.655   0.150+0.309=0.459
u_slice1    R0      0.137+0.515=0.652   0.150+0.306=0.456
u_slice2    MY      0.137+0.482=0.619   0.150+0.257=0.408
u_slice3    R0      0.137+0.477=0.614   0.150+0.252=0.402
==========  ======  ==================  ==================

No cell and no signal wire lies in any keep-out, so the wire keep-out
miss of r28 is closed and its row removed. Both bad-input cases of the
instance check were caught again (a cell in the keep-out, and an M3 wire
of ``sensor_start`` over the sensor). The scan shift simulation passed on
the slice (four chains, 2,240 cycles) and on the cluster with the routed
slice linked in (38,980 flops, 3,370 cycles), and so did the four-state
reset simulation of the cluster.

8 ECO stage and what was not run
================================

The ECO sessions now lock every cell that the ECO did not add or resize
around each legalization, and take the layout snapshot before the first
one. On the r32 slice the shift session moved no existing cell (total
displacement 0.0 um before the edits), put in 2 hold buffers and left 4
nets to route. The func session's detailed route still stopped on
untouched flops:

.. code-block:: text

   ECO: 4 nets without wires
   [ERROR DRT-1231] Pin u_request.u_ingress.u_queue.entry_data\[477\]_reg/D does not have access point
   [ERROR DRT-1231] Pin u_request.u_ingress.u_queue.entry_data\[854\]_reg/SI does not have access point
   ECO: net2555 routed again for u_request.u_ingress.u_queue.entry_data\[477\]_reg/D
   [ERROR DRT-1231] Pin u_request.u_egress.u_spine_queue.entry_data\[575\]_reg/SI does not have access point

The router's violation count after its first pass grew from 926 to 1,872
to 2,799 over the three rounds, so the run was stopped in its third. A
moved cell is therefore not the cause. A session that loaded the final
database, removed the fill and ran the router with no edit at all found
347 violations at 30% of its first pass, with or without fresh global
routes, so the router's pass over a routed database, not the edits or
the global routes, brings the violations and then the pin failures.

The ECO's detailed route therefore now takes every signal net off its
wires and routes them all from the ECO's global routes, as the route
stage does (``flow/lib/eco.tcl``). It runs only when a net has lost its
wires. The following table gives both levels' ECO stages on r32.

=================================  ==============  ==============
Figure                             sad_slice       sad_cluster
=================================  ==============  ==============
Shift session: cells moved         2 new           none
Shift session: nets rerouted       4               0
Func repair                        none needed     none needed
Detailed route                     0 violations,   not run, no net
                                   2,139 s         without wires
ECO setup SS (ps)                  +4.9            +4.1
ECO hold SS / FF (ps)              +31.0 / +6.7    +28.8 / +9.6
Shift hold FF (ps)                 +7.9            +9.6
=================================  ==============  ==============

The figures are the flow's, on each ECO database's own extraction. Both
levels hand on their final stage, which passed sign-off; the ECO
databases were not signed off.

Not run on r32: ``make signoff`` from a clean checkout and the release
run.

9 Trial r33: the shift session at the fast corner alone
=======================================================

Run r33 rebuilt the cluster from its global route database with the
shift session loading the fast corner alone, the rest of the flow as in
r32. The session found no hold miss (worst +9.8 ps, a scan input of the
RS station) and put in no cell. The detailed route ended with 0
violations after 2,248 s. The flow's final stage then read setup -0.6 ps,
and the whole sign-off run failed on it alone:

.. code-block:: text

   FAIL  slack        29 of 30 items passed, 277 s
           fail setup/func/SS: -0.000584 ns (at least 0), u_slice1/spn_req_vld to u_xc_station/g_slice[2].u_queue.g_entry[3].u_gate.u_icg/ENA; 2 of 14056 endpoints miss, by 0.000697 ns in all
   SIGNOFF FAIL sad_cluster (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

The following table compares the two builds.

=================================  ==============  ==============
Figure                             r32             r33
=================================  ==============  ==============
Shift session delay cells          9               0
Setup, func SS (sign-off, ps)      +11.1           -0.6
Hold, FF (sign-off, ps)            +9.6            +9.0
Flat setup, func SS (ps)           +2.2            -9.7
Flat hold, FF (ps)                 +3.2            +1.6
Budget sns_start, sns_trim (ps)    335.3           250.9
Budget spn_req_vld (ps)            765.1           777.0
Budget scan_out (ps)               757.2           757.5
=================================  ==============  ==============

Without the delay cells the sensor input budget holds (250.9 ps against
300 ps) and flat hold through those pins stays positive, which confirms
that the cells were not needed. The worst setup path is the same as in
r32: slice 1's ``spn_req_vld`` into an XC station queue's clock gate,
which moved by 11.7 ps with the changed placement and routes. Its
margin, not the shift session, decides the verdict. The scan shift
simulation of the r33 cluster passed.

The flow was set back to the r32 session, so that the committed flow
builds the signed-off pair. The fast-corner session goes back in together
with more setup margin on slice 1's valid into the XC station, and with
the clock offset between the slices that the valid's budget shows
(section 6).

