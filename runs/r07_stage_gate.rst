.. ==========================================================================
.. r07_stage_gate.rst
.. First run of the CI stage gate
.. ==========================================================================

===============================
r07 First run of the stage gate
===============================

``scripts/check_stage.tcl`` gates the slice's global placement in CI on
unconstrained endpoints, constraints that match nothing, illegal macros
and unconnected supplies. Its first run on ``5_1_global.odb`` failed:

.. code-block:: text

   FAIL CHECK FAIL supply pin input2085/VDD is not on a POWER net
   FAIL CHECK FAIL supply pin place1867/VDD is not on a POWER net
   FAIL CHECK FAIL 3950 more supply pins are not on a supply net
   FAIL check_setup: Warning: There is 1 unconstrained endpoint.

The port buffers and placement buffers that a stage adds had no supply
connection, because the global connection rules were applied only in the
power-grid stage. ``flow/lib/save.tcl`` now applies the stored rules before
every database is written. The unconstrained endpoint was the first stage
of the sensor's done synchronizer, which only the sensor's asynchronous
output reaches. Its ``set_max_delay`` bound does apply (OpenSTA reports the
path with a 909 ps maximum delay), but ``check_setup`` lists every endpoint
without a clocked check, so the gate now accepts an endpoint that a
``set_max_delay`` bounds and notes it.

The gate was also run on copies with a constraint on a port that does not
exist (``STA-0366 port 'no_such_port' not found``, failed as it should), and
``scripts/check_floorplan.tcl`` on a copy of the placed slice with a mesh
pin moved to the inner edge, a cell moved into the sensor's keep-out and
one M6 band removed (three failures, exit status 1).
