.. ==========================================================================
.. specification.rst
.. Mendoza-SAD block specification
.. ==========================================================================

==============================
Mendoza-SAD Block Specification
==============================

1 Design
========

Mendoza-SAD is one cluster of a server home agent's address router. It
contains four identical slices (``sad_slice``), each of which takes one
memory request per cycle from its mesh stop, matches the physical address
against ``NUM_RULES`` decode rules, hashes the interleave granule to a way,
reads the target entry of that way from a two-port SRAM and sends the
request to the slice's memory controller (MC) or along the spine to the
cross-cluster (XC) or remote-socket (RS) agent. Ordered reads are kept in
order per request ID. Each slice carries a thermal sensor. The top level
(``sad_cluster``) holds the spine stations and arbiters, the configuration
decoder and the sensor readout.

The process is ASAP7. The core clock ``clk`` runs at 1.1 GHz (909 ps) at the
SS corner, 0.63 V and 100 C. ``NUM_RULES`` is 24 (16 to 32 are accepted).

The following table lists the fixed names.

========================  ===============================================
Item                      Name
========================  ===============================================
Top level                 ``sad_cluster``
Hardened partition        ``sad_slice``, instances ``u_slice0`` to ``u_slice3``
Core clock                ``clk``
Sensor sample clock       ``clk_sns`` (core/8)
Modes                     ``func``, ``shift``
Reset                     ``rst_n``, active low
Scan ports                ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
Target-list SRAM          ``fakeregfile_128x64`` behind ``sad_target_ram``
Parking SRAM              ``fakeregfile_32x46`` behind ``sad_park_ram``
Sensor macro              ``sad_thermal_sensor``, instance ``u_sensor``
========================  ===============================================

Slices 0 and 2 form the left column (orientation R0), slices 1 and 3 the
right column (mirrored about the vertical axis). Slices 0 and 1 form the
lower row.

2 Flit formats
==============

2.1 Request flit
----------------

Every request link (mesh request in, MC request out, spine request out,
XC and RS request out of the cluster) carries the same 128-bit flit. The
following table gives its fields. Fields marked "set by slice" must be zero
on the mesh request link. The slice ignores them there and writes them on
the way out. The payload and the attribute field pass through unchanged.

===========  ========  ===================================================
Bits         Field     Meaning
===========  ========  ===================================================
45:0         line      line address, physical address bits 51:6
53:46        id        request ID
54           ordered   1: ordered read, kept in order with older ordered
                       requests of the same ID
55           write     1: write
63:56        attr      attributes, passed through
68:64        tag       tracker tag of an ordered request, else 0 (set by slice)
71:69        socket    target socket (set by slice)
73:72        cluster   target die cluster (set by slice)
77:74        channel   target channel (set by slice)
78           rs        spine request only: 1 for the RS agent, 0 for XC
                       (set by slice, 0 on MC links)
79           telem     cluster XC request link only: 1 for a telemetry packet
81:80        slice     cluster XC and RS request links only: slice number
                       stamped by the bottom station
127:82       payload   passed through
===========  ========  ===================================================

The ordered bit applies to reads and writes alike. An ordered request of
either kind takes a tracker entry and its response is returned in order.

2.2 Response flit
-----------------

Every response link carries the same 64-bit flit.

===========  ========  ===================================================
Bits         Field     Meaning
===========  ========  ===================================================
1:0          opc       0: response, 1: error response, 2: configuration
                       header (cluster XC response input only), 3: reserved
2            ordered   echoed from the request
7:3          tag       echoed from the request
15:8         id        echoed from the request
17:16        slice     echoed from the request on the cluster's XC and RS
                       response inputs, zero on every other link
63:18        payload   passed through
===========  ========  ===================================================

A responder echoes ``ordered``, ``tag`` and ``id`` of the request. On the
mesh response link the slice drives ``slice`` as zero. An error response
(opc 1) made by the slice has a zero payload. Opcodes 2 and 3 arriving at a
slice are handled as responses (opc is passed through).

2.3 Configuration packets
-------------------------

Configuration arrives on the cluster's XC response input. A header flit has
opc 2. The following table gives its fields.

===========  ========  ===================================================
Bits         Field     Meaning
===========  ========  ===================================================
1:0          opc       2
2            commit    1: commit, no data flit follows; 0: write, one data
                       flit follows
15:4         addr      configuration address (section 6)
63:16        --        zero
===========  ========  ===================================================

A write is a header flit followed by exactly one data flit, with no other
flit between them on the link. The spine takes the next flit after a write
header as its data, whatever its contents. A commit is one header flit.

2.4 Telemetry packet
--------------------

The sensor readout sends one telemetry packet per measurement on the
cluster's XC request output. It is a request flit with ``telem`` set and the
following fields. Every other bit is zero.

