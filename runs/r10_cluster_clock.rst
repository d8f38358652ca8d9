.. ==========================================================================
.. r10_cluster_clock.rst
.. Cluster clock tree and the sensor clock
.. ==========================================================================

===========================================
r10 Cluster clock tree and the sensor clock
===========================================

In the first clock stage of the cluster the tree builder skipped the
sensor clock, because the divider's output is one net:

.. code-block:: text

   [WARNING CTS-0041] Net "u_clock_divider.divided_clk" has 1 sinks. Skipping...

A probe of that tree at SS gave the slices' ``clk`` pins at 225 to 280 ps,
the cluster's registers at 609 ps on average, the divider's clock pin at
566 to 638 ps and the slices' ``clk_sns`` pins at 885 ps. The tree builder
balances the slices' pins against their insertion delay from the views
(about 330 ps), so ``clk`` reaches them early, while ``clk_sns`` leaves the
divider about 330 ps after its clock edge (clock-to-output, buffer, test
mux and 250 um of spine). ``clk_sns`` therefore reached the slices'
registers about 400 ps after ``clk`` did, and the readout's paths into
``sns_trim`` missed hold by 504 ps at FF.

The fix takes the divider's flop off the register tree and clocks it from
the ``clk`` port through a delay chain, grown until ``clk_sns`` reaches the
slices' pins at the offset that the slices' own insertion delays call for
(from the routed slice's slow view: ``clk`` 217 to 348 ps, mean 280;
``clk_sns`` 68 to 82 ps, mean 75), less a 60 ps bias towards early. The
slices' ``clk`` pins also get one or two buffers each, so that their
registers meet the cluster registers' mean (597 ps at SS). No multicycle
path is used on the crossing. Balanced exactly, a one-corner check still
missed hold by up to 43 ps at SS on the shortest readout paths, with 427 ps
of setup slack, so the bias was added. The following table gives the
crossing's worst slack, one corner a session.

==========================  ==============  ==============
Figure                      Balanced        60 ps early
==========================  ==============  ==============
sns_trim hold at SS (ps)    -43.0           +85.9
sns_trim hold at FF (ps)    -29.9           met
Crossing setup at SS (ps)   +427            +295.6
==========================  ==============  ==============

In the flow's own session, with both corners loaded, the same pins read
-149 to -259 ps of hold at FF, because the generated clock's latency mixes
the corners, so their nets are kept from the flow's hold repair. The clock
stage's other setup misses at SS are the upper slices' ``scan_in`` pins
(-70 to -23 ps against the 500 ps func budget of the scan ports over 250 um
of spine), a spine response write pointer (-42 ps) and a station's agent
credits (-39 ps). The chain heads capture nothing in func mode, where
``scan_en`` is 0, but the slice's timing model has no ``scan_en`` condition,
so the cluster's budgets file cuts setup into the slices' ``scan_in`` pins
in func mode with its reason, and shift mode still times them.

Global routing of the cluster did not converge: after the first pass it
entered the extra iterations to remove overflow (GRT-0101) and had done 16
of 100 after about five minutes, when it was stopped. The congestion is
the next work on the cluster, and no routed cluster, GDS or sign-off run of
the cluster exists yet.
