.. ==========================================================================
.. r02_slice_first_place.rst
.. First placements of the slice
.. ==========================================================================

=================================
r02 First placements of the slice
=================================

The slice was first placed at 24 rules on an outline of 73.872 x
147.744 um, derived from that synthesis at 53%. Once the rule count was
set to 18 (r01), the outline was derived again (run r03):

* cells after the scan swap: 3,991.1 um2 + 8,160 x 0.0729 um2 = 4,586 um2;
* plus macros (464.3 um2) and taps (about 55 um2): 5,105 um2;
* at 53% the core needs 9,633 um2, so with a core margin of 1.08 um the
  width is 71.0 um, rounded up to 71.136 um (a multiple of 0.144 um, the
  common pitch of M1, M3 and M5, so the mirrored slice keeps its tracks),
  and the height is twice that, 142.272 um.

The following table gives both placements, with estimated parasitics.

=======================  ==================  ==================
Figure                   r02 (24 rules)      r03 (18 rules)
=======================  ==================  ==================
Outline (um)             73.872 x 147.744    71.136 x 142.272
Cells (without taps)     27,480              25,199
Utilization              54.1%               54.1%
WNS at SS (ps)           +3.3                +2.8
Hold at SS / FF (ps)     +10.7 / -9.9        +10.8 / -8.3
SLVT share               0.2%                0.0%
=======================  ==================  ==================

The worst path of r03 runs from the MC response queue's head register to
the tracker's parked-head flags (23 cells, 845 ps):

.. code-block:: text

   Startpoint: u_response.mc_flit[3]_reg
   Endpoint: u_response.u_tracker.parked_head[30]_reg
      65.8  u_response.mc_flit[3]_reg/QN (SDFHx1_ASAP7_75t_L)
     ...
     727.3  _31543_/Y (NOR2x1_ASAP7_75t_L)

The P2 path from the hit-tree registers to the target-list SRAM's address
pins, which the plan named as the main risk, had more slack at placement
than the tracker path. The hold misses at FF are before the clock tree
and are left to the clock stage (r04). The placement picture
(``img/sad_slice_placed.png``) shows the ingress at the mesh pins in the
upper left, the rule bank and comparators across the upper middle beside
the target-list SRAM, the egress queues below it and the response path
with the parking SRAM in the lowest third. The response path takes about
35% of the height rather than a quarter, because the floorplan follows
area.

.. image:: img/sad_slice_placed.png
