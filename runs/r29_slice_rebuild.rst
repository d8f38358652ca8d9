.. ==========================================================================
.. r29_slice_rebuild.rst
.. Slice rebuilt for the sensor phase and the sensor's M4 edge; its sign-off
.. fails on port skew and on VSS drop at a rail stub
.. ==========================================================================

===========================================================================
r29 Slice rebuilt for the sensor phase; sign-off fails on port skew and drop
===========================================================================

Run r29 built both levels from commit ``d3f7ddc``: the slice holds
``sns_start`` and ``sns_trim`` from the sensor clock's edge at its pins,
with a 300 ps input budget, the sensor's LEF opens M4 only around its
pins, the route bit and ``scan_out`` budgets are 765 ps and 755 ps, and
the cluster pads the divider's scan hop on global routes (specification
section 11.2). The slice was built from synthesis's netlist (unchanged
since r25). Runs r30 and r31 are the slice fixes that follow from its
sign-off run; neither was signed off in this record.

1 Slice trials at global route
==============================

=====  ==========================  =============  ==============  =========================================
Trial  Sensor input budget (ps)    Setup SS (ps)  Hold FF (ps)    Outcome
=====  ==========================  =============  ==============  =========================================
1      400                         --             +5.2            stopped: ``sensor_trim`` setup +3.9 ps after its hold cells
2      300                         +0.2           +10.6           routed
=====  ==========================  =============  ==============  =========================================

Each sensor input took an ``HB4xp67``, a buffer and a second ``HB4xp67``
to meet its new minimum from ``clk_sns``. With 400 ps of input delay that
left 3.9 ps of setup on ``sensor_trim``; with 300 ps, 19.5 ps. Trial 2 had
no overflow, 28,730 logic cells, 58.8% utilization and 1.3% SLVT cells.

2 Slice results
===============

The detailed route ended with 0 violations after 2,026 s on 12 threads
at 14.5 GB. The flow's final stage read setup +3.7 ps (``spn_req_flit[78]``
against its 765 ps budget), hold +29.5 ps at SS and +4.8 ps at FF. In
``shift`` the flow read setup +854.1 ps and hold +4.8 ps at FF after
routing. The floorplan check (four chains of 2,040 flops) and the scan
shift simulation of ``6_final.v`` passed.

3 Sign-off
==========

The whole sign-off run, with ``--record``, failed on two checks:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 317 s
           fail port_skew/func/SS/clk: 0.04862 ns (at most 0.04545), u_request.rule_list_base[51]_reg/CLK at 0.2533, mean 0.3019; 2 of 2493 port registers over
   FAIL  ir           1 of 2 items passed, 630 s
           fail drop/VSS: 1.1594 % (at most 1), 8.12 mV at delaybuf_7_clk (38.502, 104.22)
   PASS  drc          3 of 3 items passed, 698 s
           note: the deck ran on 36 of the die's 120 windows; --seed draws others
   SIGNOFF FAIL sad_slice (not signed off): 26 passed; failed: ir, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its other figures: setup +3.8 ps, hold +4.8 ps at FF, power 26.44 mW,
183,878 um of wire. Every other check passed, DRC at the default windows
among them. DRC at further seeds was not run on this build.

4 Causes
========

* Port skew: the slice's clock stage had no port-register balancing. Two
  of the rule table's ``rule_list_base`` registers, loaded from the
  ``cfg`` pins, sat on a leaf 48.6 ps before the registers' mean at SS. A
  project session over the final database and the flow's extraction,
  with the port registers taken as the cluster's flow takes them, gave
  the same mean (301.9 ps) and the same two registers.
* Drop: the VSS voltage file of the sign-off run rises along one rail at
  y = 104.22 um from 4 mV at x = 35.6 um to 8.1 mV at the row's end at
  39.0 um, where two clock tree delay buffers sit beside the target
  SRAM's halo. The rows cut by that halo end 5.26 um past the last VSS
  strap (the core's M5 straps are 5.4 um apart and the SRAM's own grid
  does not reach the rows), so those rails are fed from one side only.
  A session over the rows of the final database found four such ends
  further than 2.7 um from a strap: left and right of the target SRAM
  (5.26 and 3.92 um) and of the parking SRAM (3.37 and 2.73 um). The
  core's own right edge (3.86 um) was in r28's grid too.

5 Fixes
=======