===========  ===========  ================================================
Bits         Field        Meaning
===========  ===========  ================================================
39:0         code         ``code`` of slice k in bits 10k+9:10k
43:40        fresh        bit k: slice k gave a reading in this measurement
47:44        over         bit k: slice k is at or above the trip level, or
                          gave no reading
55:48        sequence     measurement number, modulo 256, 0 after reset
79           telem        1
===========  ===========  ================================================

3 Address decode
================

3.1 Rules
---------

Each rule has the fields below. Every slice holds an active and a shadow
copy of every rule in flops. Configuration writes the shadow copy, and a
commit copies it into the active copy (section 6).

===========  =====  ======================================================
Field        Bits   Meaning
===========  =====  ======================================================
valid        1      rule in use
base         26     lowest physical address bits 51:26 of the region
limit        26     highest physical address bits 51:26 of the region
granule      3      interleave granule 64 B shifted left by ``granule``
ways         3      way count code: 0 to 7 select 1, 2, 3, 4, 6, 8, 12, 16
list_base    6      first entry of the rule's target list in the active
                    half of the target-list SRAM
===========  =====  ======================================================

A request hits rule r when rule r is valid and base <= PA[51:26] <= limit.
The lowest-numbered rule that is hit wins. A request that hits no rule is a
decode miss (section 5.3).

3.2 Way hash
------------

The granule index is the line address shifted right by ``granule``, that is
``gi = line >> granule``. The way is ``gi mod W`` for the rule's way count W.
For W = 3 * 2^k (3, 6 and 12, with k = 0, 1, 2) this equals
``way = ((gi >> k) mod 3) * 2^k + (gi mod 2^k)``, so the hardware forms the
residue modulo 3 of ``line >> s`` for every shift s = granule + k from 0 to
9 in P1 and only selects in P2. For W a power of two the way is the low
bits of gi.

The target entry index is ``(list_base + way) mod 64``. The SRAM read address
is ``{active_half, index}``.

3.3 Target entry and route
--------------------------

A target-list SRAM entry is 64 bits.

===========  ========  ===================================================
Bits         Field     Meaning
===========  ========  ===================================================
2:0          socket    target socket
4:3          cluster   target die cluster
8:5          channel   target channel
63:9         --        reserved, written as zero and not read
===========  ========  ===================================================

The slice compares the entry with its own identity (configuration address
0x200). A request whose target socket differs goes to the RS agent. One
whose socket matches and whose cluster differs goes to the XC agent. Every
other request goes to the slice's MC link. The entry's socket, cluster and
channel are written into the outbound flit on every route.

4 Slice request pipeline
========================

Every stage advances every cycle. The following table gives the stages.

=====  ===============================================================  ===========================
Stage  Work                                                             Register at the end
=====  ===============================================================  ===========================
P0     flit captured at the pins into the ingress queue                 queue head, address copies
P1     2 x NUM_RULES comparators, residues modulo 3 for shifts 0 to 9    hit vector, residues, fields
P2     lowest hit wins, mux of rule fields, way hash, SRAM address     SRAM read address (macro)
P3     target entry, route decode                                       routed request
P4     outbound flit, tracker tag for an ordered request, error        egress register at the pins
       response for a decode miss
=====  ===============================================================  ===========================

A request at the slice's mesh request pins in cycle t, with an empty
ingress queue and room everywhere, enters P1 in cycle t+1 and is at the MC
or spine request pins in cycle t+5. A spine request passes one register at
the top (the bottom station) and is at the cluster's XC or RS request pins
in cycle t+6.

4.1 Admission
-------------

The request at the head of the ingress queue enters P1 only when every
condition below holds, counting N as the number of valid requests in P1 to
P4.

* The MC egress queue has at least N + 1 free entries.
* The spine egress queue has at least N + 1 free entries.
* The tracker has at least M + 1 free entries, where M is the number of
  ordered requests in P1 to P4 (for an ordered head only).
* The error-response queue has at least N + 1 free entries.
* No commit is being applied in the next cycle (section 6.2).

A full destination therefore backs up into the ingress queue and the mesh
request link, and never into the pipeline.

4.2 Queue sizes and credits
---------------------------

Every link uses credits. A sender starts with zero credits, spends one for
each flit and gains one for each cycle in which its credit input is 1. A
receiver returns one credit when an entry of its input queue frees. The
following table gives the queue sizes, which are also the credit counts
that each receiver returns after reset.

