.. ==========================================================================
.. r38_spine_valid.rst
.. Spine valid: station loads split, queue gate margin
.. ==========================================================================

==========================================================================
r38 Spine valid: station loads split and queue gate margin
==========================================================================

Run r38 took the cluster from r37's global placement (``5_1_global``,
built from commit ``84e75f0``) through the repair, clock and global route
stages twice, first with the spine controls' loads split by station
(r38a) and then with the queue gate margin added as well (r38b). Both
changes went into commit ``4ed113a``, which the release runs r39 and r40
built from a clean checkout.

1 Cause
=======

In r37 slice 1's ``spn_req_vld`` took 773.6 ps of its 745 ps budget, and
the cluster's sign-off passed its worst path by 1.8 ps. The path ends at
an XC station queue's clock gate. Placement repair had given the valid one
buffer for 37 of its 95 loads, spread over both bottom stations, and that
buffer took 133.3 ps at SS on global routes and 140.8 ps in sign-off's
extraction:

.. code-block:: text

   r37, 7_groute.rpt.paths
   Fanout    Cap   Slew  Delay   Time   Description
       23   38.0   15.9   33.4  759.6 v wire7275/Y (BUFx24_ASAP7_75t_L)
       37   32.7   38.6  133.3  892.9 v load_slew5808/Y (BUFx24_ASAP7_75t_SL)
        2    1.8   14.8   59.4  952.3 v u_xc_station/u_grant/_50_/Y (AND2x4_ASAP7_75t_SL)

The valid and the route bit of each slice reach each station's grant and
queue controls, and the eight grant copies of its output select. Only
the first group lies on the path to the queue gates, and those gates are
clocked about 200 ps before the registers' mean, since the registers
behind them hang on the gated branch. The cluster's flow repairs to a
30 ps margin on its own cycle, but the budget asks about 31 ps more of
the top's part of these paths, because each slice's part is shorter than
the 137 ps that it is given. On r37's global routes the path read 12.9 ps
in the stage's report, so repair had nothing to work on.

2 Fix
=====

Two changes to the cluster's flow:

- Before placement repair, each slice's ``spn_req_vld`` and
  ``spn_req_flit[78]`` get one ``BUFx6f`` per station for the station's
  own loads, and ``BUFx4`` leaf buffers of up to 16 loads for the grant
  copies, each at its loads' centroid, all on the pin's net
  (``split_unit_loads``). Repair then buffers that net down the spine.
- The flow's constraints give the 32 queue clock gates of the two stations
  57 ps of setup uncertainty (the clock's 27 ps and 30 ps for the
  budgets), so that the clock, global route and ECO stages repair the
  gates' enable paths to the budgets. The views and sign-off use the
  clock's 27 ps.

3 Figures
=========

A separate session read each database, routed it globally again with the
flow's settings and reported the worst path through each slice pin at SS,
with 27 ps of uncertainty at every register and gate. In this reading
r37's slice 1 valid, at 10.8 ps, took 773.6 ps of its budget in flat
timing, so a budget of 745 ps asks about 40 ps here. The following table
gives the slack of each pin's worst path in ps.

=============================  =====  ======  ======
Pin                            r37    r38a    r38b
=============================  =====  ======  ======
``u_slice0/spn_req_vld``       149.5  150.4   158.3
``u_slice0/spn_req_flit[78]``  150.1  169.6   169.1
``u_slice1/spn_req_vld``       10.8   135.8   153.3
``u_slice1/spn_req_flit[78]``  106.4  98.8    132.8
``u_slice2/spn_req_vld``       95.3   43.9    93.9
``u_slice2/spn_req_flit[78]``  52.8   56.8    84.7
``u_slice3/spn_req_vld``       39.5   36.2    77.1
``u_slice3/spn_req_flit[78]``  56.7   63.9    118.5
=============================  =====  ======  ======

The split alone took slice 1's valid path from 10.8 to 135.8 ps, but the
upper slices' valids kept about 40 ps, behind 170 ps of spine and a grant
of ``x1`` cells that repair left as they were. With the gate margin,
repair sized those cells, and every pin read 77.1 ps or more. The
stages' own reports follow; the flow's WNS of r38b counts the gates'
margin.

=====================  ==============  ==============  ==============
Global route           r37             r38a            r38b
=====================  ==============  ==============  ==============
WNS at SS (flow)       +12.9 ps        +31.5 ps        +14.8 ps
Hold, SS and FF        +16.9, +12.7    +17.0, +12.0    +18.4, +13.0
Cell area              4,514.4 um2     not kept        4,498.5 um2
Overflow               0               not kept        0
=====================  ==============  ==============  ==============

r38a's reports and logs were written over by r38b's. Neither trial was
routed in detail; the release runs r39 and r40 are the first routed
builds with both changes.
