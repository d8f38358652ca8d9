.. ==========================================================================
.. r37_release_run.rst
.. Release run from a clean checkout: make release and make handoff
.. ==========================================================================

==========================================================================
r37 Release run from a clean checkout
==========================================================================

Run r37 is the release run. A fresh clone of commit ``84e75f0``, with an
empty build folder, ran ``make release`` and then ``make handoff
RUN=r37``, with the tools installed on this machine (OpenROAD 26Q2,
Yosys 0.69, KLayout 0.30.8, Verilator 5.046, Icarus Verilog 13.0, signoff
1.6d). The flow's stages used their fixed thread counts: 8 for every
stage, 12 and 14 for the slice's and the cluster's detailed routes.

Release 1.0 is not made. Every step of the release passed but one: flat
timing misses setup by 6.0 ps and the spine valid's output budget by
28.6 ps, so ``make release`` ended with ``release: FAILED``. Both levels
gave SIGNOFF PASS in their whole runs and in their runs with the release
bars.

1 What ran
==========

``make release`` built both levels from RTL to GDS and their views, then
ran the thirteen steps of ``make signoff`` (each level's whole sign-off
run with ``--record``, the bump map check, both scan shift simulations,
the reset simulation, flat timing and the project's checks), then each
level's run with ``--release`` into ``build/signoff/release/NAME``. The
clone lay outside the project's workspace, so signoff's ``lock`` check had
no lock to compare and was not applicable in these runs; the checkout's
``signoff/`` limits files are equal to the lock (compared with ``cmp`` in
the workspace on the same day). The slice and cluster runs in the
workspace compare the lock and pass it.

======================================  ==========  =====================================================
Step                                    Result      Figures
======================================  ==========  =====================================================
Slice, RTL to views                     built       route 2,519 s on 12 threads
Cluster, RTL to ECO stage and views     built       route 3,043 s, ECO 2,024 s (2 hold buffers, every net
                                                    routed again, 0 violations)
``signoff-slice`` (``--record``)        PASS        27 checks (lock, record not applicable)
``check-bumps``                         passed      22 VDD and 23 VSS bumps, equal to the committed map
``signoff-cluster`` (``--record``)      PASS        28 checks (lock, record not applicable)
``scan-sim``, slice                     passed      4 chains of 2,040 flops
``scan-sim``, cluster                   passed      18 chains, longest 3,170 flops, 3,370 cycles
``reset-sim``                           passed      16 reset cycles, judged from cycle 8 to 143
``flat-timing``                         failed      setup -6.0 ps at SS; ``spn_req_vld`` 773.6 ps
                                                    against 745 ps
``check-floorplan``, slice and cluster  passed
``check-vt``                            passed
``check-sensor``, slice                 passed
``sensor-grid``                         passed      48 points
``check-instances``                     passed      section 4
Slice, ``--release``                    PASS        28 checks
Cluster, ``--release``                  PASS        29 checks (lock not applicable)
======================================  ==========  =====================================================

2 The slice
===========

The slice rebuilt bit for bit: its netlist, DEF and the three Liberty
views equal r32's, and its sign-off figures are r32's (setup +2.3 ps, hold
+30.2 ps at SS and +8.2 ps at FF, port skew 34.4 ps at SS and 19.6 ps at
FF, drop 0.44% VDD and 0.49% VSS, 26.44 mW, 0 DRC markers).

3 The cluster
=============

The cluster did not rebuild bit for bit (r36 record, section 4): its
databases equal r34's up to global placement and part at the repair
stage's ``optimize_mirroring``. Its sign-off figures against r34's:

==================================  ==============  ==============
Figure                              r34 ECO         r37
==================================  ==============  ==============
Setup at SS                         +25.0 ps        +1.8 ps
Hold at SS                          +23.0 ps        +22.1 ps
Hold at FF, func and shift          +7.7 ps         +9.8 ps
Port skew at FF (limit 45.45 ps)    44.9 ps         24.4 ps
Static drop, VDD and VSS            0.86%, 0.87%    0.86%, 0.87%
Power                               112.5 mW        112.5 mW
Cell area                           4,291.7 um2     4,284.7 um2
DRC markers                         0               0
==================================  ==============  ==============

The cluster's DRC passed alone at seeds 2 and 3 as well (``--only drc
--seed 2`` and ``--seed 3``, 3 of 3 items each, each into a folder of its
own).

