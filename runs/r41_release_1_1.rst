.. ==========================================================================
.. r41_release_1_1.rst
.. Release 1.1 run: base rebuild and the first functional ECO
.. ==========================================================================

==========================================================================
r41 Release 1.1, first run
==========================================================================

Run r41 is release 1.1's first release run: the throttle release level
(register 0x305) made as a functional ECO on release 1.0's cluster. It
ran in a clean clone beside the project's workspace (so signoff's
``lock`` check compared the lock), with a build folder that started
empty at commit ``b81f9e2``. The clone followed the project's commits
while the ECO stages were brought up, and ``make release`` ran at commit
``dde45b0``. Make built the base and the slice once, at the first
commit, and took them again by their content stamps, since nothing that
they read changed. The tools were those of r40 (OpenROAD 26Q2, Yosys
0.69, KLayout 0.30.8, signoff 1.6d).

``make signoff`` ended with ``signoff: 16 passed, 1 failed``: every step
but the cluster's sign-off passed, the base comparison, the slice check,
the layout XOR against the base, the frozen list, the bump map, both
scan shift simulations, the reset simulation, flat timing, both
floorplan checks, the Vt check, the slice's sensor drop, the sensor grid
and the instance check among them. The runs with the release bars were
stopped unrun, since the cluster's could not pass. The slice passed
sign-off. The patched cluster passed 27 of its 30 checks, ``frozen``, ``equiv`` and ``rtl`` among them, with setup and hold
at release 1.0's figures, and failed ``routing``, ``drc`` and ``lvs`` on
violations of the patch's route beside the readout (section 4). Release
1.1 is therefore not signed off, and the three checks stand in
``signoff/pending``.

1 The base
==========

