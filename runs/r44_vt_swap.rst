.. ==========================================================================
.. r44_vt_swap.rst
.. Cluster Vt stage on the routed ECO database
.. ==========================================================================

==========================================================================
r44 Cluster Vt stage
==========================================================================

Run r44 mends the cluster's setup miss of run r43 by Vt swaps on its
routed ECO database (``9_eco`` of r43b), in a new stage (``10_vt``,
``flow/lib/vt_swap.tcl``, commit ``add767d``) that the cluster now hands
on. The slice and every cluster stage up to ``9_eco`` are r43's, taken by
content. The tools were those of r43.

1 Cause
=======

Sign-off of r43b failed setup at SS by 5.5 ps on the XC credit input into
the station's credit counter (r43 record, section 4). A session on the
r43b database with its own extraction read the same path at -1.6 ps:

.. code-block:: text

   0.6   26.1   75.4 1156.1 v hold7495/Y (HB4xp67_ASAP7_75t_L)
   ...
   0.5   24.1   57.8 1388.3 ^ hold7741/Y (HB4xp67_ASAP7_75t_L)
                     1388.4 ^ u_xc_station/agent_credits[3]_reg/D (SDFHx1_ASAP7_75t_L)
                       -1.6   slack (VIOLATED)

Of the 3.9 ps between the two, 3.8 ps lie in the input delay's
reference. Sign-off refers the port's budget to the clock arrival of
another register (582.3 ps at SS, against 578.5 ps in the flow). Both delay cells on the
path are LVT, and the hold slack of the path at FF was +45.0 ps.

2 Fix
=====

The new stage reads the ECO database and its extraction with both
corners loaded. Each endpoint under 10 ps of setup at SS takes SLVT twins
for the LVT cells of its worst path, one cell at a time from the path's
start, until it meets 10 ps. A swap is taken back when any path through
the cell falls under 10 ps of hold at either corner, the ECO stage's hold
margin. The flavours share footprint and pins, so no wire changes. The
stage writes the database, DEF and netlist, and extracts again. The
cluster hands on ``10_vt`` (``sad_cluster_LAYOUT`` in ``mk/flow.mk``).

The stage found 4 endpoints under 10 ps and swapped two delay cells in
187 s:

.. code-block:: text

   VT: round 1, 4 endpoints under 10 ps
   VT: hold7495 HB4xp67_ASAP7_75t_L to HB4xp67_ASAP7_75t_SL, hold 17.3 ps
   VT: u_xc_station/agent_credits[3]_reg/D 14.0 ps
   VT: u_xc_station/agent_credits[2]_reg/D 16.9 ps
   VT: hold7480 HB4xp67_ASAP7_75t_L to HB4xp67_ASAP7_75t_SL, hold 54.0 ps
   VT: u_rs_station/g_slice[3].u_queue.entry_data[250]_reg/SI 20.7 ps
   VT: u_xc_station/agent_credits[1]_reg/D 23.8 ps
   VT: round 2, 0 endpoints under 10 ps

A first start of the stage crashed (signal 11 in ``PathExpanded``),
because it read the points of paths found before its first swap. The
stage now takes the cell names of every path before it swaps.

3 Results
=========

The stage's own extraction read setup +14.0 ps at SS and hold +21.9 ps
at SS and +9.3 ps at FF, and its shift report was that of ``9_eco``
(setup +2,065.1 ps, hold +9.3 ps at FF). ``signoff run
signoff/sad_cluster.toml -D layout=10_vt --record`` passed every check
but ``slack``, which failed only because the pending row of r43's miss
had nothing left under it. With the row removed, the whole run from a
clean checkout of commit ``8f15b57`` gave SIGNOFF PASS (the ``slack``
line is that of the run with the release bars, section 4).

.. code-block:: text

   PASS  slack        30 of 30 items passed, 694 s
   SIGNOFF PASS sad_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================  ==============  ==============
Figure (sign-off)          r43b            r44
=========================  ==============  ==============
Setup at SS                -5.5 ps         +10.2 ps
Hold at SS / FF            +25.6 / +9.3    +25.6 / +9.3
SLVT cells of the cluster  404             406
Shift setup at SS          +2,061.3 ps     +2,061.3 ps
Wire length                352,170 um      352,170 um
IR drop (worst rail)       0.87%           0.87%
Power                      112.1 mW        112.1 mW
=========================  ==============  ==============

Flat timing on the sign-off run's netlists and parasitics (the slice's of
r42) is clean in both modes at both corners and holds every slice budget:

.. code-block:: text

   overall                        5.7        25.6       151.8         9.3       853.9        25.6       880.6         9.3
   output spn_req_flit      550    -70 510.5 u_slice2/spn_req_flit[71]     343.8 -61.5 u_slice1/spn_req_flit[77]  -39.9 u_slice0/spn_req_flit[106]
   flat_timing (extracted): passed

The worst flat setup path (+5.7 ps) lies inside the slices, as in r42.
The budget report and the excerpts of ``func`` are in
``runs/r44_flat_timing``.

The project's own checks on ``10_vt`` passed: the scan shift simulation
through all 18 chains of the cluster (3,377 shift cycles, 2,031 s in
Icarus), the reset simulation,
the cluster's floorplan check, the bump map, the Vt mix (1.6% SLVT of the
cluster's own cells, 1.0% flat), the cluster's share of the sensor drop
(0.519% VDD, 0.311% VSS) and the instance check of every sensor and SRAM
(worst sensor 0.656% VDD and 0.462% VSS with the slice's share, no cell
or signal wire in a keep-out). A first instance check did not
finish: three sign-off runs at once ran the machine out of memory, and
the runs and the check were stopped with it. The check ran again and
passed, and the sign-off runs were started again two at a time.
``make check-instances-cases`` on the same databases caught both of its
bad inputs (a cell moved into a sensor's keep-out, ``cell_in_keepout``,
and a signal wire over a sensor, ``wire_over_sensor``).

4 Release bars and hand-off
===========================

The runs with the release bars, each into a folder of its own from the
clean checkout of ``8f15b57``, whose recorded figures are those of the
cluster's first run on ``10_vt``, gave SIGNOFF PASS at both levels:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sad_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sad_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff RUN=r44`` in the same checkout ran the cluster's whole
sign-off again, since the GDS's content stamp was first written there
and so was newer than the run's report (SIGNOFF PASS, 30 checks, its
record check comparing the committed figures). Its flat timing passed,
and it built the hand-off folder (32 files and its manifest, not marked
dirty, whose copy is ``runs/r44_handoff_manifest.txt``, written by
``scripts/handoff.sh``). The folder's own SDC files gave the sign-off
port slacks in six fresh sessions:

.. code-block:: text

   check_handoff_sdc: 11382 ports over 6 sessions, worst difference -0.001 ps (shift FF, spn_xc_req_flit[11] setup), passed

5 Not run
=========

The slice was not laid out or signed off again in its whole run, and its
layout, views and own checks are r42's. Release 1.1 was not built as
one ``make release`` from an empty build folder.