===================================  =======  ==================================
Queue                                Entries  Credit signal returned
===================================  =======  ==================================
Slice ingress (mesh request)         8        ``msh_req_crd``
Slice MC response input              8        ``mc_rsp_crd``
Slice spine response input           8        ``spn_rsp_crd``
Slice MC egress                      8        (sender, uses ``mc_req_crd``)
Slice spine egress                   8        (sender, uses ``spn_req_xc_crd``
                                              and ``spn_req_rs_crd``)
Slice error-response queue           8        (internal)
Bottom station, per slice and agent  4        ``spn_req_xc_crd``, ``spn_req_rs_crd``
                                              of that slice
Cluster XC response input            8        ``spn_xc_rsp_crd``
Cluster RS response input            8        ``spn_rs_rsp_crd``
===================================  =======  ==================================

The spine egress queue holds XC and RS requests in order. Its head leaves
when the credit of its own agent is available. A request waiting for XC
credit therefore also holds back the RS requests behind it.

A sender's credit counter is 4 bits wide. A partner must never return more
credits than the receiver's queue size.

4.3 Throughput conditions
-------------------------

A slice sustains one request per cycle while all of the following hold:

* each link partner returns a credit within 4 cycles of receiving a flit;
* the share of ordered requests times (memory round trip in cycles + 6) is
  at most 32;
* the four slices' combined offered load to each of the XC and RS agents is
  at most one flit per cycle. Above that, the bottom station serves the
  slices in rotation, so each slice receives an equal share.

5 Tracker and responses
=======================

5.1 Tracker
-----------

Every ordered request allocates one of 32 tracker entries in P4, whether or
not it hit a rule. Its tag is the entry number. Each entry holds the request
ID, a link to the next entry of the same ID, and a parked flag. The entries
of one ID form a list from oldest (the head) to youngest.

A response of an ordered request carries its entry's tag. If that entry is
the head of its ID, the response leaves at once and the entry frees. If it
is not, the response is written into the parking SRAM at its tag and the
entry is marked parked. A parked response leaves as soon as its entry has
become the head of its ID, and its entry then frees. Unordered requests
take no entry, and their responses pass through.

5.2 Response sources
--------------------

Four sources compete for the mesh response link in each cycle: the MC
response input queue, the spine response input queue, the release of
parked responses and the error-response queue. A round-robin arbiter in
that order serves them, so that a source served in one cycle has the lowest
priority in the next. A source is served only while the slice holds a mesh
response credit.

5.3 Decode misses
-----------------

A request that hits no rule is not sent to memory. The slice makes an error
response (opc 1, zero payload) and puts it into the error-response queue in
P4. The error response of an ordered request carries its tag and passes
through the tracker like any other ordered response, so it keeps its place
in its ID's order. The error response of an unordered request goes straight
to the arbiter.

6 Configuration
===============

6.1 Address map
---------------

The configuration decoder drives one registered broadcast bus (``cfg_vld``,
``cfg_commit``, ``cfg_addr[11:0]``, ``cfg_data[63:0]``) with equal depth to all
four slices, so all four are written in the same cycle. The following table
gives the address map. Writes to an address that is not listed, or to a rule
at or above NUM_RULES, are ignored.

==============  ==========================================================
Address         Contents (data bits)
==============  ==========================================================
0x000 + 2r      shadow rule r, range: base 25:0, limit 57:32
0x001 + 2r      shadow rule r, control: valid 0, granule 6:4, ways 10:8,
                list_base 21:16
0x100 + i       shadow half of the target-list SRAM, entry i (0 to 63),
                data 63:0
0x200           slice identity: socket 2:0, cluster 4:3; takes effect at
                once
0x300           readout period in ``clk_sns`` cycles, 17:0 (reset 137,500)
0x301           readout timeout in ``clk_sns`` cycles, 15:0 (reset 2,750)
0x302           trip level, 9:0 (reset 1023)
0x303           sensor trim, 7:0 (reset 0x80)
0x304           readout control: enable 0 (reset 1), telemetry 1 (reset 1)
==============  ==========================================================

Every register resets to zero unless the table gives another value. The
active half of the target-list SRAM resets to half 0.

6.2 Commit
----------

A commit copies every shadow rule into the active rules and flips the active
half of the target-list SRAM, in all four slices at the same clock edge.

The slice registers the configuration bus at its pins. A write at the pins
in cycle c is done at the edge that ends cycle c+1. A commit at the pins in
cycle c is applied at the edge that ends cycle c+2, and no request is in P1
during cycle c+2. The request in P2 in cycle c+2 reads the old half at that
edge, which is its last read. The first request that enters P1 after the
commit edge is matched against the new rules and reads the new half. Every
request is therefore routed wholly by one table, and requests are routed by
the old table up to some point in their order of arrival and by the new one
after it.

The decoder sends nothing in the cycle after a commit, so no write reaches
the new shadow half at the commit edge. After a commit the shadow half holds
the previous table, which software must rewrite before the next commit.
Shadow rules keep their values across a commit.

