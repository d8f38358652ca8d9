.. ==========================================================================
.. design_review.rst
.. Review findings of the architecture plan
.. ==========================================================================

=========================
Mendoza-SAD Design Review
=========================

1 Findings
==========

The architecture plan was reviewed before design work by working concrete
cases through it: areas and pin counts against the floorplan, timing budgets
across boundaries and corners, clock and power plans, and the design's own
hazards. Later changes to the architecture were reviewed in the same way.
Each fault that was shown with a failing case was fixed in the plan, or
kept with a reason. The following table lists them. Sections refer to the
Mendoza-SAD block specification, and the runs in the last column are those
of its section 15.2.

=====  ==================================  ========  ======================================  ========================
ID     Failing case                        Severity  Fix, or reason for none                 Covered by
=====  ==================================  ========  ======================================  ========================
DR-1   A commit lands while request R is   high      A slice applies a commit one cycle      ``commit``
       in P1. P2 then muxes the new                  after it arrives and admits nothing
       rule's way count and list base for            into P1 in that cycle. The decoder
       R, which reads target entries that            sends nothing in the cycle after a
       its own rule never named.                     commit (section 6.2).
DR-2   An ordered request that hits no     high      Every ordered request takes an entry    ``ordering``,
       rule either gets an error response            whether or not it hits, and its error   ``tracker_full``,
       that overtakes an older request of            response passes through the tracker.    ``error_flood``, Murphi
       its ID, or holds a tracker entry              Only unordered error responses bypass   message model
       that never frees.                             it (section 5.3).
DR-3   A reset of the cluster alone        high      ``rst_n`` resets the core domain        ``reset``
       leaves a mesh stop with its old               together with every link partner.
       credits, so the ingress queue                 Transfers in flight are discarded,
       overflows, and a response to a tag            senders restart with no credits and
       from before the reset reaches the             receivers return their full count
       tag's new holder.                             (section 8.2).
DR-4   ``clk_sns`` stopped in reset        medium    ``sad_clock_gate`` opens during reset.  four-state reset
       leaves a stale ``start`` that                 The sensor's ``start`` is the start     simulation, ``reset``
       begins a conversion after reset,              flop gated by ``start_armed``, which    and ``stale_start``,
       and flops behind a closed clock               reset clears and which is set once      sign-off gate simulation
       gate keep random state.                       that flop reads 0, so no stale          from random starts
                                                     ``start`` reaches the sensor (section
                                                     8.2). The divider is held clear
                                                     through reset (DR-18).
DR-5   With the ICG test enable held at 1  medium    The flow's SDC leaves ``test_mode``     sign-off timing, shift
       in shift, OpenSTA treats gated                and ``scan_en`` free (section 8.4).     at FF, and the flow's
       flops as unclocked, and the flow                                                      unconstrained-endpoint
       repairs no shift hold into or out                                                     check
       of them.
DR-6   At a 60-cycle round trip, 32        medium    None for the size, which the            ``workload``
       tracker entries carry only 32 / 67            requirements fix. The condition for     (slice_throughput_pct),
       ordered requests per cycle.                   full rate is stated (section 4.3), and  ``tracker_full``
                                                     the workload runs inside it.
DR-7   With an interleave over four die    high      The links stay one per agent, because   ``xc_saturate``,
       clusters, four slices offer 3                 a link per slice and agent would need   ``workload``
       flits per cycle to the one XC                 about 1,600 bottom pins. The bottom
       link, and each slice runs at a                stations rotate priority, and the load
       third of a request per cycle.                 condition is stated (sections 4.3 and
                                                     10.1).
DR-8   A spine request that passes a       high      The spine request route has exactly     ``workload`` (request_la
       spine station and a bottom station            one top-level register, the bottom      tency_cycles), flat
       is at the cluster pins in 7                   station, which an uncontended flit      timing across both
       cycles, and a latency figure taken            enters directly. The route takes 6      levels
       on MC links alone never shows it.             cycles (section 9).
DR-9   The cluster drops 1.2% at the       high      The sensor's 1% is split into 0.7% for  sensor supply-drop
       straps feeding a sensor and the               the cluster and 0.3% for the slice,     script at both levels
       slice 0.2% beyond them. Both                  and a bump or an M8 and M9 crossing is
       levels pass, and the sensor sees              placed over each sensor (section 13).
       1.4%.
DR-10  Die-mesh wires on reserved M6       high      The bands run the full cluster width    floorplan target script,
       tracks are blocked outside the                at the same heights in both rows, and   M6 reservation script on
       slices by side pins, spine links              the cluster keeps its pins and M6 via   the routed layouts
       and the top's M6 via stacks.                  stacks out of them (section 12.5).
DR-11  The rule bank, egress queues,       medium    The slice is divided by area. The rule  density map of the first
       pipeline registers, comparators               bank takes the middle and the request   placement
       and macros need about 2,650 um2,              path about three quarters of the
       63% of the slice's upper half,                height (section 12.2).
       before the rest of the request
       path.
DR-12  The locked cell counts are twice    medium    None. The counts are estimates that     cell count of the first
       the estimates, and sign-off allows            synthesis settings alone move by about  synthesis, die-area goal
       1.5 times them, so a slice of                 half. Area is bound by the 53%
       75,000 cells would pass.                      outline, which joins the limits as a
                                                     die-area goal.
