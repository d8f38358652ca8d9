.. ==========================================================================
.. r09_slice_route.rst
.. Slice routing, GDS and its first sign-off run
.. ==========================================================================

=================================================
r09 Slice routing, GDS and its first sign-off run
=================================================

Global routing of the slice after r08 finished without overflow, with
29.3% of the routing resources used on M1 to M6 and the M6 bands blocked:

.. code-block:: text

   Total          1110561        324813           29.25%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 242645 um

Repair after global routing inserted 10 buffers for setup and 7 for hold.
Detailed routing took 53 minutes on 8 threads and converged in five
iterations (10,220, 1,357, 904, 24 and 0 violations), with no antenna
violation. The final stage fills every row and streams the GDS with the
kit's cells as instances. The fakeregfile macros and the sensor have no
layout, so they are black boxes in the GDS.

The whole sign-off run of ``sad_slice`` on this database gave 27 passed
checks and two failures. The following lines are from its verdict:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 90 s
   PASS  drc          3 of 3 items passed, 383 s
   PASS  routing      6 of 6 items passed, 406 s
   FAIL  ir           0 of 2 items passed, 472 s
           fail drop/VDD: 2.4 % (at most 1), 16.8 mV at u_response.u_tracker.u_park_ram.u_macro (42.208, 17.952)
           fail drop/VSS: 4.3541 % (at most 1), 30.5 mV at u_response.u_tracker.u_park_ram.u_macro (42.208, 17.184)
   ERROR record       0 of 1 items passed, 0 s
   figures: ... power_mw=26.13 period_ns=0.909 setup_slack_ns=0.013447 hold_slack_ns=0.004169 ...

The following table gives the main figures at each stage.

===================  ============  ============  ==============
Figure               Global route  Routed        Sign-off
===================  ============  ============  ==============
WNS at SS (ps)       0.0           +13.4         +13.4
Hold at FF (ps)      +10.0         +4.2          +4.2
Router violations    --            0             0 (routing)
DRC markers judged   --            --            0
Power (mW)           --            --            26.13
IR drop VDD / VSS    --            --            2.4% / 4.35%
===================  ============  ============  ==============

The drop is worst at the parking SRAM, which is counted at 3 mW on a
6.08 x 16.8 um footprint and is fed from its M4 rails through the core's
M5 straps (0.120 um on a 5.4 um pitch), and VSS is worse than VDD. With a
third of M6 reserved for the die mesh, the slice's M6 pins are 0.288 um
straps in pairs on a 5.76 um pitch. The grid over the SRAMs needs more
and wider M5 straps and more vias to M6 before the slice can meet its 1.0%
share. That is the next work on the slice, and both items stand in
``signoff/pending``. The record check failed only because
``runs/signoff.csv`` had no row yet, and a run with ``--record`` followed.

.. image:: img/sad_slice_routed.png
