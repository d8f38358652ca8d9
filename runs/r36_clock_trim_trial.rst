.. ==========================================================================
.. r36_clock_trim_trial.rst
.. Trial: slice clock pins trimmed on the routed cluster's extraction
.. ==========================================================================

==========================================================================
r36 Trial: slice clock pins trimmed in the cluster's ECO stage
==========================================================================

Trial r36 is the fourth attempt at the spine valid's output budget, the
one row of ``signoff/pending`` after r34 (``spn_req_vld`` 750.7 ps against
745 ps at SS, at slice 1). It ran the cluster's ECO stage again on r34's
final database, built at commit ``4447fa3``, with one edit added ahead of
the stage's repairs. The edit is not kept in the flow: flat timing came
out worse than r34's on two budgets, and the cause is given in section 3.

1 Cause taken and the edit
==========================

r34's flat timing had slice 1's registers clocked 11.3 ps after the top's
mean at SS. The global route stage sizes each slice's ``clk`` pin delay to
within 0.7 ps of its target on global route estimates (the top's mean
register latency less the slice view's insertion), and the routed clock
differs from that estimate. The final stage's extraction of r34, timed on
the flow SDC without derate, gave these pins against a target of
209.2 ps:

==========  ============  ============  =====================================
Slice       ``clk`` r34   ``clk`` r36   Edit in r36
==========  ============  ============  =====================================
u_slice0    219.3         208.1         last delay buffer BUFx4 to BUFx6f
u_slice1    221.4         206.8         one delay buffer removed, last BUFx2
u_slice2    205.5         208.5         last delay buffer BUFx6f to BUFx4f
u_slice3    209.3         209.3         none (within 3 ps)
==========  ============  ============  =====================================

r34's ECO database gave the four pins within 0.7 ps of these r34 figures,
so the trim was made on the final stage's extraction (the SPEF read again
after each edit) and the ECO's reroute was expected to keep it. The rest
of the ECO stage ran as in r34: the shift session (one hold buffer), then
the same VT swap and the same 34 hold buffers in ``func``, every signal
net routed again from global routes (0 violations, 3,026 s of detailed
route on 14 threads beside a cluster route of the clean checkout).

2 Results
=========

The trimmed database gave SIGNOFF PASS (30 checks). Flat timing, from
that sign-off run's netlists and extraction with the r32 slice:

====================================  ==============  ==============
Figure                                r34 ECO         r36
====================================  ==============  ==============
Sign-off setup at SS                  +25.0 ps        +11.6 ps
Sign-off hold at FF, func and shift   +7.7 ps         +10.6 ps
Sign-off port skew at FF              44.9 ps         37.5 ps
Slice means less the top's (SS)       +9.9, +11.3,    -4.8, +1.3,
                                      -6.5, -2.7 ps   -2.5, -3.9 ps
Flat setup at SS, func                +17.2 ps        +6.2 ps
Flat hold at FF, func and shift       +6.8 ps         +7.4 ps
``spn_req_vld`` (budget 745 ps)       750.7 ps        751.8 ps
``spn_req_flit`` hold (minimum -70)   -62.8 ps        -72.5 ps
``scan_out`` (budget 755 ps)          737.4 ps        754.7 ps
====================================  ==============  ==============

Flat timing failed two budgets: the valid's, and the spine request's
hold minimum at slice 1, which the earlier clock broke. The slice means
and the sign-off's port skew improved as intended.

3 Why the valid did not gain
============================

The cluster's sign-off path from slice 1's ``spn_req_vld`` to the XC
station's queue clock gate (``g_slice[3]``, entry 2) reads, r34 against
r36: slice pin 235.5 ps and 220.3 ps, so 15.2 ps earlier, but the
cluster's part from the slice pin to the gate's enable 519.5 ps and
530.6 ps. Of the 11.1 ps, 9.0 ps is the spine wire into ``load_slew5808``
(the buffer's load rose from 15.07 to 16.04 fF, its stage from 139.6 to
148.6 ps): the reroute of every net from fresh global routes laid that
wire differently once the clock buffers had changed. In r34 the same
reroute had reproduced the final stage's wire. The BUFx2 at slice 1's pin
also gave the pin a slew of 48.9 ps (27.4 ps before), so the slice's own
tree took 5 ps longer and its late mean moved only 9.8 ps. The valid's
figure thus rose by 1.1 ps, and the earlier launch cost the spine
request's hold minimum 9.7 ps.

The trial shows that the budget of the valid is held by the spine wire's
delay as the router lays it, which moves by about 10 ps between reroutes
of the same database, more than the clock pins' residual error. The
edit is therefore not kept: the flow at commit ``4447fa3`` stays as it
was, and r34's ECO database remains the cluster's best.

4 Also seen
===========

A clean checkout of the same commit rebuilt the slice bit for bit (same
netlist, DEF and views) but not the cluster: its databases agree up to
global placement and part at the repair stage, where
``optimize_mirroring`` gave a half-perimeter wire length of 268,749.8 um
against 268,750.2 um on identical inputs at 8 threads, and the clock stage
then placed one gated branch's sinks differently (24,693 cells against
24,694). Four more runs of the repair stage from the same global
placement, two at 8 threads and two at 1 thread, each gave the clean
checkout's result (268,749.8 um, the same database to the byte), so the
thread count is not the cause; only r34's run of the stage, in the
workspace on the day before, gave 268,750.2 um. The mirroring step thus
does not always repeat on this tool version (OpenROAD pull request 10573,
"dpl: make optimize_mirroring deterministic", changes it upstream), and a
rebuild of the cluster can give figures of its own, close to but not equal
to r34's.

The budget table and the SS clock figures of r36's flat timing run, as
``scripts/flat_timing_run.tcl`` wrote them, are in ``r36_flat_timing/``.
