.. ==========================================================================
.. interface.rst
.. Mendoza-SAD ports, registers and meeting rules
.. ==========================================================================

=====================
Mendoza-SAD Interface
=====================

1 Boundary
==========

``sad_cluster`` connects four mesh stops and four memory controllers on its
sides and the XC and RS agents on its bottom edge. Every link is a credit
link in the ``clk`` domain, and each of them carries one flit per cycle at
most. Request links carry the 128-bit request flit and response links the
64-bit response flit of the Mendoza-SAD block specification, section 2. The
cluster repeats the mesh and MC links of slice k with k in the port name,
through port buffers only.

``sad_slice`` is described in the left column's orientation (R0). Its outer
edge, towards the cluster's side, is west and its inner edge, towards the
spine, is east. In the right column the slice is mirrored, so its outer
edge is east.

Every port is sampled or driven at the rising edge of its clock. The port
budgets are given in the block specification, section 11.

2 Slice ports
=============

The following table gives the ports of ``sad_slice``.

==================  ===  =====  =======  =====  ============================================================
Name                Dir  Width  Clock    Edge   Description
==================  ===  =====  =======  =====  ============================================================
``clk``             in   1               inner  core clock, 909 ps
``clk_sns``         in   1               inner  sensor sample clock, ``clk`` divided by 8 (``clk`` in shift)
``rst_n``           in   1      ``clk``  inner  synchronous reset of the slice, active low
``test_mode``       in   1      static   inner  1 in shift, 0 in func
``scan_en``         in   1      ``clk``  inner  scan enable, also the ICG test enable
``scan_in``         in   4      ``clk``  inner  scan chain inputs, chains 0 to 3
``scan_out``        out  4      ``clk``  inner  scan chain outputs, chains 0 to 3
``msh_req_vld``     in   1      ``clk``  outer  mesh request flit valid
``msh_req_flit``    in   128    ``clk``  outer  mesh request flit
``msh_req_crd``     out  1      ``clk``  outer  credit for the slice ingress queue
``msh_rsp_vld``     out  1      ``clk``  outer  mesh response flit valid
``msh_rsp_flit``    out  64     ``clk``  outer  mesh response flit, ``slice`` field zero
``msh_rsp_crd``     in   1      ``clk``  outer  credit from the mesh stop
``mc_req_vld``      out  1      ``clk``  outer  MC request flit valid
``mc_req_flit``     out  128    ``clk``  outer  MC request flit
``mc_req_crd``      in   1      ``clk``  outer  credit from the MC
``mc_rsp_vld``      in   1      ``clk``  outer  MC response flit valid
``mc_rsp_flit``     in   64     ``clk``  outer  MC response flit
``mc_rsp_crd``      out  1      ``clk``  outer  credit for the slice MC response queue
``spn_req_vld``     out  1      ``clk``  inner  spine request flit valid
``spn_req_flit``    out  128    ``clk``  inner  spine request flit, ``rs`` selects the agent
``spn_req_xc_crd``  in   1      ``clk``  inner  credit for this slice's queue in the XC bottom station
``spn_req_rs_crd``  in   1      ``clk``  inner  credit for this slice's queue in the RS bottom station
``spn_rsp_vld``     in   1      ``clk``  inner  spine response flit valid
``spn_rsp_flit``    in   64     ``clk``  inner  spine response flit from XC or RS
``spn_rsp_crd``     out  1      ``clk``  inner  credit for the slice spine response queue
``cfg_vld``         in   1      ``clk``  inner  configuration write valid
``cfg_commit``      in   1      ``clk``  inner  commit
``cfg_addr``        in   12     ``clk``  inner  configuration address
``cfg_data``        in   64     ``clk``  inner  configuration write data
``sns_start``       in   1      ``clk``  inner  start a conversion, held for one ``clk_sns`` period
``sns_trim``        in   8      ``clk``  inner  sensor trim, valid with ``sns_start``
``sns_code``        out  10     ``clk``  inner  captured sensor code, valid with ``sns_valid``
``sns_valid``       out  1      ``clk``  inner  one-cycle pulse for each captured code
==================  ===  =====  =======  =====  ============================================================

3 Cluster ports
===============

The following table gives the ports of ``sad_cluster``. Ports with ``<k>`` in
the name exist once for each slice k from 0 to 3 (``msh0_req_vld`` to
``msh3_req_vld``). Side k is the west side for slices 0 and 2 and the east
side for slices 1 and 3, beside the slice.

