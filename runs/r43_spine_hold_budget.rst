.. ==========================================================================
.. r43_spine_hold_budget.rst
.. Cluster ECO: spine data hold against the slice budget
.. ==========================================================================

==========================================================================
r43 Spine data hold against the slice budget
==========================================================================

Run r43 repeats the cluster's ECO stage of release 1.1 (run r42) from the
same shift-repaired database (``9_eco_shift``), with hold repair on the
slices' spine request data held to the slice's minimum budget. The slice
and every cluster stage before the ECO are r42's, taken by content. The
flow changes are commits ``e560c21`` and ``9cb2be5``. The tools were
those of r42.

1 Cause
=======

Flat timing of r42 met every path but failed one slice budget:

.. code-block:: text

   FAIL budget of spn_req_flit: minimum -88.2 ps at u_slice1/spn_req_flit[37] against -70 ps at SS

The slice holds its spine data outputs until 78 ps after its mean clock
arrival (a minimum output delay of -70 ps and 8 ps of hold uncertainty),
and the top must not need more. A flat session of r42 per corner listed
every spine data bit. At SS, 26 of the 500 bits fail the budget and 66
come within 10 ps of it, all of them in the lower slices' queues of the
XC station. The same bits have 95 to 200 ps of flat hold slack, because
the slice changes them much later than its budget allows. Slice 1's
bit 37 leaves its register through two delay cells (60.0 and 75.6 ps at
SS) that the slice's own hold repair put in for FF, and the slice's
view gives 465 ps from its clock pin to the pin at SS, where the budget
allows 338 ps. The cluster's hold repair times these paths against the
views, so it saw no need for delay, and the budget held in r40 only by
1.8 ps.

A second fault came out of the same paths. The cluster's SDC gives the
stations' queue clock gates 30 ps more setup uncertainty (run r38) by a
setup-only uncertainty on their clock pins. In OpenSTA a pin's
uncertainty takes the place of the clock's at every register behind it,
so those registers had no hold uncertainty at all in the flow. The path
report of a queue register shows no uncertainty line on hold until the
clock's 8 ps is given to the gates again.

2 Fix
=====

For its hold repair, the cluster's ECO stage gives each spine data arc
of each slice (``spn_req_flit``, 125 bits with a clocked path, the route
bit included with its own budget) the earliest change that the slice's
own sign-off accepts. A session of the slice per corner
(``flow/lib/budget_arrivals.tcl``) reads that time as the hold check's
required time at each port, on the slice's ECO database and SDC, timed as
the views are. Bit 37 gets 338.2 ps at SS and 235.2 ps at FF. The timer
derates an assigned delay, so the early derate is divided out. After the
repair the stage returns to the views' arcs for its reports. The stage
also gives the stations' clock gates the clock's hold uncertainty of
8 ps again. The SDC itself is unchanged, since a change there would
rebuild the cluster from its first stage.

The ECO's hold repair then found 353 endpoints under the budget (worst
-26.0 ps, slice 1's bit 37 into the XC station) and repaired them to
+10.0 ps against it:

.. code-block:: text

   [INFO RSZ-0046] Found 353 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -26.010 | -1216.558 | u_xc_station/g_slice[1].u_queue.entry_data[421]_reg/D
       final |       0 |      41 |            0 |    +0.0% |  10.017 |   0.000 | u_rs_station/g_slice[0].u_queue.entry_data[422]_reg/D