7 Sensor and readout
====================

7.1 Sensor
----------

``sad_thermal_sensor`` is the analog team's macro. Its views are written
from these figures: 10 x 8 um, 0.5 mW, no cells within 2 um, no signals on
M1 to M4 over it.

========  =========  =====================================================
Pin       Direction  Timing
========  =========  =====================================================
clk       input      ``clk_sns``
start     input      sampled on the rising edge of ``clk``, setup 60 ps,
                     hold 30 ps
trim      input      8 bits, sampled with ``start``
code      output     10 bits, from the sensor's own oscillator, asynchronous
done      output     asynchronous, rises when ``code`` is valid
========  =========  =====================================================

A conversion starts at a rising edge of ``clk`` at which ``start`` is 1 and no
conversion is running. When it ends, ``done`` rises, and ``code`` and ``done``
are held for 50 ns. A higher code means a higher temperature.

7.2 Slice sensor interface
--------------------------

``sad_sensor_if`` retimes ``sns_start`` and ``sns_trim`` in ``clk_sns`` flops next
to the macro. It synchronizes ``done`` into ``clk`` with a two-flop
synchronizer (``sad_sync``), captures ``code`` on the rising edge of the
synchronized ``done`` and presents it on ``sns_code[9:0]`` with a one-cycle
``sns_valid`` pulse.

7.3 Readout
-----------

``sad_sensor_readout`` starts all four sensors once per programmed period
while enabled. It holds ``sns_start`` at 1 for exactly one ``clk_sns`` period
and then waits for each slice's ``sns_valid`` until the programmed timeout. A
slice that gives no reading in time is marked as not fresh. A ``sns_valid``
outside this window is ignored, so the readout ignores a ``done`` that it did
not start.

At the end of each measurement (all four read, or the timeout) the readout
sets ``over`` for each slice whose code is at or above the trip level or
which gave no reading, drives ``throttle`` to the OR of ``over`` until the next
measurement ends, and, with telemetry enabled, sends a telemetry packet. A
packet still waiting for the XC link when the next one is ready is replaced
by it, and the sequence number shows the gap.

8 Clocks, resets and modes
==========================

8.1 Clocks
----------

===========  ===========================================  ========  ========
Clock        Source                                       func      shift
===========  ===========================================  ========  ========
``clk``      cluster input port, bottom edge centre       909 ps    5 ns
``clk_sns``  ``sad_clock_divider`` at the top, divide by 8  7.272 ns  5 ns
sensor osc   inside ``sad_thermal_sensor``                async     unused
===========  ===========================================  ========  ========

In ``shift`` (``test_mode`` = 1) the divider's test mux selects ``clk``.
Uncertainty is 27 ps for setup and 8 ps for hold on every clock.

8.2 Reset
---------

``rst_n`` is the reset of the core clock domain, which the cluster shares
with every link partner (mesh stops, MCs, XC and RS agents). It is
synchronized into ``clk`` at the top by ``sad_reset_sync`` and reaches each
slice as a synchronous reset. Flops have no asynchronous reset.

* Reset lasts at least 16 core cycles.
* Transfers in flight when reset is asserted are discarded on both sides.
  While the logic behind a port is in reset, no valid or credit output is
  asserted, and valid inputs are ignored.
* The cluster's logic leaves reset within 4 cycles after ``rst_n`` rises.
  Each link partner leaves reset within 8 cycles of the cluster's logic,
  earlier or later.
* Each sender restarts with no credits. Each receiver waits 16 cycles after
  its own logic leaves reset, then returns its full credit count, one
  credit per cycle.
* The clock divider is cleared in the first reset cycle and runs for the
  rest of reset, so ``clk_sns`` flops see edges during reset.
  ``sad_clock_gate`` enables its clock while reset is asserted.
* The sensor's oscillator has no reset and keeps running through a core
  reset. A ``done`` that follows a reset is ignored by the readout.

8.3 Modes and test
------------------

Full scan uses SDFH flops, with four chains per slice (``scan_in[3:0]``,
``scan_out[3:0]``) and two at the top. The cluster's ``scan_in[17:0]`` and
``scan_out[17:0]`` carry chain 4k+i of the cluster to chain i of slice k, and
chains 16 and 17 through the top's own flops. Clock gates are ICG cells
behind ``sad_clock_gate``, with the test enable on ``scan_en``.

9 Latency
=========

=======================================  ===================  ==========
Route                                    From                 Cycles
=======================================  ===================  ==========
Mesh request to MC request               cluster pins         5
Mesh request to XC or RS request         cluster pins         6
Rule match to SRAM address               P1 entry             2
=======================================  ===================  ==========
