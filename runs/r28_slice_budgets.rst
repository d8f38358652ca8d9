.. ==========================================================================
.. r28_slice_budgets.rst
.. Slice budgets derived from the routed cluster, both levels rebuilt
.. ==========================================================================

=====================================================================
r28 Slice budgets derived from the routed cluster, both levels rebuilt
=====================================================================

Flat timing on r25 and r27 met setup and hold on every path, but seven
slice budget items failed against the routed cluster. The slice budgets
were derived again from the cluster's figures, the slice was rebuilt to
them from synthesis's netlist, and the cluster was rebuilt on the new
slice's views with two flow changes. This record covers the slice
(commit ``3604064``) and the cluster on it.

1 Cause
=======

A session of the flat timing setup, extended to print every slice port,
gave the cluster's part (the external delay that the slice sees, from
its registers' mean) and the slice's own part at each port of each slice
instance on r25 and r27. The seven misses fall into four classes.

* The spine request's valid and route bit (``spn_req_flit[78]``) feed the
  bottom station's grant and the select of its output register. The top's
  part reached 737.7 ps and 742.2 ps on them, while on the other 127 bits,
  which only pass the station's multiplexer, it reached 512.9 ps. One
  budget for the bus cannot hold both kinds.
* The top's station registers are clocked after the slices' own, so the
  lower slices' shortest spine paths need the slice to hold its outputs
  69.5 ps past its mean at SS (39.3 ps at FF), against the 33 ps that a
  minimum of -25 ps asks.
* The mesh and MC inputs: 28 of the 784 side inputs carry an ``HB4xp67``
  cell that the cluster's clock stage put in on placement estimates. Each
  adds 75 ps at SS and takes the cluster's part to 528.5 ps. On the routed
  cluster those inputs had 61.6 ps of hold slack at FF and the side inputs
  without one at least 27.3 ps, so the cells do not serve hold. Without
  them the cluster's part is at most 447 ps, inside the 475 ps budget.
* ``scan_out`` reached 734.9 ps at the top against 700 ps, and the
  readout's ``sns_code`` registers took their data up to 5.0 ps before
  the slice's mean at FF, against a minimum of 0.

2 Fix
=====

* Budgets (specification section 11.2, ``constraints/sad_slice_budgets.sdc``):
  the valid 745 ps and the route bit 750 ps, each with a minimum of
  -25 ps; the other spine request bits 550 ps with a minimum of -70 ps;
  ``scan_out`` 740 ps; ``sns_code`` and ``sns_valid`` a minimum of -10 ps.
  The mesh and MC budgets stay at 475 ps and 430 ps.
* The cluster's clock stage keeps the 1,568 nets of its side inputs
  (port to port buffer, port buffer to slice pin) out of repair
  (``flow/sad_cluster/clock.tcl``), and sign-off times their hold.
* The flow reads the constraints again on wire estimates at the clock,
  global route and final stages. Read on cell delays alone, as before,
  the slice's reference register for the budgets' mean was 12 ps before
  the mean at FF, which hid hold misses against the new minimum.
* The flat check judges each port against the last budget that names it,
  as the SDC does, so that a bit with a budget of its own leaves its
  bus's row.
* The slice's detailed route runs on 12 threads (8 before), to fit the
  rebuild of both levels into one working period.

3 Trials at global route
========================

Each budget set was judged at the slice's global route before detailed
routing started. The following table gives the three trials.

======  ===============================================  ==============  =============  =========================================
Trial   Budgets changed                                  Setup SS (ps)   Hold FF (ps)   Outcome
======  ===============================================  ==============  =============  =========================================
1       mesh and MC inputs 540 and 495 ps, spine 600 ps  -27.1           +0.6           stopped: the ingress clock gates' enables
2       mesh and MC inputs back to 475 and 430 ps        +0.2            -4.2           stopped: spine outputs short of hold
3       spine data bits 550 ps, constraints re-read      +0.5            +14.7          routed
======  ===============================================  ==============  =============  =========================================

In trial 1 the input budget left too little for the mesh inputs that
enable the ingress queue's clock gates. Those gates are clocked 169 ps
before the registers' mean and need 54 ps of setup, so a path from
``msh_req_flit[54]`` had 119 ps for five cells. In trial 2 the spine data
outputs took one ``HB4xp67`` each and then had no setup room for more, and
the flow counted their minimum from the early reference register.

4 Slice results
===============

The slice was rebuilt from synthesis's netlist (unchanged since r25). Its
detailed route ended with 0 violations after 4,615 s at 14.5 GB on 12
threads. The following table compares the slice's figures with r25.

