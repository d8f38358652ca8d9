.. ==========================================================================
.. specification.rst
.. Mendoza-SAD block specification
.. ==========================================================================

===============================
Mendoza-SAD Block Specification
===============================

1 Design
========

Mendoza-SAD is one cluster of a server home agent's address router. It
contains four identical slices (``sad_slice``), each of which takes one
memory request per cycle from its mesh stop, matches the physical address
against ``NUM_RULES`` decode rules, hashes the interleave granule to a way,
reads the target entry of that way from a two-port SRAM and sends the
request to the slice's memory controller (MC) or along the spine to the
cross-cluster (XC) or remote-socket (RS) agent. Ordered requests are kept in
order per request ID. Each slice carries a thermal sensor. The top level
(``sad_cluster``) holds the spine stations and arbiters, the configuration
decoder and the sensor readout.

The process is ASAP7. The core clock ``clk`` runs at 1.1 GHz (909 ps) at the
SS corner, 0.63 V and 100 C. A slice is estimated at 25,000 cells and the
top's own logic at 14,000. ``NUM_RULES`` may be 16 to 32, and the first
synthesis set it to 18, the count that brings the slice nearest its
estimate. The following table gives the slice's cells at that synthesis.

==========  ===========
NUM_RULES   Slice cells
==========  ===========
16          24,470
17          24,737
18          25,207
20          25,933
24          27,415
==========  ===========

The top's own logic synthesized to 18,729 cells (2,994 um2) with every
function in place, 1,970 of them the port buffers of the cluster's pins and
6,341 flops, most of them in the bottom stations' per-slice queues. Its
planned size is therefore about 19,000 cells rather than 14,000, still
within the specification's ceiling of 28,000.

The following table lists the fixed names.

========================  ====================================================
Item                      Name
========================  ====================================================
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
========================  ====================================================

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
54           ordered   1: ordered request, kept in order with older ordered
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

Every response link carries the same 64-bit flit, with the fields in the
following table.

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
(opc 1) made by the slice has a zero payload. Responders send opc 0 or 1
to a slice. Opcodes 2 and 3 arriving at a slice are handled as responses.
They pass through unchanged on a response that is not parked, while a parked
response keeps only bit 0 of its opcode.

2.3 Configuration packets
-------------------------

Configuration arrives on the cluster's XC response input. A header flit has
opc 2 and the fields in the following table.

===========  ========  ===================================================
Bits         Field     Meaning
===========  ========  ===================================================
1:0          opc       2
2            commit    1: commit, no data flit follows; 0: write, one data
                       flit follows
3            (none)    zero
15:4         addr      configuration address (section 6)
63:16        (none)    zero
===========  ========  ===================================================

A write is a header flit followed by exactly one data flit, with no other
flit between them on the link. The spine takes the next flit after a write
header as its data, whatever its contents. All 64 bits of the data flit are
the write data. A commit is one header flit.

2.4 Telemetry packet
--------------------

The sensor readout sends one telemetry packet per measurement on the
cluster's XC request output. It is a request flit with ``telem`` set and the
fields in the following table. Every other bit is zero.

===========  ===========  ================================================
Bits         Field        Meaning
===========  ===========  ================================================
39:0         code         ``code`` of slice k in bits 10k+9:10k, 0 for a
                          slice that gave no reading
43:40        fresh        bit k: slice k gave a reading in this measurement
47:44        over         bit k: slice k gave no reading, or is held over
                          (section 7.3)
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

A target-list SRAM entry is 64 bits, with the fields in the following table.

===========  ========  ===================================================
Bits         Field     Meaning
===========  ========  ===================================================
2:0          socket    target socket
4:3          cluster   target die cluster
8:5          channel   target channel
63:9         (none)    reserved, written as zero and not read
===========  ========  ===================================================

The slice compares the entry with its own identity (configuration address
0x200). A request whose target socket differs goes to the RS agent. One
whose socket matches and whose cluster differs goes to the XC agent. Every
other request goes to the slice's MC link. The entry's socket, cluster and
channel are written into the outbound flit on every route.

4 Slice request pipeline
========================

Every stage advances every cycle and nothing inside the pipeline stalls.
The following table gives the stages.

=====  ================================================================  ============================
Stage  Work                                                              Register at the end
=====  ================================================================  ============================
P0     flit captured at the pins into the ingress queue                  queue head, address copies
P1     2 x NUM_RULES comparators, residues modulo 3 for shifts 0 to 9    hit vector, hit-tree bits,
                                                                         residues, fields
P2     lowest hit wins, mux of rule fields, way hash, SRAM address       SRAM read address (macro)
P3     target entry, route decode                                        routed request
P4     outbound flit, tracker tag for an ordered request, error          egress register at the pins
       response for a decode miss
=====  ================================================================  ============================

The request address fans out to 2 x 18 = 36 comparators in P1 (48 at 24
rules). It is copied in P0 into one register for each group of six rules,
and each group's comparators are placed beside their rules (section 12.2).
P2 picks the lowest hit with a tree of 2:1 multiplexers whose selects, the
"any hit below this node" bits, are computed in P1 and registered, and it
adds the list base to all eight candidate ways in parallel before the way
count picks one sum. Section 9 gives the latency of each route.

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

The conditions are judged in the cycle before P1, from the state at the
start of that cycle. An egress entry is free again from the cycle in which
its flit is at the MC or spine request pins, and the register at those pins
is not one of the 8 entries. A tracker entry is free again from the cycle
in which its response is at the mesh response pins, and an error-queue
entry from the cycle after its response leaves the queue.

The route of a request is not known until P3, so every request reserves
room in both egress queues and in the error-response queue. A full
destination therefore backs up into the ingress queue and the mesh request
link, and never into the pipeline. The error-response queue is reserved in
the same way because an unordered error response waits in it while the
mesh response link has no credit, and it must never overflow then.

At one request per cycle N is 4, so each of the 8-entry queues keeps
admitting while it holds at most 3 entries.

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

The spine egress queue holds XC and RS requests in order. The slice keeps
one credit count for each agent's queue at the bottom station, fed by that
agent's own credit signal. The head leaves when the credit of its own agent
is available, so a request waiting for XC credit also holds back the RS
requests behind it.

A sender's credit counter is 4 bits wide, so a receiver may return at most
15 credits. A receiver never returns more credits than its queue has
entries.

A receiver in the cluster asserts its credit output two cycles after the
cycle in which an entry frees at the earliest, because the credit output is
registered behind a count of owed credits.

4.3 Throughput conditions
-------------------------

A slice sustains one request per cycle while all of the following hold:

* each link partner returns a credit within 4 cycles of receiving a flit;
* the share of ordered requests times (memory round trip in cycles + 7) is
  at most 32;
* the four slices' combined offered load to each of the XC and RS agents is
  at most one flit per cycle. Above that, the bottom station serves the
  slices in rotation, so each slice receives an equal share.

The first condition follows from the credit loop. Every sender of the
cluster counts a credit at the edge ending the cycle in which it arrives,
decides to send in the next cycle and registers its valid and flit, so a
credit returned in cycle c is spent by a flit at the pins in cycle c + 2.
A credit that the partner returns by cycle t + 4 for a flit at its pins in
cycle t is therefore spent again in cycle t + 6. A loop of 6 cycles needs 6
credits, so the partner must return at least 6 after reset. The slice's
own receivers close the loop sooner. A flit at the mesh request pins in
cycle t enters P1 in cycle t + 1, and its credit is asserted in cycle
t + 3. The 8-entry ingress queue therefore covers a loop of 4 cycles with 4
cycles to spare for the mesh stop's own registers.

The second condition follows from the tracker. A request at the slice's
input pins in cycle t is admitted in that cycle, which reserves its entry,
enters P1 in cycle t + 1 and is at the output pins in cycle t + 5. With R
the round trip from the slice's request output pins to its response input
pins, the response is at the pins in cycle t + 5 + R, is at its queue head
in cycle t + 6 + R and leaves in that cycle at the earliest. Its entry
counts as free from cycle t + 7 + R (section 4.1), so each ordered request
keeps one entry from R + 7 admission decisions, its own included. At one
request per cycle with an ordered share f, f x (R + 7) entries are held on
average, and no more than 32 exist. All ordered requests allow a round trip
of up to 25 cycles. A 60-cycle round trip allows an ordered share of at
most 32 / 67 = 47.8%.

The third condition follows from the spine. Each bottom request link
carries one flit per cycle for all four slices. When each slice sends 3 of
every 4 requests to XC (an interleave across four die clusters), the slices
offer 3 flits per cycle to one link and each gets a third of its XC demand.
Because admission reserves spine egress room for every request (section
4.1), the whole slice then slows to a third of a request per cycle, its MC
requests included. The telemetry packet takes one XC flit per measurement
(once per millisecond) and is negligible.

5 Tracker and responses
=======================

5.1 Tracker
-----------

Every ordered request allocates one of 32 tracker entries in P4, whether or
not it hit a rule. Its tag is the lowest-numbered free entry, so an entry
freed in cycle c can be allocated again in cycle c+1. Each entry holds the
request ID, a link to the next older entry of the same ID, head and tail
marks, a parked flag and an error flag. The entries of one ID form a list
from oldest (the head) to youngest (the tail). When a head frees, every
entry compares its link with the freed tag, and the one that matches
becomes the head. An entry may send (``send_ok``) when it is valid, the head
of its ID and not parked.

A response of an ordered request carries its entry's tag. If that entry may
send, the response competes for the mesh response link at once and its
entry frees when it leaves. If it may not, the response is written into the
parking SRAM at its tag and the entry is marked parked. A parked response
is released as soon as its entry has become the head of its ID, competes
for the mesh response link, and its entry frees when it leaves. Unordered
requests take no entry, and their responses pass through.

``send_ok`` is the state at the start of the cycle. A response whose
predecessor leaves in cycle c therefore finds ``send_ok`` at 0 and is parked
in cycle c, while a response of that entry arriving at its queue head from
cycle c+1 on leaves directly. An allocation in the cycle in which the same
ID's tail frees makes the new entry the head of its ID.

One release register holds the next parked response to leave. A parked head
is chosen round robin over the tags, starting after the last one loaded
(entry 0 first after reset), and is loaded when the register is empty or is
being taken in that cycle. The parking SRAM is read in the load cycle and
the release competes from the next cycle. While it waits, the same address
is read again in every cycle, because the macro's output is valid only in
the cycle after a read. Parked responses of different IDs can leave in
consecutive cycles, and a chain of parked responses of one ID leaves at most
every other cycle. The released flit takes ID and tag from its entry, with
``ordered`` 1, ``slice`` 0 and ``opc`` equal to bit 0 of the opcode with
which it was parked (section 2.2). The SRAM holds only the 46 payload bits.

A park to a free, parked or head entry, a ``done`` for an entry that may not
send, and a release taken when none is ready are protocol errors, which the
RTL's assertions flag and the models treat as errors. The assertions are
judged only after reset has been held for 8 cycles. Gate-level runs start
every register at a random value, those of the reset route included, and a
shorter low pulse from those start values resets the tracker but not its
link partners (run r14).

5.2 Response sources
--------------------

Four sources compete for the mesh response link in each cycle: the MC
response input queue, the spine response input queue, the release of
parked responses and the error-response queue. A round-robin arbiter in
that order serves them, so that a source served in one cycle has the lowest
priority in the next. After reset the MC queue has the highest priority. A
source is served only while the slice holds a mesh response credit. The
slice clears the ``slice`` field of every flit that it sends on the mesh
response link. At most one flit leaves on the link in each cycle.

The head of the MC, spine or error-response queue competes for the mesh
response link when it is unordered or when its entry may send. An ordered
head whose entry may not send competes for the park port instead. The park
port writes one response per cycle. A round-robin arbiter serves the MC,
spine and error heads that must park, in that order after reset. A head is
judged again in every cycle, from ``send_ok`` at the start of that cycle.
Parking needs no credit, and every entry has its own place in the parking
SRAM, so a head that must park is never refused for lack of room.

5.3 Decode misses
-----------------

A request that hits no rule is not sent to memory. The slice makes an error
response (opc 1, zero payload) and puts it into the error-response queue in
P4. The error response of an ordered request carries its tag and passes
through the tracker like any other ordered response, so it keeps its place
in its ID's order. The error response of an unordered request goes straight
to the arbiter. Admission reserves the room for it (section 4.1).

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
0x305           throttle release level, 9:0 (reset 1023); from release 1.1
==============  ==========================================================

Every register resets to zero unless the table gives another value. The
active half of the target-list SRAM resets to half 0. The SRAM contents are
not reset. The reset period of 137,500 ``clk_sns`` cycles is 1.0 ms, the
reading interval that the chip's thermal control needs, and the reset
timeout of 2,750 cycles is 20 us.

6.2 Commit
----------

A commit copies every shadow rule into the active rules and flips the active
half of the target-list SRAM, in all four slices at the same clock edge.