``make base`` laid release 1.0's last commit, ``8c26549`` (the design of
the release commit ``083b7ee`` with its records), from the repository's
history into ``build/base/src`` and built it there with that commit's
own Makefile, from an empty folder on this machine. ``make
base-compare`` compared the result with release 1.0's digests
(``runs/release_1.0.sha256``, from a clean ``make signoff`` of
``8c26549`` on a second machine whose figures all equalled r40's):

.. code-block:: text

   sad_slice/6_final.v        c3774d0e...  same
   sad_slice/6_final.def      53a07b3c...  same
   sad_slice/6_final.spef     669f781b...  same   (without *DATE)
   sad_cluster/9_eco.v        87a24c9a...  same
   sad_cluster/9_eco.def      f143ab64...  same
   sad_cluster/9_eco.spef     ee615ddd...  same   (without *DATE)
   PASS: all 6 files equal their digests

The rebuild is release 1.0 by these digests, so it was not signed off
again and is the base. No release 1.0 GDS exists on this machine (the
hand-off folder of r40 was on another), so the base's GDS was not XORed
with release 1.0's. Its DEF, from which the GDS is streamed, is equal.
``make check-slice-base`` found the 73 files that the slice's stages
read equal to the base's and the 1.1 slice's netlist, DEF and SPEF equal
to the base's slice.

2 The ECO
=========

``eco_patch.py`` simulates the base's netlist and the 1.1 synthesis with
the same random values on ports and on register and macro outputs,
matched by name. It found the plan's registers and no other: 14 added
(``hot[3:0]``, ``release_level[9:0]``) and 5 changed (``throttle_reg``
and the packet's ``over`` bits ``telem_flit[47:44]_reg``). A first
version also shared gates with the base where their simulated values
agreed. It needed 178 new gates, and sign-off's ``equiv`` failed on 9 of
the release level's registers, since a net that differs from another
only under a full address decode looks alike under random values. The
cones are now taken whole down to registers, macros and ports.

====================================  ===============  ===========================================
Figure                                Plan             r41
====================================  ===============  ===========================================
Cells added                           about 150        351 (14 registers, 337 gates), ``frozen``
Cells removed                         --               71 release 1.0 gates, ``frozen``
Cells resized, moved                  --               0 and 0, ``frozen``
Nets rerouted                         --               592, ``frozen``
Held nets opened after violations     --               3 (second route attempt)
Pins opened after DRT-1231            --               0
Scan                                  --               the 14 registers between
                                                       ``trip[9]_reg`` and ``trip[8]_reg``
====================================  ===============  ===========================================

The XOR against the base's GDS found 19 of 44 layers changed, inside
(65.6, 23.9) to (117.2, 162.3) um, the readout and the nets rerouted to
it. Stage times: patch 34 s, shift repair 25 s, functional repair 72 s
(neither repair changed a cell), route 2,154 s and 224 s (two attempts,
14 threads), final 59 s.

The detailed router rips up and routes every net again in its first pass
on a routed database. On the base slice with 20 nets opened, that pass
had 838 violations at 90% after 18 minutes on 4 threads, as r16 and r32
found, and was stopped. The route stage therefore holds every routed net
as a special net whose special wiring copies its wires
(``route_freeze.py``), detaches its own wires meanwhile, and routes only
the nets without wires. On the base slice this routed the 20 nets in 125
s with no violation and left every other net's wires unchanged. On the
patched cluster the first attempt ended with 4 violations with held nets,
whose 3 nets the second attempt opened and routed with none left in the
router's count.

3 Sign-off
==========

=================================  ==================  ==================  =====================
Figure                             Release 1.0 (r40)   r41                 Check
=================================  ==================  ==================  =====================
Slice                              PASS, 28 checks     PASS, 28 checks     whole run
Cluster                            PASS, 29 checks     FAIL, 27 of 30      whole run
Setup, cluster, SS                 +27.5 ps            +28.1 ps            ``slack``
Hold, cluster, SS / FF             +18.8 / +3.5 ps     +18.8 / +3.5 ps     ``slack``
Power, cluster                     112.68 mW           112.71 mW           ``power``
IR drop, cluster                   0.92%               0.92%               ``ir``
Wire length                        336,550 um          338,543 um          --
``equiv``, ``rtl``, ``frozen``     --                  PASS                1.1 synthesis and RTL
=================================  ==================  ==================  =====================

The scan shift simulation passed at both levels on the patched netlist
(18 chains at the cluster, the longest 3,184 flops against r40's 3,170),
and so did the four-state reset simulation. Flat timing of both levels
on the patched database passed in both modes at SS and FF, with every
slice budget held. The thin margins named for this release moved as the
following table gives (flat timing's budget table, r40 against r41).

=========================================  =============  =============  ==========
Margin                                     r40            r41            Limit
=========================================  =============  =============  ==========
Cluster hold at FF (sign-off)              +3.5 ps        +3.5 ps        0
``spn_req_flit`` minimum at SS             -68.2 ps       -68.3 ps       -70 ps
``cfg_data[40]`` minimum at FF             1.4 ps         2.3 ps         0
``sns_code[5]`` minimum at FF              3.2 ps         3.0 ps         -10 ps
``spn_req_vld`` at SS                      728.6 ps       729.0 ps       745 ps
Flat setup at SS, ``func``                 +17.5 ps       +17.5 ps       0
=========================================  =============  =============  ==========

4 What failed
=============

``routing`` found 53 violations and ``drc`` 43, all in the readout's
region (x 86 to 94 um), and ``lvs`` 2 shorts:

.. code-block:: text

   fail rules/Corner_Spacing/M2: 18 ... _0016_ and readout_write_data[1] at 90.642 153.567 um ...
   fail rules/Corner_Spacing/M3: 23 ...
   fail rules/Lef58EolKeepOut/M5: 6 ... eco11_2367 and net4696 at 87.168 82.777 um ...
   fail rules/Short/M2: 3 ... _4145_ and scan_en_tree_leaf_465_out at 88.119 136.575 um,
        inst:u_sensor_readout.release_level[0]_reg and readout_write_data[4] at 88.216 136.467 um
   fail shorts: 2 shorts: _4145_ to scan_en_tree_leaf_465_out,
        readout_write_data[4] to the inside of u_sensor_readout.release_level[0]_reg

Every violation pairs a new wire or cell with a release 1.0 wire that
the route held. ``_4145_`` and ``readout_write_data[4]`` were held,
``scan_en_tree_leaf_465_out`` was routed again. The router checks its
new wires against a held net only as a special net's fixed shapes, by
rules that leave out corner spacing and end of line, and it does not
judge fixed shapes against a cell that the legalizer placed under them.
The route stage now runs the router's own check (``drt::check_drc``) on
the released database after each attempt, over the new cells and every
pin of the nets routed, and opens the held nets that lie in a violation
with a new cell or a routed net for the next attempt (commit
``9b8324e``). Run on r41's routed database over the new cells alone (5 um
margin), the check found 75
violations in that box and 38 held nets to open, the register under
``readout_write_data[4]`` among them. The change has not yet run through
a route and sign-off.

The project's new checks were each seen to fail on a bad input in the
r41 clone, and the input put back after. ``make check-frozen`` with one
name dropped from ``signoff/sad_cluster_frozen.toml``, ``make
check-slice-base`` with a comment added to ``rtl/sad_route.sv`` (``FAIL
rtl/sad_route.sv differs from release 1.0's``), the read-back with one
cell given the name of a wire (``tests/cases/readback_duplicate.sh`` on
``10_patch.v``: ``Cannot add cell ... because a signal with the same name
was already created``), ``base_compare.sh`` with a corrupted digest, a
missing file and a changed DEF line, and ``gds_xor.py`` with a missing
file and different top cells.

5 Not run or weak
=================

* Release 1.1 is not signed off, and ``make handoff`` was not run for it.
* The route stage's check and reopening of held nets (section 4) is not
  yet run through a route.
* ``make ci`` passed 4 of 4 at commit ``9b8324e`` with an empty HOME.
* The hand-off SDC check ran on the 1.0 base only (11,382 ports over 6
  sessions, worst 0.001 ps), not on the patch.
* The ECO adds 351 cells against the plan's 150, since no gate is shared
  with the base.
* No 1.0 GDS was XORed with the rebuilt base's.
* One cluster mutant survives (the readout's ``!finish`` in the code
  capture stuck at 1). A reading taken in the measurement's last cycle is
  then kept, but nothing reads it before the next launch clears it, so no
  test can tell.