===================  ===  =====  =======  ======  =============================================================
Name                 Dir  Width  Clock    Edge    Description
===================  ===  =====  =======  ======  =============================================================
``clk``              in   1               bottom  core clock, 909 ps, at the bottom edge centre
``rst_n``            in   1      async    bottom  reset, active low, synchronized at the top
``test_mode``        in   1      static   bottom  1 in shift, 0 in func
``scan_en``          in   1      ``clk``  bottom  scan enable, also the ICG test enable
``scan_in``          in   18     ``clk``  bottom  chain 4k+i to chain i of slice k, chains 16 and 17 in the top
``scan_out``         out  18     ``clk``  bottom  chain outputs, numbered as ``scan_in``
``msh<k>_req_vld``   in   1      ``clk``  side k  mesh request flit valid of slice k
``msh<k>_req_flit``  in   128    ``clk``  side k  mesh request flit of slice k
``msh<k>_req_crd``   out  1      ``clk``  side k  credit for the ingress queue of slice k
``msh<k>_rsp_vld``   out  1      ``clk``  side k  mesh response flit valid of slice k
``msh<k>_rsp_flit``  out  64     ``clk``  side k  mesh response flit of slice k
``msh<k>_rsp_crd``   in   1      ``clk``  side k  credit from the mesh stop of slice k
``mc<k>_req_vld``    out  1      ``clk``  side k  MC request flit valid of slice k
``mc<k>_req_flit``   out  128    ``clk``  side k  MC request flit of slice k
``mc<k>_req_crd``    in   1      ``clk``  side k  credit from the MC of slice k
``mc<k>_rsp_vld``    in   1      ``clk``  side k  MC response flit valid of slice k
``mc<k>_rsp_flit``   in   64     ``clk``  side k  MC response flit of slice k
``mc<k>_rsp_crd``    out  1      ``clk``  side k  credit for the MC response queue of slice k
``spn_xc_req_vld``   out  1      ``clk``  bottom  XC request flit valid
``spn_xc_req_flit``  out  128    ``clk``  bottom  XC request flit with ``slice`` stamped, or a telemetry packet
``spn_xc_req_crd``   in   1      ``clk``  bottom  credit from the XC agent
``spn_rs_req_vld``   out  1      ``clk``  bottom  RS request flit valid
``spn_rs_req_flit``  out  128    ``clk``  bottom  RS request flit with ``slice`` stamped
``spn_rs_req_crd``   in   1      ``clk``  bottom  credit from the RS agent
``spn_xc_rsp_vld``   in   1      ``clk``  bottom  XC response or configuration flit valid
``spn_xc_rsp_flit``  in   64     ``clk``  bottom  XC response flit, configuration header or configuration data
``spn_xc_rsp_crd``   out  1      ``clk``  bottom  credit for the cluster XC response queue
``spn_rs_rsp_vld``   in   1      ``clk``  bottom  RS response flit valid
``spn_rs_rsp_flit``  in   64     ``clk``  bottom  RS response flit
``spn_rs_rsp_crd``   out  1      ``clk``  bottom  credit for the cluster RS response queue
``throttle``         out  1      ``clk``  bottom  1 while any slice is held over or gave no reading
===================  ===  =====  =======  ======  =============================================================

4 Link protocol
===============

4.1 Credits
-----------

Every link follows the same credit protocol.

* A flit is transferred in every cycle in which the valid port is 1. The
  flit port is read only in those cycles.
* The sender asserts valid only while it holds a credit, and spends one
  credit for each flit.
* Every cycle in which the credit port is 1 returns one credit. The
  receiver asserts its credit port once for each entry of its queue that
  frees.
* In reset, valid and credit outputs are 0 and valid inputs are ignored.
  After reset the sender holds no credits, and the receiver returns its full
  credit count after its 16-cycle wait (block specification, section 8.2).
* A receiver never returns more credits than its queue has entries. A
  partner's queue may hold at most 15 entries, because the credit counters
  are 4 bits wide, and needs at least 6 for one flit per cycle (block
  specification, section 4.3).

The following table gives every link. The receiver queue's size (block
specification, section 4.2) is the credit count returned after reset.