A configuration flit taken from the head of the cluster's XC response queue
in cycle t is at the slice pins in cycle t+2, after a central register and
a station register beside each slice. The bus carries a write as
``cfg_vld`` with ``cfg_commit`` at 0, and a commit as ``cfg_commit`` alone.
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

A configuration write goes to the shadow half of the target-list SRAM and a
lookup reads the active half. The two can use the SRAM's write and read
ports in the same cycle, but they never meet on one entry.

7 Sensor and readout
====================

7.1 Sensor
----------

``sad_thermal_sensor`` is the analog team's macro. Its views are written
from these figures: 10 x 8 um, 0.5 mW, no cells within 2 um, no signals on
M1 to M4 over it. Section 12.4 gives the drawn size. The following table
gives its pins.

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

A conversion starts at a rising edge of ``clk`` at which ``start`` is 1 and
the sensor is idle. When it ends, ``done`` rises, and ``code`` and ``done``
are held for 50 ns. A ``start`` during a conversion or during that hold is
ignored. A higher code means a higher temperature.

7.2 Slice sensor interface
--------------------------

``sad_sensor_if`` retimes ``sns_start`` and ``sns_trim`` in ``clk_sns``
flops next to the macro. The sensor's ``start`` pin is the start flop gated
by ``start_armed``, a ``clk`` flop that reset clears (section 8.2). The
interface synchronizes ``done`` into ``clk`` with a two-flop synchronizer
(``sad_sync``), captures ``code`` on the rising edge of the synchronized
``done`` and presents it on ``sns_code[9:0]`` with a one-cycle ``sns_valid``
pulse.

The capture edge comes two to four ``clk`` cycles (at most 3.6 ns) after
``done`` rises, the fourth being a cycle of metastable settling. This is well
inside the 50 ns for which ``code`` is held, so ``code`` is stable when it is
captured.

7.3 Readout
-----------

``sad_sensor_readout`` starts all four sensors once per programmed period
while enabled, the first time one full period after reset. A period of 0
acts as 1, and a write of the period restarts its count. After a write of
the period P the first start follows the P-th ``clk_sns`` edge after the
write, so the first interval is P - 1 to P ``clk_sns`` cycles. A measurement
starts in the cycle in which ``sns_start`` rises. ``sns_start`` changes one
``clk`` cycle after a rising edge of ``clk_sns`` and is held at 1 for exactly
one ``clk_sns`` period (8 ``clk`` cycles), so each slice's ``clk_sns`` flop
samples it exactly once, with 7 cycles of setup and 1 of hold. The readout
then waits for each slice's ``sns_valid`` until the programmed timeout. A
slice that gives no reading in time is marked as not fresh. A timeout of 0
ends each measurement in its first cycle with no reading, so every slice is
not fresh and over. A ``sns_valid`` outside this window is ignored, so the
readout ignores a ``done`` that it did not start.

A start that falls due during a measurement follows the first ``clk_sns``
edge after that measurement ends, and the period count restarts there. Every
conversion begins at the second ``clk_sns`` edge after ``sns_start`` rises,
so each start finds the sensor idle only while the period is longer than the
time from ``start`` to ``done`` and the 50 ns hold together. The testbench's
sensor model raises ``done`` 201 ns after a start (integration notes,
section 2.3), which gives a least period of 35 ``clk_sns`` cycles
(254.5 ns). Shorter periods are not supported, because a start can then
reach a sensor that is still converting or holding its code, and that
measurement gets no reading, which sets ``over`` and ``throttle``.

At the end of each measurement (all four read, or the timeout) the readout
first updates a held bit ``hot`` for each slice: a reading at or above the
trip level sets it, a reading below the release level clears it, and a
slice that gave no reading keeps it. Where a reading is both at or above
the trip level and below the release level, it sets the bit. The readout
then sets ``over`` for each slice that gave no reading or whose ``hot`` bit,
as just updated, is set, drives ``throttle`` to the OR of ``over`` until the
next measurement ends, and, with telemetry enabled, sends a telemetry
packet whose ``over`` field carries ``over``. The trip and release levels
used are those in the registers in the cycle in which the measurement
ends; a write of either in that cycle takes effect from the next
measurement. ``hot`` is 0 after reset, and ``hot``, ``over`` and ``throttle``
keep their values while the readout is disabled and while no measurement
ends.

A missed reading sets ``over`` for that measurement alone and neither sets
nor clears ``hot``, so a slice that was never read at or above the trip
level is not held over. With the release level at or above the trip level,
a reading clears ``hot`` exactly when it is below the trip level, so
``over`` is that of release 1.0 (a reading at or above the trip level, or no
reading); the reset levels (1023 and 1023) give release 1.0's behaviour. A
packet still waiting for the XC link when the next one is ready is replaced
by it, and the sequence number shows the gap. A measurement that ends with
its last reading puts its telemetry packet on the XC request pins 3 cycles
after the cycle in which that reading's ``sns_valid`` is high at the slice
pins, when nothing contends at the XC station and the XC request link holds
a credit. That is 6 cycles after the cycle in which the sensor's ``done``
rises, counting the two-flop synchronizer and the code register.

8 Clocks, resets and modes
==========================

8.1 Clocks
----------

The following table gives the clocks.

===========  ==============================================  ========  ========
Clock        Source                                          func      shift
===========  ==============================================  ========  ========
``clk``      cluster input port, bottom edge centre          909 ps    5 ns
``clk_sns``  ``sad_clock_divider`` at the top, divide by 8   7.272 ns  5 ns
sensor osc   inside ``sad_thermal_sensor``                   async     unused
===========  ==============================================  ========  ========

``clk_sns`` rises with every eighth rising edge of ``clk``, and paths
between the two clocks are timed as synchronous. Counting the top's first
cycle out of reset as cycle 0 (section 8.2), ``clk_sns`` rises at the
``clk`` edge that ends cycle 3 and every 8 cycles after it, and is high for
4 cycles. In ``shift`` (``test_mode`` = 1) the divider's test mux selects
``clk``, so ``clk_sns`` has the period and phase of ``clk``. Each slice
receives ``clk`` and ``clk_sns`` as input ports on its inner edge. Its
sensor ports ``sns_start``, ``sns_trim``, ``sns_code`` and ``sns_valid`` are
in the ``clk`` domain, and only the flops next to the macro run on
``clk_sns``.

The sensor's ``code`` and ``done`` are asynchronous to both clocks. ``done``
enters ``clk`` through the first stage of ``sad_sync``. The paths from ``code``
to its capture flops are constrained by a maximum delay of one ``clk``
period instead of a clock relationship. ``code`` is valid when ``done`` rises,
is captured at least two cycles later and is held for 50 ns (section 7.2),
so one period leaves a cycle of margin.