The worst setup path is r34's: slice 1's ``spn_req_vld`` to an XC
station queue's clock gate, here ``g_slice[1]`` entry 3, at +1.8 ps. Its
gate's clock pin is reached at 310.8 ps at SS, 31 ps earlier than the
gate of r34's path (341.7 ps), with a slew of 77 ps from a leaf buffer
that drives 41 fF, so the gate's setup time is 64.9 ps. The clock stage
builds that gated branch from the sink positions that the repair stage
left, which differ between the two builds.

4 Sensor and SRAM instances
===========================

``check-instances`` on r37 with the slice of r32, drops in percent of
0.70 V as the slice's share plus the cluster's share at the slice's
straps over the sensor:

==========  ===========  ============  =====  ====  =================  =================
Instance    Orientation  Cells, wires  Pins   Vias  VDD drop           VSS drop
==========  ===========  ============  =====  ====  =================  =================
u_slice0    R0           0, 0          21/21  1     0.137+0.518=0.655  0.150+0.309=0.459
u_slice1    MY           0, 0          21/21  1     0.137+0.515=0.652  0.150+0.306=0.456
u_slice2    R0           0, 0          21/21  1     0.137+0.482=0.619  0.150+0.257=0.408
u_slice3    MY           0, 0          21/21  1     0.137+0.477=0.614  0.150+0.252=0.402
==========  ===========  ============  =====  ====  =================  =================

The orientation is the slice's. ``make check-instances-cases`` on r37
caught both bad inputs: a slice cell moved into the keep-out (``_22785_``
at each instance) and a slice wire of ``sensor_start`` drawn on M3 over
the sensor. Every SRAM's pins are reached (155 and 152), their obstructions are
kept, and each has at least 8 (target) and 6 (parking) supply vias on a
rail.

5 Flat timing
=============

From the whole sign-off runs' netlists and extraction:

.. code-block:: text

   slack (ps)             func/SS/setup func/SS/hold func/FF/setup func/FF/hold shift/SS/setup shift/SS/hold shift/FF/setup shift/FF/hold
   overall                       -6.0        22.1       123.7         8.7       854.2        22.1       880.8         8.7
   FAIL overall: setup slack -6.0 ps in func SS
   FAIL budget of spn_req_vld: 773.6 ps at u_slice1/spn_req_vld against 745 ps at SS
   flat_timing (extracted): 2 failed

The setup miss is the cluster's worst path of section 3, from slice 1's
``spn_req_vld_reg`` to the XC station's clock gate: the cluster's sign-off
reads it at +1.8 ps from the slice's timing view, and flat timing, which
derates the slice's own clock and data paths as well, at -6.0 ps. Every
other budget holds; slice 1 is clocked 11.6 ps after the top's mean at SS
(537.3 ps against 525.7 ps), as in r34. The tables and excerpts are in
``r37_flat_timing/``, written by ``scripts/flat_timing_run.tcl``.

6 Hand-off folder
=================

``make handoff RUN=r37`` then ran in the same clone. Before it, the
release's ``runs/signoff.csv``, which the ``--record`` runs had rewritten,
was set aside and the checkout's committed copy restored, so that the
manifest would name a clean commit. The hand-off's stamps were new, so
make ran both levels' sign-off again; the cluster's then failed its
``record`` check against the restored file, which held r34's figures
(setup 0.001779 ns against the recorded 0.024967 ns), and the hand-off
stopped, leaving no folder. The release's file is committed with this
record (its cluster rows are r37's, its slice rows equal r32's), and the
hand-off runs again on that commit.

7 Result of the hand-off
========================

On that commit (``df88f6f``, which changes records, notes, the pending
row and ``runs/signoff.csv`` only, none of them a build input), the
cluster's sign-off run was started again by ``make handoff RUN=r37`` and
gave SIGNOFF PASS (29 checks, its ``record`` check now against r37's
figures). Flat timing ran again on the same runs and wrote the same
reports, byte for byte, with the same two failures, which the hand-off
keeps as misses standing in ``signoff/pending`` (integration notes,
section 8). ``scripts/handoff.sh`` then wrote ``build/handoff`` with 29
files and its manifest, which names commit
``df88f6f70f6bd527f33c35c5eae7c2643e9ad0ec`` without ``-dirty`` and run
r37: the cluster GDS with the slices merged (139.2 MB), both netlists,
both SPEF files, the cluster's LEF and its Liberty at SS, TT and FF, the
SDC files of both modes with those they source, the slice budgets, the
sensor's views and model, and the seven flat timing reports. None of
these files is committed.

``make check-instances-cases`` ran in the same clone after the release
and caught both bad inputs (section 4).
