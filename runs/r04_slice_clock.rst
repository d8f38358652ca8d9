.. ==========================================================================
.. r04_slice_clock.rst
.. Slice clock tree and its hold cost
.. ==========================================================================

==================================
r04 Slice clock tree and hold cost
==================================

The slice's clock tree (``flow/sad_slice/clock.tcl``: BUFx12 root, BUFx4 to
BUFx12 buffers, clock wires estimated on M5) met setup after repair (WNS
-0.2 ps at SS), but hold repair at the 10 ps margin found 6,402 endpoints
with hold violations and inserted 5,147 HB delay cells:

.. code-block:: text

   [INFO RSZ-0046] Found 6402 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5147 hold buffers.

The cell count rose from 25,199 to 32,231 and utilization from 54.1% to
63.2%. The skew report gives 281 ps between the earliest clock gate and
the latest flop, and about 70 ps between gated and free flops. Most
violating endpoints are scan inputs between neighbouring flops and FIFO
data, where a flop on an early branch feeds one on a late branch.

This is open: the cause is being worked at the clock stage (tree balancing
of gated against free branches, the SRAMs' clock pins, the chain order and
the margin) before the slice is routed. The figures of the next clock run
will be added here.