* ``flow/sad_slice/clock.tcl`` and the new ``flow/sad_slice/global_route.tcl``
  bring the port registers of the core clock within 25 ps of its mean,
  after the tree and again on global routes, with the procedure that the
  cluster uses. The procedure now leaves out registers of another clock
  (the slice's ``clk_sns`` flops), which changes nothing at the cluster.
  Run r30 (the slice from its clock stage) put 4 delay buffers on early
  leaves in the clock stage and 2 on global routes; its final database,
  read with the flow's extraction by the same session, had no port
  register more than 40 ps before the mean (45.45 ps allowed). Its final
  stage read setup +3.5 ps and hold +33.3 ps at SS and +7.2 ps at FF. It
  was not signed off, since the drop fix below came after it.
* ``flow/sad_slice/pdn.tcl`` gives each row end that lies more than half
  a strap pitch (2.7 um) from the nearest M5 strap one more strap pair
  0.3 um inside it. On the grid stage this added pairs at x = 36.672,
  38.592, 47.544 and 51.744 um (VSS), and a fifth at 48.984 um for the
  sensor's west halo edge, which lies over the target SRAM and is cut
  there. No macro-cut row end is then further than 2.7 um from a strap.

7 Run r31: both fixes
=====================

Run r31 rebuilt the slice from its grid stage with both fixes. Global
route had no overflow (M5 at 8.5% usage), setup -0.0 ps (TNS 0) and hold
+40.0 ps at SS and +15.0 ps at FF. The clock stage put 4 delay buffers on
early port-register leaves and the global route stage 2. The detailed
route ended with 0 violations after 2,696 s on 12 threads. The final
stage read setup +1.9 ps, hold +35.9 ps at SS and +7.3 ps at FF, and in
``shift`` setup +854.2 ps and hold +7.3 ps at FF. The floorplan check and
the scan shift simulation of ``6_final.v`` passed.

The whole sign-off run, with the two items of r29 still listed as
pending, failed:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 75 s
           fail slew/func/FF: 13 pins over; worst _23872_/A1 0.3232 ns (at most 0.32), _23757_/A1 0.3232 ns (at most 0.32)
           fail slew/shift/FF: 13 pins over; worst _23872_/A1 0.3232 ns (at most 0.32), _23757_/A1 0.3232 ns (at most 0.32)
   FAIL  clocks       16 of 17 items passed, 381 s
           fail pending/port_skew/func/SS/clk: nothing fails under the pending row sad_slice:clocks:port_skew/func/SS/clk: remove the row
   FAIL  ir           2 of 3 items passed, 424 s
           fail pending/drop/VSS: nothing fails under the pending row sad_slice:ir:drop/VSS: remove the row
   SIGNOFF FAIL sad_slice (not signed off): 25 passed; failed: ir, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Port skew and the VSS drop now pass, so their rows were removed. Its
other figures: setup +1.7 ps, hold +7.3 ps at FF, power 26.44 mW,
184,150 um of wire; DRC passed at the default windows.

The new miss is slew at FF: the 13 pins over 320 ps are AO21 inputs on
one net, ``net1893``, which a ``BUFx10`` that placement repair put in
drives to 95 loads. The flow repairs slew and load on estimates with a
10% margin; the routed net exceeded it by up to 3.2 ps. The r29 slice
passed the same check, so this build's placement and routing of the
net took it over. The miss is listed in ``signoff/pending``; its fix (a
bound on that repair buffer's fanout, or a wider margin at FF) needs
another slice build, which was not started here.

6 Cluster on the r29 slice
==========================

The cluster was built to its final stage on the r29 slice's views, as a
trial of the cluster's changes; it was not signed off, and it has to be
built again on the slice that passes. The global route stage padded no
divider scan hop, since the hop had 31.5 ps of hold slack at FF, and put
7 delay buffers on early port-register leaves. The flow's figures:

=================================  ==============  ==============
Figure                             r28             r29
=================================  ==============  ==============
Global route setup (ps)            +19.7           +23.3
Global route hold SS / FF (ps)     +33.7 / +14.7   +33.5 / +10.8
Final setup (ps)                   +25.4           +12.0
Final hold SS / FF (ps)            +29.6 / +1.3    +25.2 / +8.3
Logic cells                        25,212          25,513
Shift hold at FF after routing     --              -6.5 ps, 16 endpoints
=================================  ==============  ==============

In ``shift`` at FF the readout's ``sns_trim`` paths into slices 0 and 1
miss hold by up to 6.5 ps (16 endpoints), and ``sns_start`` meets it by
0.8 ps. The r29 slice asks its hold at those pins from ``clk_sns``, which
the test mux brings there at the core clock's phase in ``shift``, and the
cluster's flow repairs ``shift`` hold only in its ECO stage, which does
not run through (run r25). The miss stays open.
