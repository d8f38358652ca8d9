.. ==========================================================================
.. r40_release_run.rst
.. Release run at commit 083b7ee: make release and make handoff
.. ==========================================================================

==========================================================================
r40 Release run 1.0
==========================================================================

Run r40 is the release run of release 1.0, at commit ``083b7ee``. It ran
``make release`` in the clone of run r39, checked out clean at that
commit. The clone's build folder had started empty at commit ``4ed113a``
in r39, and the only change between the two commits is the name of the
divider hop's net in the cluster's global route edits, so make built the
cluster again from its global route stage and took every earlier stage
and the whole slice from r39, whose inputs were the same by content. The
slice's database is bit for bit r32's and r37's, and the cluster's repair
stage repeated r39's database to the byte in a separate run of that stage.
The tools were those of r37 (OpenROAD 26Q2, Yosys 0.69, KLayout 0.30.8,
Verilator 5.046, Icarus Verilog 13.0, signoff 1.6d). The clone lay beside
the project's workspace, so signoff's ``lock`` check compared the lock in
every run and passed.

Every step passed: both levels gave SIGNOFF PASS in their whole runs and
with the release bars, every check of the project's own passed, and flat
timing is clean in both modes at both corners with every slice budget
held. ``make release`` ended with ``release: passed``.

1 What ran
==========

======================================  ==========  =====================================================
Step                                    Result      Figures
======================================  ==========  =====================================================
Slice, RTL to views (r39)               built       route 1,844 s on 12 threads
Cluster, global route to views          built       global route 637 s, route 2,409 s on 14 threads,
                                                    ECO 104 s (nothing to repair at either mode)
``signoff-slice`` (``--record``)        PASS        28 checks
``check-bumps``                         passed      22 VDD and 23 VSS bumps, equal to the committed map
``signoff-cluster`` (``--record``)      PASS        29 checks
``scan-sim``, slice                     passed      4 chains of 2,040 flops
``scan-sim``, cluster                   passed      18 chains, longest 3,170 flops, 3,370 cycles
``reset-sim``                           passed
``flat-timing``                         passed      setup +17.5 ps at SS, hold +3.5 ps at FF
``check-floorplan``, slice and cluster  passed
``check-vt``                            passed      1.3% SLVT flat
``check-sensor``, slice                 passed
``sensor-grid``                         passed      48 points
``check-instances``                     passed      section 4
Slice, ``--release``                    PASS        29 checks
Cluster, ``--release``                  PASS        see section 3
======================================  ==========  =====================================================

The cluster's DRC also passed alone at seeds 2 and 3 (``--only drc
--seed 2`` and ``--seed 3``, each into a folder of its own), on 136 of
the die's 680 windows each.

2 The slice
===========

The slice's figures are r32's and r37's: setup +2.3 ps, hold +30.2 ps at
SS and +8.2 ps at FF, 25,299 cells, 26.44 mW, drop 0.44% and 0.49%.

3 The cluster
=============

The following table compares the cluster's whole sign-off run with r37's.

==================================  ==================  ==================
Figure                              r37                 r40
==================================  ==================  ==================
Setup at SS                         +1.8 ps             +27.5 ps
Worst setup path                    slice 1's valid to  ``spn_xc_rsp_vld``
                                    an XC queue gate    to a spine response
                                                        queue gate
Hold at SS and FF                   +22.1, +9.8 ps      +18.8, +3.5 ps
Port skew at FF (limit 45.45 ps)    24.4 ps             38.3 ps
Static drop, VDD and VSS            0.86%, 0.87%        0.92%, 0.89%
Power                               112.5 mW            112.7 mW
Cell area                           4,291.7 um2         4,324.8 um2
DRC markers                         0                   0
==================================  ==================  ==================

The hold minimum at FF is the scan path from ``scan_in[17]`` into an XC
queue register, in both modes. With the changes of r38 no spine request
path is among the cluster's worst.

4 Sensor and SRAM instances
===========================

``check-instances`` gave the table of r37 to the digit: no cell and no
signal wire in any keep-out, every pin reached (21 of 21), and the sensor
drop of both levels at most 0.655% (VDD) and 0.459% (VSS) at
``u_slice0``, against 1%. Each SRAM's pins are reached (155 and 152) with
their obstructions kept and at least 8 and 6 supply vias on a rail.

5 Flat timing
=============

From the whole sign-off runs' netlists and extraction. The excerpts are
kept in ``runs/r40_flat_timing/``.

.. code-block:: text

   slack (ps)   func/SS/setup func/SS/hold func/FF/setup func/FF/hold shift/SS/setup shift/SS/hold shift/FF/setup shift/FF/hold
   overall               17.5        18.8       145.0         3.5       854.2        18.8       880.8         3.5
   u_slice2_spine        36.3       141.4       379.7        95.0      4127.3       141.4      4470.7        95.0
   u_slice3_spine        32.1       117.9       388.5        88.2      4123.1       117.9      4479.5        88.2

The worst setup path lies inside slices 0 and 3 (``p2_residue``, +17.5
ps). The following table gives the spine request budgets, each at its
worst slice port.

===================  ==========  =====================  =====================  =====================
Slice port           Budget      r37                    r40                    Minimum, r40 (SS, FF)
===================  ==========  =====================  =====================  =====================
``spn_req_vld``      745 ps      773.6 ps (slice 1)     728.6 ps (slice 3)     150.9, 71.7 ps (-25)
``spn_req_flit[78]`` 765 ps      734.4 ps (slice 2)     724.1 ps (slice 2)     -5.5, -0.1 ps (-25)
``spn_req_flit``     550 ps      --                     535.8 ps (slice 2)     -68.2, -41.0 ps (-70)
``scan_out``         755 ps      --                     739.1 ps (slice 2)     71.6, 40.6 ps (0)
===================  ==========  =====================  =====================  =====================

Every other budget holds as well (``runs/r40_flat_timing/budgets.rpt``).
The slices are clocked 8.0 ps before to 9.8 ps after the top's mean at SS
(544.4 ps).

6 Hand-off
==========

With the release's ``runs/signoff.csv`` committed (commit ``130d7be``),
``make handoff RUN=r40`` ran in the same clone, checked out clean at that
commit. It ran the cluster's whole sign-off again (SIGNOFF PASS, 30
checks, its ``record`` check comparing 18 figures with the committed
file) and flat timing (passed), and wrote ``build/handoff`` with 29 files
and the manifest, every file on commit ``130d7be`` and run r40, none
marked dirty. ``make ci`` passed (4 of 4) in a clean checkout of
``130d7be`` with an empty home folder.

7 Not run
=========

Nothing of ``make release`` was left out. The slice's DRC at seeds 2 and 3
was not run again, since its layout is r32's, where it passed. The
instance check's two bad-input cases (``make check-instances-cases``)
were not run on r40; they were last run, and caught, on r37.