8.2 Reset
---------

``rst_n`` is the reset of the core clock domain, which the cluster shares
with every link partner (mesh stops, MCs, XC and RS agents). It is
synchronized into ``clk`` at the top by ``sad_reset_sync`` and reaches each
slice as a synchronous reset. Flops have no asynchronous reset, because no
ASAP7 scan flop has one.

* Reset lasts at least 16 core cycles.
* Transfers in flight when reset is asserted are discarded on both sides.
  While the logic behind a port is in reset, no valid or credit output is
  asserted, and valid inputs are ignored.
* The cluster's logic enters reset within 4 cycles after ``rst_n`` falls
  and leaves it within 4 cycles after ``rst_n`` rises.
  Each link partner leaves reset within 8 cycles of the cluster's logic,
  earlier or later.
* Each sender restarts with no credits. Each receiver waits 16 cycles after
  its own logic leaves reset, then returns its full credit count, one
  credit per cycle.
* The clock divider is held clear while reset is asserted, so ``clk_sns``
  stops low during reset and starts in a known phase after it, from any
  power-on state. ``sad_clock_gate`` enables its clock while reset is
  asserted.
* The sensor's oscillator has no reset and keeps running through a core
  reset. A ``done`` that rises during reset gives no reading.

The top distributes the synchronized reset to its own logic and to the four
slices through registers of equal depth. Each slice registers it once more
at its pin, so the slices' logic enters and leaves reset one cycle after the
top's own. Counting each level's first cycle out of reset as its cycle 0, a
receiver with 8 entries asserts its credit output in cycles 17 to 24.
Counting the cycle in which ``rst_n`` rises at the cluster pin as cycle 0,
the top's ``spn_xc_rsp_crd`` and ``spn_rs_rsp_crd`` are asserted in cycles 20
to 27 and every slice's ``msh<k>_req_crd`` and ``mc<k>_rsp_crd`` in cycles 21
to 28.

The credit wait is longer than the skew so that no credit reaches a sender
that is still in reset. A sender's counter is held at zero during reset,
and a credit that arrives then is lost for good. In the worst case the
receiver leaves reset 8 cycles before the sender, and its first credit
arrives in the sender's cycle 17 - 8 = 9, after the sender has left reset.
A sender that leaves reset first holds no credits and sends nothing until
the receiver's credits arrive.

The ``clk_sns`` flops of each slice (the sensor's ``start`` and ``trim``) have
no reset and keep their values through reset, since ``clk_sns`` stops in
it. They load the readout's values at the first ``clk_sns`` edge after
reset, the ``clk`` edge that ends the top's cycle 3 (section 8.1), where
``sns_start`` is still 0 because the readout raises it only in the cycle
after a ``clk_sns`` edge. The sensor samples its ``start`` pin at that same
edge, so the start flop alone could give it a start left from before the
reset, or a random one after power-up. The pin is therefore the start flop
gated by ``start_armed``, a ``clk`` flop that reset clears and that is set at
the end of the first cycle in which the start flop reads 0, at the latest
the cycle after that first edge. It is set before any start of the readout
reaches the start flop. The sensor therefore sees no start before the
readout's first after reset, whatever those flops held at reset or
power-up, and no period or timeout written after reset lets a conversion
that the readout did not start be taken as a reading. The gate acts once
the synchronized reset has reached the slice. At power-up the divider,
these flops and ``start_armed`` are unknown until then, so the sensor can
begin a conversion, with an unknown trim, in the cycles before the reset
arrives. That conversion is one running when reset is asserted (below),
and its reading can be taken by the first measurement if the reset and a
period written right after it end before the conversion and its hold do. A divider cleared in
the first reset cycle only, with ``clk_sns`` running for the rest of reset,
cannot be built so that it leaves a power-on reset in a known phase,
because its first reset cycle cannot be told from an unknown state. The
four-state reset simulation showed it.

A conversion that was running when reset was asserted completes while the
sensor ignores the reset. Its ``done`` passes through the synchronizer,
which has no reset. The interface's edge detector holds ``done`` as already
seen during reset, so a ``done`` that rises during reset gives no
``sns_valid``, even if it is still high when reset ends. A ``done`` that rises
after reset gives a ``sns_valid``, which the readout takes only inside a
measurement window (section 7.3). ``throttle`` is 0 from reset until the
first measurement ends.

After reset every rule is invalid, so every request is a decode miss until
rules are written and committed.

8.3 Modes and test
------------------

The block has two modes, ``func`` and ``shift``, at the clocks of section 8.1.
Full scan uses SDFH flops, swapped in by the project's scan script, with
four chains per slice (``scan_in[3:0]``, ``scan_out[3:0]``) and two at the
top. The cluster's ``scan_in[17:0]`` and ``scan_out[17:0]`` carry chain 4k+i of
the cluster to chain i of slice k, and chains 16 and 17 through the top's
own flops. Clock gates are ICG cells behind ``sad_clock_gate``, with the
test enable on ``scan_en``.

``scan_en`` and ``test_mode`` reach their loads through a buffer tree of
their own, built before placement repair: one branch for every slice pin,
leaf buffers of up to 16 loads and branches of up to 6 buffers. In the
slice the tree has 795 buffers in 6 levels and in the cluster 687 (run
r17 and r18). Both modes give the test controls 3 ns after the mean clock
arrival, the ``shift`` period less the tester's 2 ns.

The tester holds ``rst_n`` deasserted through every shift and asserts it
only outside shift. The reset synchronizer's input is therefore constant
in ``shift``, and the ``shift`` SDC and the scan shift simulation hold
``rst_n`` at 1.

No chain ends on the first stage of a synchronizer. That flop samples an
asynchronous input in capture, and the last flop of a chain drives a scan
output without a further stage.

The clock divider's flop (``u_clock_divider.u_sns_div``) takes its scan
enable from ``test_mode`` instead of ``scan_en``. The flop is clocked from
the ``clk`` port ahead of the tree, so that ``clk_sns`` meets the slices'
sensor flops, and with its scan enable on ``scan_en`` it was a port
register in ``shift``, 352 ps from the registers' mean against 250 ps (run
r18). Both sign-off modes hold ``test_mode`` constant, so the flop is no
port register in either. It shifts in every test cycle, capture included,
so its own next-state logic is not tested by scan, while its state is
loaded from the chain like any other flop.

8.4 Timing constraints
----------------------

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF. Uncertainty is
27 ps for setup and 8 ps for hold on every clock. The sign-off and the flow
use the SDCs in the following table.