The tool reports 41 hold buffers, and the cluster's own cells went from
25,779 to 25,983 (r42's ECO ended with 25,788).

3 First route (r43a)
====================

The first route of that stage (commit ``e560c21``, 6,889 s on 14
threads, 0 violations) left setup at SS at -59.2 ps on the RS station's
queue registers and 399 lines of slew misses (flow figures, with the
stage's own extraction):

.. code-block:: text

   u_rs_station/g_slice[1].u_queue.entry_data[19]_reg/D 1294.85 1354.07  -59.22 (VIOLATED)
        8   34.7  230.6  650.6  925.0 ^ u_slice1/spn_req_flit[19] (sad_slice)
        1   33.1  642.3  355.0 1280.0 ^ hold7683/Y (HB4xp67_ASAP7_75t_L)
   hold7683/Y                            320.00  642.30 -322.30 (VIOLATED)

Hold repair puts its delay cells at the driver. For the spine data that
is the slice's pin, 30 to 60 um from the station registers, so each
delay cell drove the wire to the station. The estimates before the route
showed neither the load nor the slew, and the sign-off run that followed
was stopped. The stage now moves every delay cell that hold repair adds
to the centroid of the cells it feeds, legalizes it there, and repairs
hold a second time for what the faster cells lack, so the slice's own
output buffer drives the wire as before the repair (commit
``9cb2be5``). The flow figures of that database are below.

A first start of the stage was stopped before its route, because the
pin names that it built for the assigned delays matched no pin and the
command took an empty pin list without an error. Only the restored
uncertainty acted there (41 hold buffers). The stage now stops when a
name does not give exactly one pin.

4 Second route (r43b)
=====================

The first hold pass moved 203 delay cells. The second found 2 endpoints
under the 10 ps margin and added 1 buffer, of which more below. Before
the route, on estimates, the spine data held +10.7 ps against the budget
and +45.6 ps on the views, setup was +4.3 ps at SS, and no net broke a
slew, load or fanout limit. The moved cells took the placement's wire
length from 324,618 um to 317,152 um. The route took the whole stage
7,002 s on 14 threads (11,455 violations after the first pass, 0 at the
end). The stage's own extraction read setup -1.6 ps at SS and hold
+9.3 ps at FF, with no slew, load or fanout violator.

``signoff run signoff/sad_cluster.toml -D layout=9_eco --record`` gave
SIGNOFF FAIL, 28 checks passed and one failed:

.. code-block:: text

   FAIL  slack        29 of 30 items passed, 305 s
         fail setup/func/SS: -0.00547 ns (at least 0), spn_xc_req_crd to u_xc_station/agent_credits[3]_reg/D;
         2 of 14084 endpoints miss, by 0.00803 ns in all

The path is the XC credit input into the station's credit counter, the
cluster's worst setup path since r34. It now ends in a delay cell that
the second hold pass added:

.. code-block:: text

     1    0.9770    0.0142    0.0305    1.3342 ^ u_xc_station/_11521_/Y (OA21x2_ASAP7_75t_L)
     1    0.5449    0.0241    0.0579    1.3922 ^ hold7741/Y (HB4xp67_ASAP7_75t_L)
                    0.0241    0.0000    1.3922 ^ u_xc_station/agent_credits[3]_reg/D (SDFHx1_ASAP7_75t_L)

The first pass also repaired the credit counter's hold at FF, as r42's
ECO did, and moving its delay cell from the input buffer to the counter
made it faster, so the second pass found ``agent_credits[2]`` at +6.7 ps
against its 10 ps margin and put a 57.9 ps cell on bit 3. Only the
delay cells of the spine data needed to move. Two fixes follow from
this, and neither has run: moving only the cells that a slice's spine pin
feeds, which needs the stage's route again (about 2 hours here), or Vt
swaps in place on the routed database, as the slice's ECO stage does,
which keep every wire. The cells of the failing path are LVT but for
the input buffer and one gate.

The other figures of the run:

=========================  ==============  ==============
Figure (sign-off)          r42             r43b
=========================  ==============  ==============
Setup at SS                +11.2 ps        -5.5 ps
Hold at SS / FF            +20.6 / +6.3    +25.6 / +9.3
Cells (synthesis)          20,639          20,639
Wire length                351,234 um      352,170 um
IR drop VDD / VSS          0.87 / 0.86%    0.87 / 0.86%
Power                      112.1 mW        112.1 mW
=========================  ==============  ==============

Mutants 29 of 30 (the same survivor), lines 100%, branches 185 of 186,
DRC, LVS, routing, electrical and IR drop passed. The project's own
checks on the database passed: the scan shift simulation through all 18
chains (2,383 s in Icarus), the reset simulation, the cluster's
floorplan check, the bump map, the Vt mix (1.6% SLVT of the cluster's
own cells, 1.0% flat), the cluster's share of the sensor drop (0.519%
VDD, 0.311% VSS, as in r42) and the instance check of every sensor and
SRAM (worst sensor 0.656% VDD, 0.462% VSS, no cell or signal wire in a
keep-out).

5 Flat timing
=============

Flat timing on the sign-off run's netlists and parasitics (the slice's
of r42) holds every slice budget and fails only on the cluster's setup
miss of section 4:

.. code-block:: text

   FAIL overall: setup slack -5.5 ps in func SS
   overall                       -5.5        25.6       151.8         9.3       853.9        25.6       880.6         9.3
   output spn_req_flit      550    -70 510.5 u_slice2/spn_req_flit[71]     343.8 -61.5 u_slice1/spn_req_flit[77]  -39.9 u_slice0/spn_req_flit[106]

The spine data's minimum budget moved as follows. The setup side of the
same ports stayed within its budget, and the route bit, held to its own
budget by the same repair, moved little.

=========================================  ==============  ==============
Figure (flat, SS unless named)             r42             r43b
=========================================  ==============  ==============
``spn_req_flit`` minimum at SS             -88.2 ps        -61.5 ps
``spn_req_flit`` minimum at FF             -56.7 ps        -39.9 ps
``spn_req_flit`` setup                     515.1 ps        510.5 ps
``spn_req_flit[78]`` minimum at SS         -6.9 ps         -1.8 ps
``spn_req_flit[78]`` setup                 727.2 ps        728.8 ps
Setup, every path                          +5.7 ps         -5.5 ps
Hold at SS / FF                            +20.6 / +6.3    +25.6 / +9.3
=========================================  ==============  ==============

The budget report and the excerpts of ``func`` are in
``runs/r43_flat_timing``.

6 Bench on the RTL before the start gate
========================================

The ``stale_start`` sweep had not run with the bench of commit
``f37252e`` on the RTL before the start gate (r42 record, section 6). The
cluster's bench (``signoff run --only design,bench``, into a folder of
its own) on that RTL (``sad_sensor_if`` and ``sad_sensor_readout`` of
``28e5bae^``) failed the ``reset`` run alone, at 16 of the sweep's 50
points (reset -10 to -3 cycles from the estimated sampling edge, with both
periods) and in the power-up case:

.. code-block:: text

   BENCH FAIL cycle 602: power-up, period 0: codes 300 310 331 320 fresh 1111 over 1111 sequence 0
     throttle 1 in the packet of cycle 270 after reset; expected codes 300 310 290 320 (trim 80) or no reading
   BENCH FAIL cycle 8110: period 1, rst_n -10 cycles from the estimated sampling edge: codes 204 214 194 224
     fresh 1111 over 0000 sequence 0 throttle 0 in the packet of cycle 230 after reset
   FAIL  bench        14 of 15 items passed, 275 s

7 Not run
=========

The runs with the release bars and ``make handoff`` were not run on r43,
since its sign-off fails. The slice was not signed off again, and its
results in the flat timing are r42's sign-off run's. Neither fix of
section 4 has run.