DR-13  The shift sign-off SDC holds        high      The shift SDCs hold only ``test_mode``  sign-off timing, shift
       ``scan_en`` at 1, so flops behind             at 1 and leave ``scan_en`` free         at SS and FF
       ICGs are unclocked and their scan             (section 8.4).
       paths are never timed.
DR-14  Error responses of unordered        high      Admission reserves room in the error-   ``error_flood``
       decode misses have no reserved                response queue like in the egress
       room, and their queue overflows               queues (section 4.1).
       while mesh response credits are
       withheld.
DR-15  A receiver that leaves reset first  high      Partners leave reset within 8 cycles    ``reset_skew``
       returns credits while its partner             of each other, and receivers wait 16
       is still in reset, and those                  cycles before they return credits
       credits are lost.                             (section 8.2).
DR-16  One spine credit signal serves the  high      Separate ``spn_req_xc_crd`` and         ``xc_saturate``,
       slice's queues in two bottom                  ``spn_req_rs_crd``, with one credit     ``backpressure``
       stations, so a credit from one                count for each agent in the slice
       station lets a flit into the                  (section 4.2).
       other's full queue.
DR-17  A configuration write needs a       high      A write is a header followed by         ``config_framing``
       header and 64 bits of data, and               exactly one data flit, and the spine
       nothing framed the two flits.                 takes the flit after a write header as
                                                     data whatever its contents (section
                                                     2.3).
DR-18  After power-on, the divider's       medium    The divider is held clear for the       four-state reset
       "first reset cycle" cannot be                 whole reset and ``clk_sns`` stops in    simulation,
       told from its unknown state, so it            it. The ``clk_sns`` flops load the      ``sensor``, ``reset``
       never clears, its phase stays                 readout's values at the first edge
       unknown and the readout's state               after reset, and ``start_armed`` holds
       and ``throttle`` become unknown.              the sensor's ``start`` at 0 until the
                                                     start flop has read 0 (section 8.2).
DR-19  In ``shift`` the divider's flop,    medium    The flop's scan enable is               sign-off port skew in
       clocked from the port ahead of the            ``test_mode``, which both sign-off      ``shift``, scan shift
       tree so that ``clk_sns`` meets the            modes hold constant. It stays on its    simulation, floorplan
       slices, is a port register through            chain and shifts in capture too, so     target script
       ``scan_en``, 352 ps from the                  only its next-state logic goes
       registers' mean (run r18).                    untested (section 8.3).
=====  ==================================  ========  ======================================  ========================

2 Release 1.1 plan
==================

The plan of release 1.1, the throttle release level made as a functional
ECO on release 1.0's cluster, was reviewed in the same way. The following
table lists its findings. The ECO's stages run at commit ``5598765``, and
run r41 is their release run. Release 1.1 is laid out from its RTL, since
the sensor interface's start gate (DR-4) changes the slice (integration
notes, section 9), so only ECO-4 applies to it.

=====  ==================================  ========  ======================================  ========================
ID     Failing case                        Severity  Fix, or reason for none                 Covered by
=====  ==================================  ========  ======================================  ========================
ECO-1  With the 1.1 RTL in place and the   high      make builds the base from release       run r41 from a clean
       base only in a build of the 1.0               1.0's last commit, taken from the       checkout (base, then
       commit, a clean make signoff                  repository's history into a build       patch), and
       places and routes the 1.1 RTL from            folder of its own, and then the         ``check-slice-base``:
       the start and the frozen start                patch. The address constant of 0x305    every slice source and
       file is missing. A constant in                is defined in the readout, so no        the slice's netlist,
       ``sad_pkg`` changes a slice                   slice source changes.                   DEF and SPEF are 1.0's
       source.
ECO-2  A full reroute moved the spine      high      Only nets whose pins changed lose       ``frozen`` (nets
       wires by about 10 ps (r36, r37),              their wires. Every other routed net     rerouted), flat timing
       more than the slice budgets'                  is held as fixed shapes while the       of the patched cluster
       margins in r40.                               router runs, so it routes only the
                                                     nets without wires. Nets of pins that
                                                     stop the router on DRT-1231 would be
                                                     opened too and counted.
ECO-3  A rebuilt GDS never hashes equal,   medium    The netlists, DEF and SPEF (without     ``base-compare`` in run
       and the cluster's repair once gave            ``*DATE``) are compared by SHA-256      r41, all six digests
       a different database on the same              with release 1.0's digests, committed   equal
       inputs (r34, r37).                            in ``runs/``, and a GDS by XOR. A
                                                     rebuild that differs would be signed
                                                     off under the 1.0 configuration and
                                                     taken as the base.
ECO-4  Trip 800, release 700, slice 2 at   high      A held bit per slice is set only by a   bench test ``release``
       750: one missed reading sets                  reading at or above the trip level and
       ``over`` and every later reading              cleared by one below the release
       of 750 keeps it, so ``throttle``              level. A missed reading keeps it, and
       stays on although no reading                  ``over`` is a missed reading or the
       reached the trip level.                       held bit (section 7.3).
ECO-5  Two Yosys runs number cells and     high      Only registers keep the new             read-back at the end of
       wires from the same counter, so a             synthesis's names, every other cell     the patch and final
       copied name can exist in the base,            and net takes the prefix ``eco11_``,    ECO stages, and its
       and a netlist with a cell and a               the patch script stops on a name that   case with a duplicated
       net of one name can no longer be              the base has, and the stage reads its   name
       read (r39).                                   netlist back into Yosys.
=====  ==================================  ========  ======================================  ========================
