.. ==========================================================================
.. r27_cluster_slew.rst
.. Cluster slew repaired on global routes with the routed wire's margin
.. ==========================================================================

========================================================================
r27 Cluster slew repaired on global routes with the routed wire's margin
========================================================================

The cluster was rerun from global route at commit ``2ba6e42`` with the
slice of r25, against the one miss that r24 and r26 left in the cluster's
sign-off: slew on 13 loads of ``u_rs_station/net2826``.

1 Cause
=======

The net is one of the RS station's select nets. A BUFx10 from placement
repair drives the B pins of 62 OA21 cells, spread over about 18 by 29 um
of the station's flit registers. On r26's final database the driver's
output slew was 59 ps, and the routed wire (M2 35.5 um, M3 76.9 um, M4
27.1 um) added 108 ps of delay and took the farthest pin to 346 ps at SS:

.. code-block:: text

   62   57.4   58.9   46.8  165.6 ^ u_rs_station/place2826/Y (BUFx10_ASAP7_75t_L)
              327.1  108.5  274.1 ^ u_rs_station/_08280_/B (OA21x2_ASAP7_75t_L)

So the driver is not too weak. The wire's resistance gives the slew, and
the estimates read it short. On the global route stage's saved routes the
worst pin read 263 ps, and on fresh global routes of the same database
218 ps, while the wire capacitance agreed within 6% (24.6 fF estimated,
23.2 fF extracted). The stage's slew repair at a 25% margin works to
240 ps, so the net was left alone.

2 Fix
=====

The cluster's global route step (``flow/sad_cluster/global_route.tcl``)
repairs slew at a 40% margin, since 218 ps against 346 ps needs more than
37%. A trial of that margin on r26's global route database split the net
into 22 loads and a BUFx24 and read 85 ps at the worst pin. In the run the
step found 325 slew violations and put 357 buffers on 246 nets, against 83
buffers on 74 nets at 25% in r26.

3 Results
=========

Global route read 3.3 ps less setup slack than r26, on the same RS credit
input path, and more hold slack at FF. The detailed route ended with 0
violations after 5,126 s at 22.9 GB on 14 threads (passes 10,155, 1,392
and 905). The flow's final report lists no slew, load or fanout violation.

=========================  ==============  ==============
Figure                     r26             r27
=========================  ==============  ==============
Global route setup (ps)    +6.6            +3.3
Global route hold SS / FF  +23.9 / +7.0    +24.2 / +14.3
Final setup (ps)           +0.1            +4.9
Final hold SS / FF (ps)    +24.8 / +2.8    +26.7 / +2.8
Slew misses, final         21 pins         0
=========================  ==============  ==============