=================  =========  =================  =================================================  ==================  ===================================
Link               Sender     Receiver           Flit ports                                         Credit port         Receiver queue
=================  =========  =================  =================================================  ==================  ===================================
mesh request       mesh stop  slice              ``msh_req_vld``, ``msh_req_flit``                  ``msh_req_crd``     slice ingress
mesh response      slice      mesh stop          ``msh_rsp_vld``, ``msh_rsp_flit``                  ``msh_rsp_crd``     in the mesh stop
MC request         slice      MC                 ``mc_req_vld``, ``mc_req_flit``                    ``mc_req_crd``      in the MC
MC response        MC         slice              ``mc_rsp_vld``, ``mc_rsp_flit``                    ``mc_rsp_crd``      slice MC response input
spine request, XC  slice      XC bottom station  ``spn_req_vld``, ``spn_req_flit`` with ``rs`` = 0  ``spn_req_xc_crd``  bottom station, per slice and agent
spine request, RS  slice      RS bottom station  ``spn_req_vld``, ``spn_req_flit`` with ``rs`` = 1  ``spn_req_rs_crd``  bottom station, per slice and agent
spine response     top        slice              ``spn_rsp_vld``, ``spn_rsp_flit``                  ``spn_rsp_crd``     slice spine response input
XC request         cluster    XC agent           ``spn_xc_req_vld``, ``spn_xc_req_flit``            ``spn_xc_req_crd``  in the XC agent
RS request         cluster    RS agent           ``spn_rs_req_vld``, ``spn_rs_req_flit``            ``spn_rs_req_crd``  in the RS agent
XC response        XC agent   cluster            ``spn_xc_rsp_vld``, ``spn_xc_rsp_flit``            ``spn_xc_rsp_crd``  cluster XC response input
RS response        RS agent   cluster            ``spn_rs_rsp_vld``, ``spn_rs_rsp_flit``            ``spn_rs_rsp_crd``  cluster RS response input
=================  =========  =================  =================================================  ==================  ===================================

The spine request link has one flit port and two credit ports. The slice
keeps a separate credit count for each agent, sends a flit with ``rs`` = 0
only with an XC credit and one with ``rs`` = 1 only with an RS credit, and
sends its spine egress queue in order.

4.2 Links without credits
-------------------------

The configuration bus has no credits. A slice accepts ``cfg_vld`` or
``cfg_commit`` in every cycle, and the decoder never drives both in one
cycle. The sensor ports have no credits either. ``sns_start`` is a level
held for one ``clk_sns`` period, and ``sns_valid`` is a one-cycle pulse with
``sns_code``. ``throttle`` is a level.

Configuration packets share the XC response link and its credits with XC
responses. A write header is followed by exactly one data flit, with no
other flit between them, and the cluster takes the flit after a write
header as data whatever its contents.

5 Configuration registers
=========================

Configuration registers are written by configuration packets (block
specification, section 2.3) and cannot be read back. The following table
gives every field. r is the rule number (0 to NUM_RULES - 1) and i the
target entry (0 to 63). Access W is a write that takes effect when it is
done, and W, commit a write to a shadow copy that takes effect at the next
commit. Bits that are not listed are ignored.

==========  =========  =====  =======  =========
Address     Field      Bits   Reset    Access
==========  =========  =====  =======  =========
0x000 + 2r  base       25:0   0        W, commit
0x000 + 2r  limit      57:32  0        W, commit
0x001 + 2r  valid      0      0        W, commit
0x001 + 2r  granule    6:4    0        W, commit
0x001 + 2r  ways       10:8   0        W, commit
0x001 + 2r  list_base  21:16  0        W, commit
0x100 + i   socket     2:0    none     W, commit
0x100 + i   cluster    4:3    none     W, commit
0x100 + i   channel    8:5    none     W, commit
0x200       socket     2:0    0        W
0x200       cluster    4:3    0        W
0x300       period     17:0   137,500  W
0x301       timeout    15:0   2,750    W
0x302       trip       9:0    1023     W
0x303       trim       7:0    0x80     W
0x304       enable     0      1        W
0x304       telemetry  1      1        W
0x305       release    9:0    1023     W
==========  =========  =====  =======  =========

The target entries at 0x100 + i are the shadow half of the target-list
SRAM, whose contents are not reset. The active half is half 0 after reset.
Registers 0x000 to 0x200 are held in every slice and written in all four at
once. Registers 0x300 to 0x305 are held in the readout at the top. The
slices see a write of 0x305 on the broadcast bus and ignore it, as they
ignore every address that they do not decode. Register 0x305, the throttle
release level, is new in release 1.1; with its reset value the throttle
behaves as in release 1.0.

A write to the slice identity (0x200) under traffic takes effect at the
edge at which the write is done (block specification, section 6.2), and
every request that is in P3 after that edge is routed by the new identity.

A write to the readout period or timeout during a measurement applies to
that measurement or to the next one, and the order is free. The trip and
release levels that are held at the end of a measurement apply to it: a
write of either that is done in the cycle in which a measurement ends
takes effect from the next measurement, and that measurement's ``throttle``,
held bits and telemetry packet use the old value.

A measurement starts in the cycle in which ``sns_start`` rises, and only when
``enable`` is 1 in the cycle before. A trim write applies to the next
measurement that starts after the write is done, and one done within the
first ``clk_sns`` period of a measurement may apply to that measurement
already. Clearing ``enable`` starts no further measurement, and a
measurement already started is completed and reported. A telemetry packet
already made is sent even when ``telemetry`` or ``enable`` is cleared before
the XC station takes it. The period count runs on while ``enable`` is 0.
When ``enable`` is set again, a start that fell due meanwhile follows the
first ``clk_sns`` edge after the write is done and the period count restarts
there. Otherwise the running schedule goes on.