=====================  ==============  ================  ========================
SDC                    ``test_mode``   ``scan_en``       Clocks
=====================  ==============  ================  ========================
sign-off ``func``      0               0                 909 ps and 7.272 ns
sign-off ``shift``     1               free              5 ns, ``clk_sns`` = ``clk``
flow                   free            free              both modes
=====================  ==============  ================  ========================

The ``shift`` SDC leaves ``scan_en`` free because OpenSTA passes no clock edge
through an ICG whose test enable is held at 1. Flops behind a clock gate
would then be unclocked and their scan paths never timed. With ``scan_en``
free, clocks pass the ICGs and every shift path between gated flops is
timed.

The flow's SDC leaves both inputs free for the same reason, so that the
flow repairs shift hold into and out of gated flops, which sign-off then
times at FF.

The SDCs hold the following timing exceptions, each with its reason beside
it in the file.

==================================  ====================================================
Exception                           Reason
==================================  ====================================================
``set_max_delay`` 909 ps from the   ``done`` and ``code`` come from the sensor's own
sensor's ``done`` and ``code``,     oscillator. ``done`` passes the synchronizer and
no hold check                       ``code`` is held 50 ns after it, so one ``clk``
                                    period bounds both wires.
``set_max_delay`` 909 ps from the   asynchronous at the cluster, entering through the
cluster's ``rst_n``, no hold check  reset synchronizer
setup cut into the slices'          in ``func`` ``scan_en`` is held at 0, and an SDFH
``scan_in`` pins in ``func``        flop with SE at 0 takes D, so the value on SI is
(cluster only)                      never captured. The slice's timing model carries
                                    the SI arcs without that condition. ``shift``
                                    times these paths at 5 ns, and hold stays.
==================================  ====================================================

9 Latency
=========

A request that meets an empty ingress queue, room in every queue, credits on
every link and no commit takes the cycles in the following table. The mesh
and MC links pass between the cluster's side pins and the slice pins
through port buffers only, so a cycle at the slice pins is the same cycle
at the cluster pins.

=======================================  ===================  ==========
Route                                    From                 Cycles
=======================================  ===================  ==========
Mesh request to MC request               cluster pins         5
Mesh request to XC or RS request         cluster pins         6
Rule match to SRAM address               P1 entry             2
Mesh request to its error response       cluster pins         6
MC response to mesh response             cluster pins         2
XC or RS response to mesh response       cluster pins         4
=======================================  ===================  ==========

A request at the mesh request pins in cycle t is written into the ingress
queue at the edge ending t and passes P1 to P4 in cycles t + 1 to t + 4. The
egress register loads at the edge ending t + 4, so the request is at the MC
or spine request pins in cycle t + 5. A spine request crosses the spine to
its bottom station in that cycle and loads the station's output register
at the edge ending t + 5, so it is at the cluster's XC or RS request pins in
cycle t + 6. The rule match takes P1 and P2 and loads the SRAM read address
at the edge ending P2. Both routes meet the 6-cycle limit, the spine route
with no cycle to spare, which is why the spine has exactly one register on
the request route. Contention at a bottom station adds the cycles that a
flit waits in its queue for a grant.

10 Spine
========

10.1 Bottom stations
--------------------

Each of the XC and RS request links has one bottom station in the strip
below the lower row. It holds a 4-entry queue for each slice and, on the XC
station only, the telemetry source. A rotating priority serves slices 0, 1,
2 and 3 and then telemetry, in that order after reset, and a source served
in one cycle has the lowest priority in the next. The station grants one
flit per cycle, only while it holds a credit of its agent. The granted flit
gets the slice number in bits 81:80 (0 for telemetry, whose ``telem`` bit
marks it) and is registered at the cluster's pins.

A flit that arrives from a slice whose queue is empty competes in the cycle
it arrives. If it is granted, it goes straight to the output register and
never occupies the queue, but its credit is returned as if an entry had
freed. A flit that is not granted is written into the queue and competes
from its head. A slice's spine request goes to the RS station when its
``rs`` bit is 1 and to the XC station otherwise.

The slice requests arrive late in the cycle, after up to 270 um of spine,
so the grant is decoded in two parts. The priority order, the queue heads,
the agent credit and the telemetry request come from the station's
registers and are decoded first. The slice requests enter only the last
gates of the grant, in ``sad_station_grant``. The station holds nine copies
of it, one for the queues, the credit return and the priority, and one for
each 16-bit group of the output flit. Synthesis keeps each copy as a cell
group of its own, so no select net spans the 128-bit bus. The grant itself
is unchanged. This structure answers the setup miss of run r14 on the spine
route (DR-8), where one select net of 42 loads sat behind the requests.

10.2 Response routing
---------------------

The cluster's XC and RS response inputs each have an 8-entry queue at the
bottom edge. The head of each queue is addressed to the slice in its bits
17:16. For each slice, a round-robin arbiter chooses between the XC and
the RS head addressed to it, XC first after reset, and sends the chosen
response up the spine only while it holds that slice's spine response
credit. Heads addressed to different slices leave in the same cycle. The
queues are served in order, so a head that waits for its slice's credit
holds back the responses behind it.

A header flit with opc 2 at the head of the XC queue, and the data flit
after a write header, go to the configuration decoder instead of a slice.

10.3 Configuration decoder
--------------------------

``sad_cfg_decode`` takes one configuration flit per cycle. It drives the
broadcast bus of section 6.1 to all four slices through the response and
configuration stations, with the same number of registers to each slice, and
sends nothing in the cycle after a commit. In that cycle only a
configuration flit at the head of the XC response queue waits, and an XC
response there leaves as usual. Writes to the readout registers (0x300 to
0x305) are done at the top. The slices ignore the address 0x305 on the
broadcast bus, as they ignore every address that they do not decode.

11 Port budgets
===============

11.1 Cluster
------------

The port budgets of both levels are counted from the mean clock arrival at
the registers. The following table gives them for ``func``.

=====================================  =================  ==================
Ports                                  Input delay (ps)   Output delay (ps)
=====================================  =================  ==================
``msh*`` (mesh links)                  410                410
``mc*`` (MC links)                     365                365
``spn*`` (spine links), ``throttle``   500                500
=====================================  =================  ==================

Minimum (hold) delays are 0 on every port. In ``shift`` every port has 2.0 ns
input and output delay on the tester side. Every port is driven by a
``BUFx2_ASAP7_75t_L`` and loaded with 5 fF. These hold at both levels.

11.2 Slice
----------