=================================  ==============  ==============
Figure                             r25             r28
=================================  ==============  ==============
Global route setup (ps)            -1.3            +0.5
Global route hold SS / FF (ps)     +38.3 / +12.3   +38.4 / +14.7
Final setup (ps)                   +10.2           +1.6
Final hold SS / FF (ps)            +36.2 / +10.1   +30.6 / +9.3
Logic cells                        28,452          28,796
Delay cells (HB1 to HB4)           1,306           1,635
Utilization                        58.5%           58.8%
Sign-off setup (ps)                +13.9           +1.7
Sign-off hold at FF (ps)           +9.7            +9.3
Sign-off IR drop VDD / VSS         0.86% / 0.63%   0.68% / 0.50%
Sign-off power (mW)                26.31           26.17
=================================  ==============  ==============

The first whole sign-off run, with ``--record``, gave SIGNOFF PASS with 28
checks (record not judged), and a second whole run, which judged the
record, gave SIGNOFF PASS with 29 checks. The worst setup path is the
valid's own budget:

.. code-block:: text

   Endpoint: spn_req_vld (output port clocked by clk)
                                           0.0017   slack (MET)
   PASS  slack        36 of 36 items passed, 159 s
   PASS  drc          3 of 3 items passed, 622 s
           note: 14941 markers lie in 13 rules that stock blocks break too, and are not judged
   SIGNOFF PASS sad_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The next worst are an ingress clock gate's enable (+11.1 ps),
``scan_out[1]`` (+14.1 ps) and the route bit (+17.9 ps). The valid's
register is clocked 21 ps after the registers' mean, so the 137 ps left
to the slice cover only the register, an inverter and the port buffer. Port skew
at SS was 39.3 ps against 45.45 ps. The spine data outputs met their
new minimum at FF, and hold at FF is limited inside the slice (+9.3 ps,
``p2_request[84]`` to ``p3_request[84]``). In ``shift`` the flow read
+854.0 ps of setup and +9.3 ps of hold at FF after routing.

The project's own checks on the slice passed: the floorplan and scan
targets (four chains of 2,040 flops), the sensor's supply drop at its
pins (0.137% VDD and 0.150% VSS against 0.3%) and the scan shift
simulation of ``6_final.v``. A first scan simulation had picked the
leftover ``9_eco_shift.v`` of r25 as the latest netlist. That file was
moved out of the build folder and the simulation run again on the final
netlist. DRC at the further seeds 2 and 3 was started and stopped to
leave the cores to the cluster's detailed route, so it was not run on
this slice.

5 Cluster results
=================

The cluster was rebuilt from its scan stage on the slice's new views (its
netlist and floorplan database were unchanged). Its clock stage kept the
1,568 side-link nets out of repair and put in 405 hold buffers (465 in
r27). The detailed route ended with 0 violations after 5,665 s at
22.8 GB on 14 threads. The following table compares the flow's figures
with r27.

=================================  ==============  ==============
Figure                             r27             r28
=================================  ==============  ==============
Global route setup (ps)            +3.3            +19.7
Global route hold SS / FF (ps)     +24.2 / +14.3   +33.7 / +14.7
Final setup (ps)                   +4.9            +25.4
Final hold SS / FF (ps)            +26.7 / +2.8    +29.6 / +1.3
Logic cells                        25,625          25,212
Delay cells (HB1 to HB4)           617             490
=================================  ==============  ==============

The first whole sign-off run failed on one item, hold in ``shift`` at FF:

.. code-block:: text

   FAIL  slack        29 of 30 items passed, 408 s
           fail hold/shift/FF: -0.002581 ns (at least 0), sns_start_reg/QN to u_slice1/sns_start; 2 of 20467 endpoints miss, by 0.002868 ns in all

The readout's ``sns_start`` register drives the four slices' pins through
one inverter, and the slice's Liberty view at FF asks 35.4 ps of hold at
that pin after its ``clk_sns`` pin. In ``shift`` the test mux brings the
core clock to ``clk_sns`` at 260.2 ps, and the data leaves at 293.5 ps,
2.6 ps short. The second path is ``sns_trim[7]`` into slice 0 (-0.3 ps).
The slice's shift constraints count the input's minimum delay from the
core clock's mean, which comes after its short ``clk_sns`` tree has
clocked the sensor's retiming flops, so the slice holds nothing for this
phase, and the cluster's flow repairs shift hold only in its ECO stage.
The miss stands in ``signoff/pending``.

Every other check passed. A second whole run, with the miss listed in
``signoff/pending``, judged the record and gave SIGNOFF OPEN with 29
checks passed and ``slack`` open. The following table compares the
sign-off figures with r27.

