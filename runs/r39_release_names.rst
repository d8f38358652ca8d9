.. ==========================================================================
.. r39_release_names.rst
.. Release run from commit 4ed113a: one name for a cell and a net
.. ==========================================================================

==========================================================================
r39 Release run: one name for a cell and its net
==========================================================================

Run r39 was a release run. A fresh clone of commit ``4ed113a``, with an
empty build folder, ran ``make release``. The clone lay beside the
project's workspace, so signoff's ``lock`` check compared the lock and
passed it at both levels. The slice was built again bit for bit as in
r32 and r37 up to its final database (``6_final.odb``, equal by
``md5sum``), and gave SIGNOFF PASS (28 checks). The cluster was built to
its ECO stage, but its sign-off failed, and with it every step that reads
its netlist.

1 What failed
=============

The global route stage's edit for the divider's scan hop inserted its
first delay cell in a build by make (hold slack 40.4 ps at FF after it).
The script gave ``insert_buffer`` the name ``divider_hop`` for both the
cell and its net, and the tool numbered both ``divider_hop7811``, so the
written netlist declares the name as a wire and as an instance:

.. code-block:: text

   ERROR equiv        0 of 1 items passed, 22 s
       error run: yosys exited with 1: .../layout/final.v:43686: ERROR: Cannot
       add cell `\divider_hop7811' because a signal with the same name was
       already created at .../layout/final.v:25628.7-25628.22!
   FAIL  parasitics   0 of 3 items passed, 206 s
       fail SS: 1 of 27360 loaded nets have no or partial parasitics
       (unrouted or open?): divider_hop7811
   SIGNOFF FAIL sad_cluster (not signed off): 21 passed; failed: gatesim,
   equiv, rtl, structure, crossings, power, ir, parasitics

The project's own steps that read the netlist failed as well, each with
its cause: both cluster simulations (compile error), flat timing (the
annotation report listed 2,722 drivers for 2,721 nets, so no session
finished and no slack or budget was measured), and the sensor checks,
whose inputs from the cluster's drop analysis were missing. The floorplan
checks, the Vt check and the slice's sensor check passed.

2 Fix
=====

The hop's net is now named ``divider_hopped`` (commit ``083b7ee``), as the
flow's other inserted cells already take names of their own for their
nets. The change is in the cluster's global route edits, so make rebuilds
the cluster from its global route stage; the release run r40 ran in the
same clone at that commit.

3 What the failed run still showed
==================================

The cluster's timing checks did not need the netlist read by Yosys, and
the following figures come from this run's whole sign-off. They are not
sign-off figures of a passing run.

=========================  ====================  ======================
Figure                     r37                   r39
=========================  ====================  ======================
Setup at SS                +1.8 ps               +27.5 ps
Worst setup path           slice 1 valid to XC   ``spn_xc_rsp_vld`` to a
                           queue gate            spine response queue gate
Hold at SS and FF          +22.1, +9.8 ps        +18.8, +3.5 ps
Cell area                  4,291.7 um2           4,324.8 um2
DRC markers                0                     0
=========================  ====================  ======================

With the changes of r38, the slices' spine request paths no longer bound
the cluster's setup. Flat timing and the slice budgets were not measured
in this run.