6 Meeting rules
===============

This section gives the outcome wherever two requests can meet on one
address or resource, or states that their order is free.

6.1 Response and the departure of its predecessor
-------------------------------------------------

A response of an ordered request whose predecessor of the same ID leaves
the mesh response link in the cycle the response reaches its queue head is
parked, because ``send_ok`` is the state at the start of the cycle. It is
released in a later cycle and leaves after its predecessor. The responses of
one ID always leave in the order of their requests.

6.2 Allocation and the freeing of the last entry
------------------------------------------------

An ordered request that allocates a tracker entry in the cycle in which the
last entry of its ID frees becomes the head of its ID. Its response leaves
without parking when it arrives.

6.3 Mesh response link
----------------------

The MC response queue, the spine response queue, the parked-response
release and the error-response queue meet at the mesh response link. One
flit leaves per cycle, only with a mesh response credit. A round-robin
arbiter serves them in that order, MC first after reset, and a source that
is served has the lowest priority in the next cycle. A source that waits is
served within 4 grants. The order of responses of different sources is set
by the arbiter, apart from the order of each ID's ordered responses, which
the tracker keeps.

6.4 Park port
-------------

The MC, spine and error heads that must park meet at the park port, which
writes one response per cycle. A round-robin arbiter serves them in that
order after reset. A head that is not served stays at its queue head and is
judged again in the next cycle, so it leaves on the mesh link directly if
its entry has become the head in the meantime. Parking is not seen at the
ports, and its order changes no observable order.

6.5 Bottom stations
-------------------

The four slices meet at each bottom station, and on the XC station the
telemetry source as well. A rotating priority serves slices 0, 1, 2 and 3
and then telemetry, in that order after reset, and a source that is served
has the lowest priority in the next cycle. One flit per cycle is granted,
only with the agent's credit, and it carries the slice number in bits 81:80
(0 for telemetry). A waiting source is served within 5 grants on the XC
link and 4 on the RS link. The flits of one slice leave in their order. The
order of flits of different slices is set by the rotation.

6.6 Response routing at the top
-------------------------------

The heads of the XC and RS response queues meet when both are addressed to
the same slice. A round-robin arbiter for that slice chooses between them,
XC first after reset, only while the top holds that slice's spine response
credit. Heads addressed to different slices leave in the same cycle. The
order between the XC and the RS responses to one slice is set by the
arbiter, and the tracker restores each ID's order.

6.7 Configuration write and lookups
-----------------------------------

A configuration write to the target-list SRAM goes to the shadow half and
every lookup reads the active half. A write and a lookup in the same cycle
use the SRAM's write and read ports and never meet on one entry.

6.8 Commit under traffic
------------------------

A commit is applied at one edge in all four slices, and no request is in P1
in the cycle that ends at that edge (block specification, section 6.2).
Every request is routed wholly by the old table or wholly by the new one.
All requests admitted before the commit edge use the old table and all
later ones the new table. The commit costs one cycle without admission in
each slice.

6.9 Sensor done during or right after reset
-------------------------------------------

A conversion that runs through a core reset ends normally. A ``done`` that
rises during reset gives no ``sns_valid``, even if it is still high when
reset ends. A ``done`` that rises after reset gives a ``sns_valid``, which the
readout takes only inside a measurement window and otherwise ignores. A
reading taken this way is a real reading of that sensor.

6.10 Reset in mid-traffic
-------------------------

A reset asserted in mid-traffic resets the link partners with the cluster.
Every flit in flight and every queued, parked or tracked request or
response is discarded, and nothing accepted before the reset leaves after
it. Every valid and credit output is 0 during reset, and the credits
return after the receiver's wait (block specification, section 8.2). After
reset every rule is invalid, the readout registers hold their reset values,
the telemetry sequence restarts at 0, every slice's held bit is 0, and
``throttle`` is 0 until the first
measurement ends.

The first flit that a partner can send after reset uses the first credit
returned to it, and it is handled like any other flit. A configuration
write that reaches the slices in the first cycle after their reset ends is
done like any other write. A flit sent without a credit breaks the
protocol, and its outcome is not specified.

6.11 Telemetry packet and slice requests
----------------------------------------

A telemetry packet meets the slices' XC requests at the XC bottom station.
It is the fifth source of the rotation (section 6.5), so it waits for at
most 4 slice grants. A packet still waiting when the next one is ready is
replaced by it, and the sequence number shows the gap.