The slice's budgets follow from the cluster's and from the delay that the
routed cluster adds on each interface at SS. They are counted from the
mean clock arrival at the slice's own registers, and each leaves the slice
882 ps (the period less setup uncertainty) less the budget for its own
part of the path. Figures below are from the flat timing runs on runs r25
(slice) and r27 (cluster), and on run r28 of both levels.

The mesh and MC links pass between the cluster's side pins and the slice
pins through a port buffer and a side band of about 10 um, for which
65 ps is allowed. The 65 ps covers the port buffer, the side-band wire and
the offset of a slice's mean clock arrival from the cluster's. The
cluster keeps these nets out of its hold repair, because the slice meets
hold on them for data at its own mean clock arrival. On placement
estimates the repair had put an ``HB4xp67`` cell (75 ps at SS) on 28 side
inputs and taken the cluster's part to 528.5 ps (run r27), while the side
inputs without one held 27 ps past hold at FF and took at most 447 ps.

The path from an upper slice's spine request pins to its bottom station
(150 to 270 um) is timed in one cycle. The valid and the route bit
(``spn_req_flit[78]``) drive the station's grant and the select of its
output register, and the top's part of them reached 737.7 ps and
742.2 ps (run r27). Each has a budget of its own. The valid's is 745 ps,
which leaves the slice 137 ps for the register and its pin. The route
bit's top part grew to 754.6 ps in run r28, 12.4 ps more than in run r27,
so its budget is 765 ps, which leaves about 10 ps for a build's change and
117 ps to the slice. The other
127 bits only pass the station's multiplexer, and the top's part of them
reached 512.9 ps. The top's station registers are clocked after the
slices' own, so the lower slices' shortest paths reach them early. Their
minimum delay therefore is -70 ps, which holds the top's earliest
requirement (-61.5 ps at SS and -31.3 ps at FF). Their budget of 550 ps
leaves the slice 332 ps, so that its delay cells for the minimum fit. The
valid and the route bit keep -25 ps, because the top's shortest paths of
those bits pass the grant logic and took at least 17.2 ps at FF.

These two budgets leave the top's part about 30 ps less than its own
cycle does, because each slice's part is shorter than the budget allows.
The cluster's flow therefore gives each slice's valid and route bit one
buffer per station for the station's own loads, apart from the loads of
the grant copies, and repairs the stations' queue clock gates, where the
paths end, to 30 ps more setup uncertainty than the clock's (run r38).

The slice's views change the spine data outputs 100 ps or more after
their minimum budget allows, so hold repair against the views adds no
delay on the lower slices' short paths into the stations. The cluster's
ECO stage therefore repairs hold on ``spn_req_flit`` with each slice arc
at the earliest change that the slice's own sign-off accepts, which is
338.2 ps after the slice's clock pin at SS and 235.2 ps at FF for a data
bit (run r43). Its delay cells can cost setup on paths that share them,
as on the XC credit input in run r43. A stage after the ECO therefore
swaps LVT cells to their SLVT twins in place on the routed database, on
paths under 10 ps of setup at SS, and keeps a swap only where hold
through the cell stays at 10 ps or more (run r44).

A chain's last flop reaches the cluster's ``scan_out`` pin through the
spine's buffers only, and that pin has 500 ps in ``func``. The top's part
reached 734.9 ps in run r27 and 748.8 ps in run r28, so the slice's scan
output budget is 755 ps. The
readout registers sample ``sns_code`` up to 5.0 ps before the slice's
mean at FF, so its minimum delay is -10 ps. The following table gives the
slice budgets for ``func``.

=======================================================  ==========  ===========  ===========  =================================================
Slice ports                                              Input (ps)  Output (ps)  Min (ps)     Basis
=======================================================  ==========  ===========  ===========  =================================================
``msh_req_vld``, ``msh_req_flit``, ``msh_rsp_crd``       475         none         0            cluster 410 + 65 side band
``msh_req_crd``, ``msh_rsp_vld``, ``msh_rsp_flit``       none        475          0            cluster 410 + 65 side band
``mc_req_crd``, ``mc_rsp_vld``, ``mc_rsp_flit``          430         none         0            cluster 365 + 65 side band
``mc_req_vld``, ``mc_req_flit``, ``mc_rsp_crd``          none        430          0            cluster 365 + 65 side band
``spn_req_vld``                                          none        745          -25          up to 270 um of spine, station grant and setup
``spn_req_flit[78]``                                     none        765          -25          as ``spn_req_vld``, through the station select
``spn_req_flit``, other bits                             none        550          -70          spine wire and station multiplexer
``spn_req_xc_crd``, ``spn_req_rs_crd``                   450         none         0            bottom station register and up to 270 um of spine
``spn_rsp_vld``, ``spn_rsp_flit``                        350         none         0            response station register beside the slice
``spn_rsp_crd``                                          none        450          -25          credit counter of the response station
``cfg_vld``, ``cfg_commit``, ``cfg_addr``, ``cfg_data``  350         none         0            configuration station beside the slice
``sns_start``, ``sns_trim``                              300         none         0            readout registers in the spine
``sns_code``, ``sns_valid``                              none        450          -10          readout registers in the spine
``rst_n``                                                400         none         0            reset distribution register in the spine
``scan_in``                                              400         none         0            setup cut at the cluster in ``func``
``scan_out``                                             none        755          0            cluster's 500 and the spine's buffers
=======================================================  ==========  ===========  ===========  =================================================

The minimum column gives the minimum input or output delay. A negative
minimum output delay asks the slice to hold its output that much longer,
so with the 8 ps hold uncertainty a spine data bit changes no earlier than
78 ps after the slice's mean clock arrival.

The sensor's ``start`` and ``trim`` inputs have a second minimum of 0 ps,
counted from the edge of ``clk_sns`` at the slice pin, since they are
sampled on that clock. The readout launches them from core clock registers
that the sensor clock reaches the slice pins within 15 ps of (func -4 ps,
shift +11 ps in run r28), and their clock-to-output exceeds 30 ps at FF.
The slice therefore holds them past its own ``clk_sns`` tree. Counted from
the core clock's mean alone, the slice's view asked 35.4 ps of hold after
its ``clk_sns`` pin at FF, and the cluster missed it by 2.6 ps in
``shift`` (run r28). The delay cells that this minimum takes (about
170 ps at SS) must fit in the slice's setup, where the slice's own
constraints put the ``clk_sns`` edge at its pin an insertion delay ahead
of the core clock's mean. The input budget of these pins is therefore
300 ps, which holds the top's part (236.9 ps in run r28) with 63 ps to
spare.

