.. ==========================================================================
.. r08_slice_hold.rst
.. Slice hold cost: chains in clock-tree order
.. ==========================================================================

===============================================
r08 Slice hold cost: chains in clock-tree order
===============================================

The clock stage of r04 inserted 5,147 hold cells. A probe of every hold
endpoint under the 10 ps margin, by pin and by the clock branches of its
launch and capture flops, gave this split at FF:

================================  =========  ================
Endpoint                          Count      Slack (ps)
================================  =========  ================
SI pins (scan hops)               4,127      -30 to +10
D pins fed from input ports       2,073      -40 to -20
D pins, register to register      86
SE, SRAM and sensor pins          about 115
================================  =========  ================

The scan hops, not the clock gating, cost most of the cells. A typical
failing hop runs between neighbouring FIFO entries on different leaf
buffers:

.. code-block:: text

   mc_queue entry_data[35] -> entry_data[803], FF
   launch clock 186.2 ps (clkbuf_leaf_4, ICG g_entry[7])
   capture clock 223.7 ps (clkbuf_leaf_3, ICG g_entry[1])
   CRPR 12.6, clk-to-QN 28.5, hold 5.0, uncertainty 8.0 -> slack -9.3

SDFH's clock-to-QN at FF (28 ps), less hold and uncertainty, leaves about
15 ps, and the 5% derates on the divergent part of two branches take 10 ps
or more. Every hop between leaf buffers is therefore a hold endpoint, and
every hop on one leaf buffer is not.

A first try balanced every leaf net to the 97th percentile of latency with
about 250 delay buffers. The spread at SS fell from 269 to 361 ps to 309
to 365 ps and the worst hold improved from -136 to -39 ps, but endpoints
under 10 ps rose to 8,340, because the added buffers lengthen the
divergent branches on which the derates act. It was dropped.

The fix restitches the chains after the tree, in depth-first order of the
clock tree, so that neighbours in a chain share every clock buffer but the
last, and ends each chain on the flop nearest its scan_out pin. The
following table gives the clock stage before and after, with estimated
parasitics.

=======================  ==========  ==========
Figure                   r04         r08
=======================  ==========  ==========
Hold endpoints (RSZ)     6,402       2,208
Hold cells inserted      5,147       101 (after about 670 at placement)
Cells                    32,231      27,588
Utilization              63.2%       58.1%
WNS at SS (ps)           -0.2        +0.3
Hold at FF (ps)          +9.7        +10.0
=======================  ==========  ==========

The remaining hold cells sit at input ports, whose hold budget is 0 ps
from the mean clock arrival: one delay cell a port serves all its loads.
A delay chain on ``clk_sns`` inside the slice, to bring the sensor flops to
the core clock's latency, was tried and removed again, because the cluster
cannot deliver ``clk_sns`` early enough for it (r10).