=====================================  ================  ================
Figure (sign-off)                      r27               r28
=====================================  ================  ================
Setup, func SS (ps)                    +9.3              +25.4
Hold, func SS / FF (ps)                +26.7 / +2.8      +15.8 / +1.3
Hold, shift FF (ps)                    +2.8              -2.6
Setup, shift SS (ps)                   +2,053.4          +2,100.4
Port skew, func SS (ps)                33.9              31.5
IR drop VDD / VSS                      0.85% / 0.86%     0.85% / 0.86%
DRC markers judged (stock)             0 (141,900)       0 (141,468)
Power (mW)                             112.09            111.45
=====================================  ================  ================

6 Flat timing
=============

Flat timing ran on the netlists and parasitics of the r28 sign-off runs
(the cluster's first run). The following table compares it with the run
on r25 and r27 (slack in ps, the worst over all paths).

=====================  ==============  ==============
Mode and corner        r25 and r27     r28
=====================  ==============  ==============
func SS setup          +0.1            +14.9
func SS hold           +20.2           +8.8
func FF hold           +2.8            +1.3
shift SS setup         +853.8          +854.0
shift FF hold          +2.8            -5.4
Slice budget misses    7               2
=====================  ==============  ==============

The mesh and MC inputs now take at most 440.9 ps and 396.2 ps at the top,
and the spine data bits 507.9 ps, with a minimum of -66.8 ps at SS
against -70 ps. Two budgets miss:

.. code-block:: text

   FAIL budget of spn_req_flit[78]: 754.6 ps at u_slice2/spn_req_flit[78] against 750 ps at SS
   FAIL budget of scan_out: 748.8 ps at u_slice3/scan_out[3] against 740 ps at SS

The cluster's part of both grew between the builds (by 12.4 ps on the
route bit and 13.9 ps on ``scan_out``), more than the margins of 7.8 ps
and 5.1 ps that the budgets left, while the whole paths meet setup. The
shift hold miss is the sign-off miss of section 5, 2.8 ps worse flat,
which is the difference between a block timed alone and timed flat that
the slice leaves no margin for. The excerpts of this run are in
``runs/r28_flat_timing/``.

7 Own checks on the cluster
===========================

The cluster's checks ran on r28 after its first sign-off run.

=========================  ========  =========================================================
Check                      Verdict   Figure
=========================  ========  =========================================================
``sensor-grid``            pass      0.517% VDD, 0.306% VSS at the straps over the worst sensor
``check-instances``        fail      four shapes of ``sensor_trim[3]`` over each sensor
``check-vt``               pass      SLVT 1.2% (slice), 1.6% (cluster's own), 1.3% flat
``check-floorplan``        pass      18 chains, on the second run
``reset-sim``              pass      no control output unknown after 16 reset cycles
``scan-sim``               pass      18 chains, 38,980 flops with the slices, 3,370 cycles
``check-instances-cases``  pass      both bad inputs caught, on a base that fails already
=========================  ========  =========================================================

The instance check's misses are M4 wire of the slice's ``sensor_trim[3]``
route. Two segments, at y 102.82 um and 103.78 um in the slice, end 24 nm
inside the sensor's pin edge, where an M5 jog along the edge drops to M4.
The sensor's LEF obstructs M4 over the body but for a 0.144 um strip along
the pin edge, and the router used that strip away from the pins. The
obstruction should leave openings only at the pins, which changes the
sensor view and so takes another slice build.

The floorplan check first failed on chain 17 after 198 flops, since its
search for the next scan input went 8 cells deep, and the hop from
``cfg_data[254]_reg`` to the RS station crosses 8 long-wire buffers up the
spine. The search now goes 32 deep, and the second run passed with both
of the cluster's chains at 3,170 flops. No chain broken on purpose was
tried after this change.

8 Not run and open
==================

* The sensor's wire keep-out, as in section 7.

* The cluster's ``shift`` hold at the sensor's start and trim pins: the
  slice's shift constraints should count ``sns_start`` and ``sns_trim``
  from the sensor clock's phase at its pins, so that the slice holds them
  itself, or the cluster's flow should repair shift hold on these paths
  before routing. Either needs another build of the level it changes.
* The route bit and ``scan_out`` budgets need a margin for the cluster's
  variation between builds, and with it the slice's own part must
  shrink, since the whole path has about 15 ps to share.
* DRC at further seeds was not run on either level of r28.
* The ECO stage was not run. Its incremental detailed route has not yet
  run through on either level.