11.3 Check on the routed cluster
--------------------------------

The flat timing run holds every slice budget against the routed cluster
with extracted parasitics. For each slice port it takes the external delay
that the slice sees, counted from the mean clock arrival at that slice's
registers, at the first cells behind an input pin or the cell driving an
output pin. Setup is judged at SS against the budget, and hold at SS and
FF against the budget's minimum delay. A miss fails the run. The integration
notes give the figures.

12 Floorplan
============

12.1 Slice outline
------------------

The slice is a rectangle twice as tall as it is wide, at 53% utilization,
with cells and macros counted against the outline. The first estimate is
3,800 um2 of cells after scan and 463 um2 of macros (8.36 x 33.6 um for the
target-list SRAM, 6.08 x 16.8 um for the parking SRAM and 10 x 8 um for the
sensor). That is 4,263 / 0.53 = 8,043 um2, or 63.4 x 126.8 um at 2:1, which
is rounded up to about 65 x 130 um. The first synthesis fixes the outline,
which then joins the limits as a die-area goal.

12.2 Slice division
-------------------

The slice is divided by area, not by path. In the left-column orientation
its outer edge, with the mesh and MC links, is west and its inner edge,
towards the spine, is east.

* The rule bank (about 3,100 flops with the shadow copy) and its
  comparators take the middle of the slice.
* The request path takes about three quarters of the height (about 97 um).
  The ingress sits at the mesh request pins on the outer edge. The egress
  registers sit at the MC pins (outer edge) and the spine pins (inner
  edge).
* The target-list SRAM stands beside the rule bank with its pin edge
  towards the P2 logic. The sensor sits at the SRAM's end away from its
  pins, so that the keep-out and the M1 to M4 obstruction never cover the
  SRAM's pin edge.
* The response path takes the remaining quarter (about 33 um). The tracker
  and the parking SRAM lie between the MC response pins on the outer edge
  and the spine response pins on the inner edge.

The first synthesis fixes the split.

12.3 Cluster
------------

The cluster has two rows of two slices. The left column is R0 and the right
column is mirrored about the vertical axis. The spine channel runs between
the columns and holds the response and configuration stations, the
configuration decoder, the readout and the clock divider. A strip below the
lower row holds the bottom stations and spreads the bottom pins across the
cluster's width. A side band of rows between each slice's outer edge and
the cluster's side holds the port buffers. The channel between stacked
slices is at most 10 um.

The cluster's side pins of slice k lie on the side next to that slice. The
bottom edge carries the spine links, ``throttle``, ``clk``, ``rst_n`` and the
scan ports. The top's own logic (18,729 cells and 2,994 um2 at its
first synthesis) fills the spine channel, the strip and the side bands,
whose widths are set by that synthesis.

The strip is 46.08 um high, eight pitches of the die-mesh bands, so that
the upper row stays on the same band heights. About 1,200 nets of the four
slices' spine request buses and credits turn out of the spine into the
stations' queues, which fill the strip's left half (XC) and right half
(RS). The strip needs about 1,700 horizontal tracks for them, where 28.8 um
gave about 1,060 and the global route overflowed. The cluster is then
196.416 x 336.192 um.

The upper row lies between about 140 um (130 + 10) and 270 um above the
strip. The path from an upper slice's spine pins to its bottom station is
therefore about 150 to 270 um long, depending on where the pins sit on the
inner edge and where the station sits in the strip.

The clock enters at the bottom centre and its tree climbs the spine to each
slice's ``clk`` pin on its inner edge, balanced against the slices' own
insertion delay. The slices' pins have branches of their own from the port,
because the upper slices' registers, behind about 230 ps of spine and
280 ps inside the slice, are the latest sinks. The cluster's own tree is
delayed at its root until its registers meet the latest slice's, and each
other slice's branch until its registers meet the cluster registers' mean.
The clock stage judges this on placement estimates, which read the long
branches up the spine slow and the top's tree fast, so at global route the
slices' registers lay 15 to 44 ps before the top's mean. The global route
stage therefore delays each slice's ``clk`` pin again on global routes
until its registers meet the top's mean, and its ``clk_sns`` pin by as
much, within one buffer, so that the sensor clock keeps its lead at the
slice.

12.4 Sensor macro
-----------------

The sensor macro is drawn 10.080 x 8.064 um. Its 10 x 8 um is rounded up so
that the width is a multiple of the pitch of the vertical layers (M1 and M3
at 36 nm, M5 at 48 nm, together 144 nm) and the height a multiple of the
pitch of the horizontal layers (M2 at 36 nm, M4 at 48 nm, M6 at 64 nm,
together 576 nm). Every pin then stays on its track when the macro is
mirrored. The signal pins lie on M4 at one edge and the supply pins on M5.

The macro has a placement keep-out of 2 um on every side and an M1 to M4
routing obstruction over its body. It is placed so that at least one of
the slice's M6 straps outside the reserved bands crosses its supply pins.
The project writes its LEF, Liberty (SS, TT, FF) and Verilog model.

12.5 Routing layers
-------------------

Slices route on M1 to M6 and the cluster on M1 to M7. M8 and M9 carry power
only.

One third of the M6 tracks over every slice is reserved for the die mesh as
horizontal bands, in which neither level places metal. A 130 um slice has
2,031 M6 tracks, of which 677 are reserved. The bands run the full width of
the cluster at the same heights in both columns and at the same offsets
from the slice's lower edge in both rows, because the die mesh must cross
the side bands and the spine as well. The cluster blocks the bands on M6
and keeps its pins and its M6 via stacks out of them.

The 128-bit buses therefore stay short. The mesh request and MC request
buses both end at the outer edge, and only the spine request crosses the
slice, once, on M4 and the free M6 tracks.

13 Power
========

13.1 Grid
---------

The slice's grid has M1 and M2 rails under M5 and M6 straps. Its supply
pins are its M6 straps outside the reserved bands. The cluster's grid has
M7, M8 and M9 straps and joins the slices' M6 straps from M7. Power enters
at bumps on M9, which the IR analysis takes as its sources. A bump or an M8
and M9 crossing is placed over each sensor site.

M8 and M9 have 0.4 ohm a square in the analysis, so they carry 1.6 um
straps every 2.6 um, alternately VDD and VSS, which gives each net about
1.3 ohm a square per layer. Inside the slice, each SRAM has its own M5
straps (0.312 um every 0.96 um) over its M4 rails, joined to the M6 straps,
because the analysis feeds an SRAM's 3 mW at its pins.

