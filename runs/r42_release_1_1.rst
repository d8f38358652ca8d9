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
lost their wires, so the stage routed every signal net again from global
routes. A first start was stopped in one session; the second ran the
whole stage in 8,903 s (14 route threads), its route falling from 11,277
violations after the first pass to 0. Its own extraction then read setup
+6.0 ps and hold +6.7 ps at FF.

``signoff run signoff/sad_cluster.toml -D layout=9_eco --record`` gave
SIGNOFF PASS with 29 checks (lock compared). The cluster's figures moved
as follows against release 1.0's.

=========================  ==============  ==============
Figure (sign-off)          r40             r42
=========================  ==============  ==============
Setup at SS                +27.5 ps        +11.2 ps
Hold at SS / FF            +18.8 / +3.5    +20.6 / +6.3
Cells (synthesis)          20,481          20,639
Wire length                336,550 um      351,234 um
IR drop VDD / VSS          0.92 / 0.89%    0.87 / 0.86%
Power                      112.7 mW        112.1 mW
=========================  ==============  ==============

The worst setup path is still the XC credit input into the station's
credit counter:

.. code-block:: text

   PASS  slack  30 of 30 items passed
         setup/func/SS: 0.011184 ns, spn_xc_req_crd to u_xc_station/agent_credits[1]_reg/D
         hold/func/FF:  0.006254 ns, spn_xc_req_crd to u_xc_station/agent_credits[2]_reg/D

Mutants 29 of 30 (the readout's ``!finish`` in the code capture survives,
as in r41), lines 100%, branches 185 of 186. The runs with the release
bars are in section 5.

The project's own checks on the ECO databases passed: scan shift
simulation through the slice's 4 chains and the cluster's 18 (3,177
flops at most, 2,565 s in Icarus), the reset simulation, both floorplan
checks, the bump map, the Vt mix (1.0% SLVT flat), the slice's sensor
drop, the cluster's share of it (0.519% VDD, 0.311% VSS) and the
instance check (worst sensor 0.656% VDD, 0.462% VSS).

4 Flat timing
=============

Flat timing on both sign-off runs' netlists and parasitics met every path
in both modes at both corners: setup +5.7 ps at SS (the slices' tracker
``parked_head``), hold +20.6 ps at SS and +6.3 ps at FF. It failed one
slice budget:

.. code-block:: text

   FAIL budget of spn_req_flit: minimum -88.2 ps at u_slice1/spn_req_flit[37] against -70 ps at SS
   flat_timing (extracted): 1 failed

The slice was closed with its spine data outputs held until 78 ps after
its mean clock arrival (a minimum output delay of -70 ps and 8 ps of hold
uncertainty). The routed cluster's bottom-station registers need slice
1's bit 37 held 18.2 ps longer at SS (at FF -56.7 ps passes). Flat hold
is met because the slice's outputs change later than its budget allows.
The cluster's flow repairs hold on these paths to the slices' views and
not to the budget, so the budget holds only by chance. Release 1.0 held
it by 1.8 ps (-68.2 ps), and in r42 the cluster's tree clocks every
register about 35 ps later than r40's at SS, with the top's latest
registers 47.6 ps after slice 1's mean against 37.8 ps. The fix, a hold
margin on the stations' capture registers of the spine data in the
cluster's flow (as r38 set a setup margin on the stations' clock gates),
needs the cluster laid out again and has not run. The miss stands in
``signoff/pending``. The reports are in ``runs/r42_flat_timing``.

5 Release bars and hand-off
===========================

The slice's run with the release bars (``signoff run
signoff/sad_slice.toml --release``, into a folder of its own) gave
SIGNOFF PASS with 29 checks, its figures within the recorded ones.

The cluster's took three runs. The first read a working tree that held
an unfinished bench change and failed its design check on it (a ``bind``
into the sensor model, which the check counts as the bench reaching
inside the design); that change never landed in that form. The second,
from a clean checkout of ``f27d389``, passed 29 checks and failed the
record check alone, because that commit still held release 1.0's
recorded figures:

.. code-block:: text

   FAIL  record  17 of 18 items passed
         fail wire_length_um: 3.5123e+05, recorded as 3.3655e+05 (within 6.73e+03)

The third runs from a clean checkout of ``f37252e``, which holds r42's
recorded figures and the new bench (section 6), gave SIGNOFF PASS with
30 checks (lock compared, every figure within the recorded ones):

.. code-block:: text

   PASS  record  18 of 18 items passed
   SIGNOFF PASS sad_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff RUN=r42`` from the clean checkout of ``f27d389`` ran both
levels' whole sign-off again, since its stamps found their reports older
than the views. The slice passed (29 checks). The cluster failed the
record check as above, so the hand-off stopped before the flat timing.
From the clean checkout of ``f37252e`` the cluster's whole run gave
SIGNOFF PASS with 30 checks, and ``make handoff RUN=r42`` then built the
hand-off folder (32 files and its manifest, whose copy is
``runs/r42_handoff_manifest.txt``, written by ``scripts/handoff.sh``). Its
flat timing repeated section 4's figures and its one budget miss, which
the hand-off keeps in its reports. The folder's own SDC files gave the
sign-off port slacks in six fresh sessions:

.. code-block:: text

   check_handoff_sdc: 11382 ports over 6 sessions, worst difference +0.001 ps, passed

6 Telemetry latency
===================

The specification gave 9 cycles from the last ``sns_valid`` at the slice
pins to the telemetry packet at the XC request pins, and the bench checked
that figure only modulo 8. A trace of the ``sensor`` run read 3 cycles
(``sns_valid`` in cycle 844, the packet in 847), which is the RTL's path:
the readout's capture register, ``telem_vld`` and the XC station's pin
register. The bench passed because two of its own errors cancelled the
difference of 6: its cycle origin was one cycle late (the first
``msh0_req`` credit comes in cycle 18, not 17, since the slices leave
reset a cycle after the top), and its clock period is 0.910 ns, not
0.909, because the half period rounds to 455 ps. A readout with 8 extra
register stages passed the bench.

The specification now states 3 cycles (6 from ``done``), and the bench
checks the cycle of every uncontended packet from the last ``done`` rise,
which the sensor model records (commit ``f37252e``).
Readouts with 1 and 8 extra stages both fail the ``sensor`` run:

.. code-block:: text

   BENCH FAIL cycle 854: telemetry packet at the XC request pins in cycle 854, expected in cycle 853
     (done of the last reading at 770.755 ns, in cycle 847, period 0.910 ns)

``signoff run --only design,bench`` passed at both levels with the new
bench. The layout runs above used the bench before this change, and the
``stale_start`` sweep was not run again on the RTL before the start gate.