The whole sign-off run on this database passed every check and failed
only on the pending row that nothing failed under any more:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 545 s
           fail pending/slew/*: nothing fails under the pending row sad_cluster:electrical:slew/*: remove the row
   SIGNOFF FAIL sad_cluster (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults

Its slew item read ``0 pins over; worst place3633/A 0.294 ns (at most
0.32)``. The row was removed, and a second whole run recorded its figures
into ``runs/signoff.csv`` (``--record``). Section 4 gives its verdict.

The following table compares the sign-off figures with r24.

=====================================  ================  ================
Figure (sign-off)                      r24               r27
=====================================  ================  ================
Setup slack, func, SS (ps)             +5.2              +9.3
Hold slack, SS / FF (ps)               +24.8 / +2.8      +26.7 / +2.8
Setup slack, shift, SS (ps)            +2,057.5          +2,053.4
Slew, worst pin at SS (ns)             0.328 (13 over)   0.294
Port skew, func, SS (ps)               33.5              33.9
Clock slew at TT (ps)                  35.2              36.7
Static drop VDD / VSS                  0.85% / 0.86%     0.85% / 0.86%
Power on the workload (mW)             112.04            112.09
DRC markers judged (stock markers)     0 (142,193)       0 (141,900)
Utilization                            69.3%             69.4%
=====================================  ================  ================

The route stage's report of ``shift`` (``8_route_shift.rpt``) reads -78.8
ps of hold at FF on 24 of the readout's ``sns_trim`` and ``sns_start``
paths into the slices. As in r18, that session loads both corners and
gives the sensor clock the slow corner's latency up to its divider at FF
too, and sign-off's sessions of one corner pass them.

4 Second sign-off run
=====================

With the slew row removed from ``signoff/pending``, the second whole run
on the same database wrote its figures into ``runs/signoff.csv``
(``--record``) and passed in 2,030 s:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 708 s
   PASS  slack        30 of 30 items passed, 713 s
   PASS  drc          3 of 3 items passed, 2030 s
           note: 141900 markers lie in 16 rules that stock blocks break too, and are not judged
   SIGNOFF PASS sad_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A run that writes the record leaves its record check out. Its figures
equal the first run's, but for the RTL simulation's run time. A third
whole run on the same database, without ``--record``, then judged the
record against them and passed every check in 1,918 s of DRC:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sad_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Sign-off's DRC at two further seeds (``--only drc --seed N``, each with
its own ``--out``) gave the following counts.

==========  ======================  ===============
Seed        Markers judged          Stock markers
==========  ======================  ===============
default     0                       141,900
2           0                       138,686
3           0                       137,860
==========  ======================  ===============

5 Own checks
============

On this database, with the slice of r25 linked in, the four-state reset
simulation, the scan shift simulation through all 18 chains (longest
3,170 flops, 3,370 cycles), the floorplan check and the Vt check passed:

.. code-block:: text

   RESET sad_cluster PASS
   SCAN sad_cluster PASS
   check_floorplan sad_cluster: passed
   sad_cluster flat        139433      1740    1.2%      24813.5        246.2    1.0%

The cluster's share of the sensor drop (``make sensor-grid``) and the
instance check then ran on the first sign-off run's results, which hold
the same database and extraction as the second's. The instance check,
corrected in r25 to read each layer of a via with its own box, passed at
all twelve SRAM and sensor instances, with no cell and no signal wire in
any sensor's keep-out and the drop sums of r22 (0.656% VDD and 0.458% VSS
at the worst sensor, against 1.0%):

.. code-block:: text

   u_slice0/u_sensor    sad_thermal_sensor MY  0/0  0/0  21/21  yes  1  0.137+0.519=0.656  0.150+0.308=0.458  pass
   check_instances: passed

Its bad-input cases failed as they must (``make check-instances-cases``):

.. code-block:: text

   FAIL u_slice0/u_sensor: slice cell _22785_ in the keep-out
   check-instances-cases: cell_in_keepout caught
   FAIL u_slice0/u_sensor: slice net sensor_start on M3 over the sensor
   check-instances-cases: wire_over_sensor caught

6 Flat timing
=============

Flat timing on the sign-off results of r25 and r27 meets setup and hold
in both modes at SS and FF. Its excerpts are kept in ``r27_flat_timing/``.

==============  =============  ============  =============  ============  ==============  =============  ==============  =============
Paths           func SS setup  func SS hold  func FF setup  func FF hold  shift SS setup  shift SS hold  shift FF setup  shift FF hold
==============  =============  ============  =============  ============  ==============  =============  ==============  =============
all, r23        10.2           16.4          144.7          0.6           853.8           16.4           880.5           -2.2
all, r27        0.1            20.2          141.5          2.8           853.8           26.7           880.5           2.8
==============  =============  ============  =============  ============  ==============  =============  ==============  =============

The worst setup path runs from slice 2's spine request into the enable of
a clock gate in the RS station's queues, at +0.1 ps. The scan chain link of
r23 in slice 0, from ``u_request.rule_limit[424]`` into
``sensor_trim[1]``, meets hold at FF in ``shift`` by 7.4 ps. The
``clk_sns`` phase at the slice's pin is within 1 ps of r23's, but the
capture flop's clock arrives 9.1 ps earlier (289.4 ps against 298.5 ps),
inside the slice's own tree. The slew at the ``clk_sns`` pin, which that
delay follows, was not read. The slice still carries no margin for the
phase.

The run fails on the same seven slice budget items as r23:

.. code-block:: text

   FAIL budget of msh_req_vld,msh_req_flit,msh_rsp_crd: 528.5 ps at u_slice3/msh_req_flit[10] against 475 ps at SS
   FAIL budget of mc_req_crd,mc_rsp_vld,mc_rsp_flit: 483.1 ps at u_slice3/mc_rsp_flit[8] against 430 ps at SS
   FAIL budget of spn_req_vld,spn_req_flit: 742.2 ps at u_slice3/spn_req_flit[78] against 700 ps at SS
   FAIL budget of spn_req_vld,spn_req_flit: minimum -61.5 ps at u_slice1/spn_req_flit[49] against -25 ps at SS
   FAIL budget of spn_req_vld,spn_req_flit: minimum -31.3 ps at u_slice0/spn_req_flit[3] against -25 ps at FF
   FAIL budget of sns_code,sns_valid: minimum -5.0 ps at u_slice1/sns_code[4] against 0 ps at FF
   FAIL budget of scan_out: 734.9 ps at u_slice3/scan_out[2] against 700 ps at SS
   flat_timing (extracted): 7 failed

Given the bad budget file of ``tests/cases``, which lowers the
configuration inputs' budget to 150 ps, the same run failed that row too
and counted 8 failures:

.. code-block:: text

   FAIL budget of cfg_vld,cfg_commit,cfg_addr,cfg_data: 177.6 ps at u_slice2/cfg_vld against 150 ps at SS
   flat_timing (extracted): 8 failed

On the mesh and MC inputs the cluster's part holds one HB4 delay cell at
each side input pin ahead of its port buffer, 75 ps at SS, which the
budget's derivation (410 ps plus 65 ps of port buffer and wire) does not
count. Hold repair puts it there because the minimum input delay of 0 ps
is counted from the top registers' mean, and the slices' input registers
are clocked after it. From the cluster's final database, with ideal
clocks:

.. code-block:: text

                  410.0  410.0 v input external delay
      0.8    9.8    2.3  412.3 v msh3_req_flit[10] (in)
      0.6   25.8   75.1  487.4 v hold6669/Y (HB4xp67_ASAP7_75t_L)
      1.9   14.9   29.7  517.1 v input4528/Y (BUFx2_ASAP7_75t_L)
            14.9    0.3  517.4 v u_slice3/msh_req_flit[10] (sad_slice)

The slice's own part of these inputs (345.2 and 356.8 ps) leaves room for
that cell, so the slice budgets of these inputs can be derived again with
the hold padding counted, and the slice's sign-off run again on them. On
the spine request and ``scan_out`` the worst parts at the top and in the
slice exceed the period less uncertainty (882 ps) together, so no single
budget for the whole bus can hold both. This run did neither.

7 Hand-off
==========

``make handoff RUN=r27`` then ran both levels' whole sign-off again,
because the content stamps of the slice's GDS and views were newer than
its report, and gave ``SIGNOFF PASS sad_slice: 29 passed`` on r25 and
``SIGNOFF PASS sad_cluster: 30 passed`` on r27. Its flat timing run gave
the same excerpts and budget table as section 6, with the seven budget
misses, and it wrote ``build/handoff`` with 29 files and its manifest. The
manifest names commit ``7ca6ad6`` marked dirty, as the working tree held
this record's edits.

8 Not run
=========

* The ECO stage at either level.
* The release run (``signoff run --release``) and ``make signoff`` from a
  clean checkout.