The bumps stand on a checkerboard, alternately VDD and VSS, in columns
34.8 um apart about the cluster's vertical axis and rows 36 um apart (a
quarter of the slice pitch) through the sensor sites. One bump stands over
every sensor and the other net's bumps are one column or one row away.
Each bump is a 16 um pad on the M9 strap of its net, which the analysis
feeds at five points along the strap, fewer where the pad passes the
strap's end. The cluster has 22 VDD and 23 VSS
bumps.

13.2 Static IR drop
-------------------

The requirement of 3% static drop per rail is shared between the levels,
since their drops add. The following table gives each level's share.

=====================================  ========  ===============================================
Where                                  Limit     Level and reference
=====================================  ========  ===============================================
any cell, cluster share                2.0%      cluster, from the bumps to the slices' M6 straps
any cell, slice share                  1.0%      slice, from its M6 straps
sensor supply pins, cluster share      0.7%      cluster, at the slice's M6 straps over the sensor
sensor supply pins, slice share        0.3%      slice, from those straps to the sensor's pins
=====================================  ========  ===============================================

The sensor's limit is 1.0% in all. Two levels that each pass their general
share could still give a sensor up to 3.0%, so the sensor's limit is split
and checked at each level on its own. The analysis counts 3 mW for each
SRAM and 0.5 mW for each sensor, which is 6.5 mW of macros per slice. The
SRAM figure is an estimate.

14 Threshold-voltage mix
========================

SLVT cells are at most 35% of the cells at each level. LVT is unrestricted.

15 Verification
===============

15.1 Reference model
--------------------

A reference model, written as a SystemVerilog package that the testbench
imports, predicts every outbound request and response from this
specification: route and target fields (section 3), tags, the order of
responses per ID, error responses, configuration and commit (section 6),
and the telemetry packets. The testbench and the netlist simulations use
the project's own models of both SRAMs, because the kit's simulation models
do not match their Liberty and LEF ports.

15.2 Testbench runs
-------------------

One self-checking testbench, written from this specification independently
of the RTL, tests ``sad_cluster`` with the slices in place.
Its link models reset with ``rst_n`` and return credits within the
conditions of section 4.3. Each run is chosen with ``+test=NAME``. The
following table gives the runs.

==================  ===================================================================
Run                 What it shows
==================  ===================================================================
``workload``        sustained traffic on all four slices inside section 4.3, checked
                    against the model; prints both figures and gives the activity for
                    power
``ordering``        ordered responses returned out of order, a response arriving as its
                    predecessor leaves, an allocation as the same ID's last entry frees,
                    a slow ordered request followed by same-ID decode misses
``commit``          commits under full-rate traffic that change every field of the rule
                    being hit, writes to the shadow half beside lookups
``xc_saturate``     all four slices saturating XC, with telemetry, giving equal shares
                    and no starvation
``tracker_full``    32 ordered requests outstanding, more than 32 ordered misses in a
                    row, backpressure without loss
``sensor``          readout period, timeout of a silent sensor, trip level, ``throttle``
                    and telemetry packets
``release``         the release level and the held bits: rise, dwell and fall across the
                    levels, codes at and one below each level, release above, equal to
                    and below trip, time-outs while held and while not held, reset in
                    mid-measurement while held, writes of 0x305 and 0x302 as a
                    measurement ends, telemetry off, a period of 0, slices ignoring 0x305
``reset``           reset in mid-traffic with the partners, a ``done`` during and right
                    after reset, credits back to full, an access in the first cycle
                    after reset; with every flop at a random value at power-up, and
                    with reset asserted at 25 points around the sensors' sampling of a
                    start, the period and trim written right after reset and the first
                    packet and ``throttle`` checked for a stale code (``stale_start``,
                    which runs alone too)
``reset_skew``      partners leaving reset up to 8 cycles before and after the cluster,
                    with no credit lost
``backpressure``    credits withheld on every outbound link, with nothing lost,
                    duplicated or reordered
``config_framing``  write headers followed by data flits that look like headers,
                    commits followed at once by writes, ignored addresses
``error_flood``     decode misses at full rate while mesh response credits are withheld,
                    with no overflow of the error-response queue
==================  ===================================================================

15.3 Figures
------------

The ``workload`` run prints two figures. ``FIGURE slice_throughput_pct`` is
the lowest slice's accepted requests per cycle over the measured window, in
percent, and must be 100. ``FIGURE request_latency_cycles`` is the longest
uncontended latency of a request from the cluster's mesh request pins to
its MC, XC or RS request pins, and must be within the latency of section 9.

15.4 Protocol models
--------------------

Two Murphi models check the tracker before its RTL, at the smallest size at
which requests collide. The first models the ordering protocol as
messages: allocation, responses from the MC, the spine and the slice's own
decode misses, parking, release and freeing, with any message that a state
does not expect treated as an error. The second models the tracker pipeline
cycle by cycle with all its tables, including ``send_ok`` as state at the
start of the cycle, one park per cycle and one mesh flit per cycle. Both
check ownership of entries, data, order and deadlock. ``make model`` runs
them outside CI. The following table gives their size and result.

==================  ============================================  ===========  ========
Model               Size                                          States       Result
==================  ============================================  ===========  ========
messages            3 entries, 2 IDs, 4 requests, queues of 2,    71,893       no error
                    2 mesh credits
tracker pipeline    3 entries, 2 IDs, 3 requests                  410,244      no error
==================  ============================================  ===========  ========

At 4 requests the pipeline model passed every invariant and the deadlock
check over 2.18 million states, but its liveness proof had not ended after
five minutes, so the committed model stops at 3 requests. Neither model
holds the request path, the payload bits or the credit return after reset.

The models decided the following. A new entry links to the tail of its ID
found among the valid entries, and is the head when there is none or when
the tail frees in the same cycle, since a link to a freed tail deadlocks
the ID. ``send_ok`` is loaded from the next state after that cycle's
allocation, free and park. A release that waits at the arbiter must read the
SRAM again, or it leaves without its data. Each of these cases, met as a
counterexample on a broken copy, is a directed case of the ``ordering``
run.

15.5 Sign-off and project scripts
---------------------------------

The sign-off command runs for ``sad_slice`` and ``sad_cluster``. The
project's own scripts cover the following:

* a scan shift simulation through every chain
* a four-state reset simulation in Icarus, in which no control output is
  unknown after reset
* flat timing across both levels, the sensor's sampled interface included
* the floorplan and scan targets (utilization, keep-outs, pin sides, macro
  orientation, chains, routing layers)
* the Vt mix of section 14
* the M6 reservation of section 12.5
* each sensor's keep-out and supply drop (sections 12.4 and 13.2)
