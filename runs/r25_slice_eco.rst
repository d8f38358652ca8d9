.. ==========================================================================
.. r25_slice_eco.rst
.. Slice rebuilt, and its ECO stage stopped
.. ==========================================================================

============================================
r25 Slice rebuilt, and its ECO stage stopped
============================================

The slice was rebuilt from an empty build folder on a new machine, at
commit ``88dde3f`` for the stages up to the final database, whose inputs
are those of r21. Its ECO stage was then run on the final database and
stopped in the detailed route (section 2).

1 Rebuild
=========

The final stage read +10.2 ps of setup and +36.2 / +10.1 ps of hold at
SS / FF, 28,452 logic cells and 58.5% utilization, the figures of r21,
and the detailed route ended with 0 violations. This machine is slower:
the detailed route took 6,504 s at 13.0 GB, against 3,132 s in r21.

The route stage's session ended with a Tcl error after it had written its
database and netlist, because ``flow/lib/route.tcl`` was edited while the
session ran and OpenROAD reads its script as it goes:

.. code-block:: text

   [INFO ANT-0002] Found 0 net violations.
   Error: route.tcl, 18 Ambiguous command name "e": elapsed_run_time eliminate_dead_logic ...

The edit took the thread count from the environment (8 for the slice, as
before), so the later stages were run on that database with ``make -o
build/sad_slice/8_route.odb``.

2 ECO stage
===========

The ECO stage was run on this database at commits ``30802b2`` and
``e1ec324``, with repair margins of 0 ps on the final extraction. The
shift session repaired what missed and found nothing. It then timed the
chain links from ``clk`` flops into ``clk_sns`` flops against 250 ps of
hold uncertainty, the phase that the cluster gives ``clk_sns`` at the
slice's pins plus one buffer step (integration notes, section 4.3):

.. code-block:: text

   [INFO RSZ-0033] No hold violations found.
   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   ECO: 4 nets to route again

The one link is the one that flat timing of r23 read 2.2 ps short, from
``u_request.rule_limit[424]`` into ``sensor_trim[1]``. It took three HB4
cells (128 ps at FF) and kept 8.6 ps against the wider uncertainty. The
func session found no setup or hold miss and changed nothing.

A first trial, with the shift edit at 46 ps and so nothing to route,
showed that the detailed router works over the whole slice even when every
net keeps its wires: its first pass was still running after 15 minutes
and was stopped. The stage now routes only when a net has lost its wires.

With the four nets to route, the router worked over the whole slice again
and stopped in its first pass, on a flop far from the three new cells
(they stand at y 112 to 130 um, the flop at 59.6, 54.5 um):

.. code-block:: text

   Completing 30% with 366 violations.
   Completing 40% with 366 violations.
   [ERROR DRT-1231] Pin u_request.u_egress.u_spine_queue.entry_data\[62\]_reg/D does not have access point
   Error: eco.tcl, 63 DRT-1231

This is r16's failure again, on a pin far from every change. The route
was then made to take such a pin's net off its wires and run again, as
the remedy known from other blocks, and the func session was run once
more at commit ``6174da6``. Its second route stopped at the same point
(366 violations at 30% of the first pass) on the same pin, with net
``net1824`` now unrouted:

.. code-block:: text

   ECO: net1824 routed again for u_request.u_egress.u_spine_queue.entry_data\[62\]_reg/D
   [ERROR DRT-1231] Pin u_request.u_egress.u_spine_queue.entry_data\[62\]_reg/D does not have access point

So the pin has no access point in the ECO session whatever its net's
wires are, and the cause lies in the session's set-up (fillers removed,
fresh global routes of every net, or the database's patches) rather than
in the edits. Where the 366 violations lie was not read. The stage now
stops when a pin fails twice. The slice therefore hands on its final
stage (``6_final``) as before, and the chain link's margin is not in the
hand-off.



3 Sign-off
==========

The whole sign-off run of ``sad_slice`` on this final database ran on 4
cores beside the cluster's detailed route and took 5,797 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5751 s
           note: 15130 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sad_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures lie within the record check's 2% of r21's in ``runs/signoff.csv``,
and its slack equals r21's:

===========================  ==============  ==============
Slack (sign-off)             SS (ps)         FF (ps)
===========================  ==============  ==============
func setup                   +13.9           +103.7
func hold                    +34.1           +9.7
shift setup                  +853.8          +880.5
shift hold                   +34.1           +9.7
===========================  ==============  ==============

4 Instance check
================

The instance check's failure on r21 and r22 (``slice net
sensor_code\[3\] on M4 over the sensor``) was traced on this slice, built from
r21's inputs. The net reaches its pin at the sensor's edge from
the M4 track below it, through a V4 and V5 stack:

.. code-block:: text

   via VIA45 at 61548 101052 bbox 61525 101029 61571 101075
     M4 -23 -12 23 12
     M5 -12 -23 12 23

The check took a via's bounding box on both of its layers. The M4
enclosure (61.525 to 61.571 by 101.040 to 101.064 um) lies inside the
0.05 um that the check allows round the pin (y from 101.038 um), and only
the M5 enclosure reached 9 nm past it. The check now takes each layer of
a via with that layer's own box. It has not yet been run again on a
cluster, nor its bad-input cases.

5 Checks run later
==================

Beside run r27, on the same final database and sign-off run,
sign-off's DRC at two further seeds (``--only drc --seed N``, each with its
own ``--out``) judged no marker, with r21's stock counts:

==========  ======================  ===============
Seed        Markers judged          Stock markers
==========  ======================  ===============
default     0                       15,130
2           0                       14,255
3           0                       14,511
==========  ======================  ===============

The floorplan check, the slice's share of the sensor drop and the scan
shift simulation passed on this database:

.. code-block:: text

   check_floorplan sad_slice: passed
   pass u_sensor VDD on VDD: 0.96 mV, 0.137% of 0.700 V (at 56.6040, 101.7600)
   pass u_sensor VSS on VSS: 1.05 mV, 0.150% of 0.700 V (at 56.4120, 101.7600)
   shifted 2240 cycles at 5 ns in 171 s
   SCAN sad_slice PASS

6 Not run
=========

* The corrected instance check and its bad-input cases, which need the
  cluster's sign-off run.
