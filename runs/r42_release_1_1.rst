.. ==========================================================================
.. r42_release_1_1.rst
.. Release 1.1 laid out from its RTL, with the sensor start gate
.. ==========================================================================

==========================================================================
r42 Release 1.1 from its RTL
==========================================================================

Run r42 lays out release 1.1 from its RTL at both levels: the throttle
release level at the top and the sensor interface's start gate in each
slice (block specification, section 8.2). The gate changes the slice, so
the release 1.1 plan's functional ECO on release 1.0's cluster (run r41)
no longer applies, and both levels take release 1.0's flow. The build
folder started empty on a new machine at commit ``28e5bae``. Later
commits changed documents, the testbench and the Makefile's targets, and
``0b4202f`` the slice's ECO stage; make took every earlier stage by
content. The tools were OpenROAD 26Q2, Yosys 0.69, KLayout 0.30.8,
Verilator 5.046, Icarus Verilog 13.0 and signoff 1.6d.

1 The sensor start gate
=======================

The slice's ``clk_sns`` start and trim flops keep their values through
reset, since ``clk_sns`` stops in it, and the sensor sampled the old start
at the first ``clk_sns`` edge after reset. A period written right after
reset let the readout start while that conversion ran, and the stale
``done`` was taken as the reading with the old trim. ``start_armed``, a
``clk`` flop that reset clears and that is set once the start flop reads
0, now gates the sensor's ``start`` pin (``28e5bae``).

The bench's ``stale_start`` case (in the ``reset`` run) was seen to fail
on the RTL before the gate and passes on it:

.. code-block:: text

   BENCH FAIL cycle 8110: period 1, rst_n -3 cycles from the estimated sampling edge:
     codes 204 214 194 224 fresh 1111 over 0000 sequence 0 throttle 0 in the packet of
     cycle 229 after reset; expected codes 300 310 290 320 (trim 80) or no reading

Before the gate, sweep points -3 to +4 failed for both periods (16 of 50)
and the power-up case failed on slice 2 (code 331 from a random trim).

The gate acts only once the synchronized reset reaches the slice. With
every flop at 1 at power-up and a first reset of 20 cycles followed at
once by a period of 0, the gated RTL still reports 427 (trim 0xFF) on
every slice: ``clk_sns`` rises before the reset reaches the divider, and
``start_armed`` is 1 until then. The specification states this as a
conversion running when reset is asserted (section 8.2). The bench's
power-up reset lasts 320 cycles, longer than a conversion and its hold.

2 The slice
===========

The slice's final stage met every path but one at sign-off:

.. code-block:: text

   FAIL  slack  35 of 36 items passed
         fail output_setup/func/SS: -0.012036 ns (at least 0), spn_req_vld_reg/QN to scan_out[0]

Chain 0 now ends on the spine valid's register (the chains are stitched
by place after the tree), whose clock arrives 28 ps after the mean (366.3
against 338.3 ps). ``repair_timing``'s Vt swap passes over registers and
found nothing. The slice's ECO stage now gives every LVT cell on a failing
path its SLVT twin in place (``swap_path_vt``), since the twins differ
only in their implant layers and keep every wire, and no longer sizes
cells up. It swapped three registers (``spn_req_vld_reg``,
``spn_req_flit[78]_reg`` and ``g_rule[4].shadow_ways[1]_reg``), which
took 15.5 ps from ``scan_out[0]``.

The ECO's ``shift`` repair at FF also found the gate's new path from
``start_armed`` to the sensor's ``start`` 108 ps short of hold against the
uncertainty that stands for the cluster's ``clk_sns`` phase at the slice
pins, and put in 7 hold buffers. Their 27 nets took the ECO's route of
every signal net from global routes (4,767 s on 12 threads, 0
violations). The slice now hands on its ECO database (``9_eco``).

The final stage's column comes from a sign-off run of the timing checks
alone (``--only timing``, into a folder of its own), whose hold figure
was not read. The following table compares the two stages.

=========================  =============  ============
Figure                     Final stage    ECO, sign-off
=========================  =============  ============
Setup at SS                -12.0 ps       +4.2 ps
Hold at FF                 --             +8.1 ps
Cells (synthesis)          25,409         25,409
Wire length                --             184,708 um
Power                      --             26.31 mW
=========================  =============  ============

``make signoff-slice SIGNOFF_ARGS=--record``: SIGNOFF PASS, 28 checks
(lock compared). Mutants 29 of 30 (the parking SRAM's write clock
inverted survives, as before), lines and branches 100%, IR drop 0.44% VDD
and 0.49% VSS. The project's own checks on the slice passed: scan shift
simulation (4 chains, 2,041, 2,041, 2,041 and 2,038 flops), floorplan,
and the sensor's drop (0.137% VDD, 0.150% VSS).

The slice's detailed route took 4,513 s on 12 threads, against 1,844 s
in r39, with simulations and CI beside it for most of its time.

3 The cluster
=============

The cluster was laid out from its RTL against the slice's ECO views. Its
global route stage balanced the slices' clock pins as before and ended
with setup +3.1 ps at SS and hold +5.0 ps at FF on global routes (flow
figures), no overflow and 25,739 cells of its own (2,155 s; the clock
stage 814 s). Its detailed route took 6,359 s on 14 threads and ended
with 0 violations, about twice r40's time.

The final stage missed setup at SS on the XC station's credit counter
from the input ``spn_xc_req_crd`` and on one spine response register
(flow figures, with the flow's extraction):

.. code-block:: text

   u_xc_station/agent_credits[1]_reg/D   1395.05  1447.89  -52.84 (VIOLATED)
   u_xc_station/agent_credits[0]_reg/D   1389.52  1410.05  -20.53 (VIOLATED)
   spn_rsp_flit[255]_reg/D               1330.35  1339.81   -9.46 (VIOLATED)
   u_xc_station/agent_credits[3]_reg/D   1392.12  1393.42   -1.30 (VIOLATED)

The ECO stage found nothing to repair in ``shift`` and, in ``func``,
repaired setup to +5.7 ps on the final stage's extraction (4 cells
resized, 2 of them by Vt), one slew miss (1 buffer) and 8 hold misses at
FF (8 buffers, worst before +6.8 ps against its 10 ps margin). Its nets
lost their wires, so the stage routes every signal net again from global
routes. That route (about 80 minutes at the slice) could not end within
the session and was stopped at its start, so the cluster's ECO database, views and GDS of release 1.1 do
not exist yet. The cluster's sign-off run, flat timing, the cluster's own
checks (scan shift and reset simulations, floorplan, Vt, sensor grid,
instances), the release bars (``signoff run --release``) and ``make
handoff`` of release 1.1 have not run.
