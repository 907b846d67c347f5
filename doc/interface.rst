Wimereux-RXD interface
======================

The block takes validated RoCEv2 unreliable-datagram packets from the packet buffer, checks each one
against its QP context, writes the GRH and payload into a receive buffer taken from the QP's shared
receive queue (SRQ), and reports the result as a 32-byte completion. This note gives what is seen at
the ports and registers, fully enough to build a checking testbench from it. Sizes that depend on the
sizing parameter ``NUM_CQ`` are written with it. ``CQN_W`` is ``ceil(log2(NUM_CQ))``.

All multi-byte packet fields are big-endian on the wire. On every 512-bit bus, byte ``i`` of a beat is
``data[8*i+7:8*i]``, and byte 0 is the first on the wire or the lowest host address.

Clocks and resets
-----------------

============== ======================================================================================
Signal         Use
============== ======================================================================================
``clk``        Core clock, 943 ps. Every port except the register port is synchronous to it.
``rst_n``      Core reset, active low, asynchronous assertion.
``reg_clk``    Register port clock, 5 ns, asynchronous to ``clk``.
``reg_rst_n``  Register port reset, active low, asynchronous assertion.
============== ======================================================================================

``rst_n`` resets the whole core clock domain of the port. The packet buffer, the host write target,
the completion consumer and the descriptor fetch peer are reset with it, so a transfer that is open
when ``rst_n`` falls is abandoned on both sides. After ``rst_n`` rises the block clears all 1,024 QP
contexts in 256 cycles. ``rx_tready`` stays low until the clear is done and is first high after the
259th rising edge of ``clk`` that follows the rise of ``rst_n``. The P_Key table, the counters, the
CQ producer indices and all prefetched descriptors return to zero.

``reg_rst_n`` resets only the register port. The core keeps running and no datagram is lost. A
register access that was open is abandoned. A write that is open when ``reg_rst_n`` is asserted is
applied whole or not at all, and a read afterwards shows which.

While a domain is in reset, none of its ports accepts a transfer. Every valid and ready output of
the domain is low from the moment its reset is asserted, including at the first clock edge of the
reset, and stays low until the reset has been released.

Ingress stream (``rx_``)
------------------------

=============== ===== ========================================================================
Port            Dir   Description
=============== ===== ========================================================================
``rx_tvalid``   in    Beat valid
``rx_tready``   out   Beat accepted when both are high at a rising edge of ``clk``
``rx_tdata``    in    512 bits, one beat
``rx_tkeep``    in    64 bits, byte enables; all ones except on the last beat, where they are
                      contiguous from byte 0
``rx_tlast``    in    Last beat of a packet
=============== ===== ========================================================================

A packet starts with its IP header (there is no Ethernet header) and ends with the 4-byte ICRC. The
packet buffer delivers only validated packets: the IP length field agrees with the stream, the UDP
destination port is the RoCEv2 port and the ICRC is correct. Packets carry at most 4,096 payload
bytes, which is at most 66 beats. The block takes the message length from the IP header and never
from ``rx_tkeep``.

Header layout, byte offsets from the start of the packet:

================= ======== ======== =====================================================
Field             IPv4     IPv6     Use
================= ======== ======== =====================================================
IP header         0-19     0-39     copied into the GRH
IP length         2-3      4-5      IPv4 total length, IPv6 payload length
UDP header        20-27    40-47    not used
BTH opcode        28       48       0x64 SEND Only, 0x65 SEND Only with Immediate
BTH PadCnt        29[5:4]  49[5:4]  pad bytes at the end of the payload
BTH P_Key         30-31    50-51    P_Key check, completion
BTH DestQP        33-35    53-55    QP lookup, completion
BTH PSN           37-39    57-59    completion
DETH Q_Key        40-43    60-63    Q_Key check
DETH SrcQP        45-47    65-67    completion
ImmDt             48-51    68-71    opcode 0x65 only, completion
Payload           48/52    68/72    after DETH, or after ImmDt with opcode 0x65
================= ======== ======== =====================================================

The message length is the IP payload (IPv4 total length less 20, or the IPv6 payload length) less
the UDP, BTH and DETH headers (28 bytes), less 4 for ImmDt with opcode 0x65, less PadCnt, less the
4-byte ICRC. The version nibble of byte 0 selects IPv4 (4) or IPv6 (6).

Receive checks
--------------

Each packet gets exactly one outcome. The checks are applied in the order below, and the first that
fails decides the drop reason. A dropped datagram writes nothing and produces no completion, and it
increments its drop counter.

===== ================ ===================================================================
Order Drop reason      Condition
===== ================ ===================================================================
1     header           IP version other than 4 or 6, IPv4 header length (IHL) other than 5,
                       or BTH opcode other than 0x64 and 0x65
2     QPN              DestQP of 1,024 or more
3     state            context state other than ready (1), or context CQ number of
                       ``NUM_CQ`` or more
4     P_Key            the BTH P_Key does not match the P_Key table entry that the context
                       selects: a match needs low 15 bits that are equal and not 0, and
                       bit 15 set in at least one of the two
5     Q_Key            DETH Q_Key differs from the context's Q_Key
6     no buffer        the SRQ is empty after a fetch (see below)
===== ================ ===================================================================

A datagram that passes checks 1 to 5 takes the next receive descriptor of the context's SRQ. If its
buffer is too short for the GRH and the message (40 plus the message length, in bytes), nothing is
written, the descriptor is used up, and a completion with the length status is produced. A
descriptor is therefore never lost, and a remote sender can't drain an SRQ without software seeing a
completion for each buffer.

QP context word
~~~~~~~~~~~~~~~

====== ============ ========================================================================
Bits   Field        Description
====== ============ ========================================================================
31:0   qkey         Q_Key
34:32  reserved     write 0
38:35  pkey_index   entry of the P_Key table
44:39  srq          shared receive queue, 0 to 63
51:45  cqn          completion queue, below ``NUM_CQ``
53:52  state        0 reset, 1 ready, 2 and 3 treated as not ready
63:54  reserved     write 0
====== ============ ========================================================================

Receive descriptors and the fetch port (``df_``)
-------------------------------------------------

The block keeps up to eight prefetched receive descriptors for each of the 64 SRQs and uses them in
the order in which the fetch peer delivered them.

=================== ===== ===================================================================
Port                Dir   Description
=================== ===== ===================================================================
``df_req_valid``    out   Fetch request valid
``df_req_ready``    in    Request accepted when both are high
``df_req_srq``      out   SRQ number, 6 bits
``df_req_count``    out   descriptors wanted, 1 to 8
``df_rsp_valid``    in    Response transfer valid
``df_rsp_ready``    out   Transfer accepted when both are high
``df_rsp_srq``      in    SRQ that the transfer answers
``df_rsp_desc``     in    128-bit receive descriptor (ignored with ``df_rsp_empty``)
``df_rsp_empty``    in    the SRQ has no posted buffer: the transfer carries no descriptor
``df_rsp_last``     in    last transfer of the answer to one request
=================== ===== ===================================================================

The block has at most two requests outstanding for each SRQ, and the peer answers the requests of
one SRQ in the order it took them. The peer answers a request with 1 to ``df_req_count`` transfers
that each carry one descriptor, the last with ``df_rsp_last`` set, or with a single transfer that
has both ``df_rsp_empty`` and ``df_rsp_last`` set when the SRQ has no posted buffer. The peer never
sends more descriptors than requested. Answers to different SRQs may be interleaved, and the
transfers of one answer arrive in order.

A place of an SRQ is free when it neither holds a descriptor nor waits for one that was requested.
The block requests descriptors in these cases:

* for every SRQ, in order 0 to 63, once the context clear after reset is done, with a count of 8;
* whenever four or more places of an SRQ are free and fewer than two requests are outstanding for
  it, for all of its free places.

An answer that ends empty marks its SRQ dry. A dry SRQ is not requested again until a datagram for
it arrives, which removes the mark. A datagram arrives at its SRQ at the 6th rising edge of ``clk``
(IPv4) or the 7th (IPv6) after the edge that accepted its header at the ``rx_`` pins, when nothing
is ahead of it, and later while datagrams ahead of it wait. A datagram that finds its SRQ empty
waits, and the datagrams behind it wait with it, until an answer for that SRQ delivers a descriptor,
which it then takes, or until an answer ends empty while the SRQ still holds none, and then it is
dropped with the no-buffer reason. A single idle application can therefore hold the port for no
longer than one fetch round trip. Two requests in flight keep a single SRQ at full rate with fetch
answers as fast as Rate and latency requires, because eight descriptors last 16 cycles at one
datagram every two cycles.

Receive descriptor:

======== ========== ==========================================================
Bits     Field      Description
======== ========== ==========================================================
63:0     address    byte address of the receive buffer
95:64    length     buffer size in bytes
111:96   tag        returned in the completion
127:112  reserved   ignored
======== ========== ==========================================================

Host writes (``hw_``)
---------------------

The host write port is an AXI4 write channel with a single ID. Read channels and ``awid`` are not
present, and the host target returns B responses in burst order.

================ ===== =========================================================================
Port             Dir   Description
================ ===== =========================================================================
``hw_awvalid``   out   Address valid
``hw_awready``   in    Address accepted
``hw_awaddr``    out   64 bits, byte address of the first byte of the burst
``hw_awlen``     out   beats less one
``hw_awsize``    out   always 6 (64-byte beats)
``hw_awburst``   out   always INCR (1)
``hw_wvalid``    out   Data valid
``hw_wready``    in    Data accepted
``hw_wdata``     out   512 bits; byte ``j`` goes to line address plus ``j``
``hw_wstrb``     out   64 bits, set for every byte written
``hw_wlast``     out   last beat of a burst
``hw_bvalid``    in    Response valid
``hw_bready``    out   Response accepted
``hw_bresp``     in    OKAY (0), EXOKAY (1, treated as OKAY), SLVERR (2), DECERR (3)
================ ===== =========================================================================

The bytes written for one datagram are its 40-byte GRH followed by the message, starting at the
descriptor's address. For IPv4 the GRH is 20 zero bytes followed by the 20-byte IPv4 header as
received. For IPv6 it is the 40-byte IPv6 header as received. The message is the payload without
ImmDt, pad and ICRC. Exactly ``40 + message length`` bytes are written, each once, and no other byte
has its strobe set.

The bytes are written in bursts that never cross a 4 KB boundary. The first burst starts at the
buffer address, and each following burst starts at the next 4 KB boundary. A burst has as many
64-byte beats as the lines it touches. Bursts of one datagram, and the datagrams, are issued in
arrival order. An AW is presented no later than the first W beat of its burst, and the W beats of
each burst follow in order with ``hw_wlast`` on the last.

A datagram's completion waits for the B responses of all its bursts. Its status is DECERR if any
burst returned DECERR, else SLVERR if any returned SLVERR, else success. The block holds up to 20
datagrams between their completion entry and their completion. At one datagram every two cycles this covers
a B latency of up to 32 cycles from the burst's last W beat; a longer latency slows the block
through ``rx_tready`` and loses nothing.

Completions (``cq0_``, ``cq1_``)
--------------------------------

=============== ===== ==========================================================================
Port            Dir   Description
=============== ===== ==========================================================================
``cqN_valid``   out   Completion valid
``cqN_ready``   in    Completion accepted
``cqN_cqn``     out   ``CQN_W`` bits, completion queue number
``cqN_index``   out   16-bit producer index that this completion takes in its CQ
``cqN_data``    out   256-bit completion record
=============== ===== ==========================================================================

Each CQ has a 16-bit producer index that starts at 0 after reset and wraps at 65,536. The
completions of one CQ take consecutive indices in datagram arrival order. Completions leave the
block in datagram order, up to two in a cycle. A completion leaves when it is first presented on
``cqN_valid``. When two leave in one cycle, the older goes to port 0 and the younger to port 1. When
one leaves, it goes to port 0 if port 0 can take it and to port 1 otherwise. Port 0 can take one
when ``cq0_valid`` is low. At an edge at which port 0's completion is accepted, which port takes the
next one is free. The two ports are independent, so a completion with a higher index may be accepted on one
port before a lower index is accepted on the other. The consumer orders them by index.

Two completions for one CQ that leave in the same cycle take indices ``n`` on port 0 and ``n + 1``
on port 1, and the CQ's index moves by two in that cycle.

A completion is produced for every datagram that passed the checks and found a descriptor: after
the B responses of all its bursts for a write, or at once, in its turn, for a length error. It
never overtakes the data of its datagram.

Completion record (``cqN_data``):

======== =================== ===============================================================
Bits     Field               Description
======== =================== ===============================================================
63:0     address             buffer address from the descriptor
95:64    byte_count          40 plus the message length
111:96   tag                 descriptor tag
135:112  source_qp           DETH SrcQP
159:136  dest_qp             BTH DestQP
191:160  immediate           ImmDt, or 0 without it
207:192  pkey                BTH P_Key
215:208  status              0 success, 1 length error, 2 SLVERR, 3 DECERR
221:216  srq                 SRQ that gave the descriptor
222      immediate_valid     opcode was 0x65
223      ipv6                datagram was IPv6
247:224  psn                 BTH PSN
255:248  opcode              BTH opcode
======== =================== ===============================================================

CQ events (``ev_``)
-------------------

=============== ===== ==========================================================
Port            Dir   Description
=============== ===== ==========================================================
``ev_valid``    out   Event valid
``ev_ready``    in    Event accepted
``ev_cqn``      out   ``CQN_W`` bits, the CQ that the event is for, valid while ``ev_valid`` is high
=============== ===== ==========================================================

In the base revision the event port is tied off. ``ev_valid`` and ``ev_cqn`` are always low, and
``ev_ready`` is ignored. The rest of this section applies only to the revision with event
moderation, which drives the port.

An event tells the driver that a CQ holds completions that no earlier event has covered. Each CQ
has a count of those completions (8 bits), an overflow flag and a timer (8 bits). The thresholds in
EVENT_COUNT and EVENT_TIMER and the tick period in EVENT_TICK are shared by all CQs. The event port
does not hold back the completion ports, so rate and latency do not depend on ``ev_ready``.
``ev_cqn`` is 0 whenever ``ev_valid`` is low, so with both thresholds at 0 the port behaves as in
the base revision.

Counting
~~~~~~~~

* A completion is counted for its CQ at the edge after it is accepted on ``cq0_`` or ``cq1_``,
  whatever its status. A completion that has not been accepted is not counted.
* Two completions of one CQ that are accepted at the same edge are counted together, and the count
  moves by two.
* A count that passes 255 wraps and sets the overflow flag of its CQ.
* While EVENT_COUNT and EVENT_TIMER are both 0, no completion is counted.

Visits
~~~~~~

The block visits the CQs in turn, one per cycle, from CQ 0 to CQ ``NUM_CQ - 1``, and then starts
again. CQ ``c`` is visited at the edges ``e + c + n * NUM_CQ`` for n = 0, 1, 2 and so on, where
``e`` is the fourth rising edge of ``clk`` at which ``rst_n`` is high. A round is the ``NUM_CQ``
visits that begin with CQ 0, and some rounds are tick rounds (see Tick rounds).

At a visit of CQ ``c`` at edge ``V`` the block takes the count, flag and timer as they stand with
the completions accepted up to edge ``V - 3``, and then:

1. In a tick round, the timer advances by one if the count or the overflow flag is non-zero. The
   timer stops at 255. The timer is therefore 0 whenever the count and the flag are both 0, and it
   counts the tick rounds since the oldest completion that no event covers was first seen at a
   visit.
2. The event is due if EVENT_COUNT or EVENT_TIMER is non-zero and one of these holds: the overflow
   flag is set, EVENT_COUNT is non-zero and the count is at least EVENT_COUNT, or EVENT_TIMER is
   non-zero and the timer after step 1 is at least EVENT_TIMER. A CQ with neither a count nor the
   flag is never due.
3. A due event is posted at ``V`` unless the event port held two events after edge ``V - 1``, or
   another CQ was recorded after edge ``V - 1`` (see Back-pressure). Posting clears the count, the
   overflow flag and the timer.
4. A due event that is not posted is decided again at the next visit, and the CQ keeps counting
   meanwhile.

An event posted at ``V`` covers every completion of its CQ that was accepted up to edge ``V - 1``
and that no earlier event covers. A completion accepted at ``V`` or later counts toward the next
event. Because an event is decided only from completions that were counted, and the count is
cleared only when an event is posted, each event covers at least one completion and no completion
is covered twice.

This holds for each completion and not for each CQ. A completion that waits at one port is not
covered by an event posted meanwhile, even when a younger completion of the same CQ was accepted on
the other port and raised that event. It is covered by a later event, once it has been accepted.

Tick rounds
~~~~~~~~~~~

Whether a round is a tick round is decided at the edge before its first visit, with the value of
EVENT_TICK at that edge, and holds for the whole round. A round is a tick round when at least
EVENT_TICK rounds lie between it and the last tick round, or between it and the release of
``rst_n`` if there has been none. With EVENT_TICK unchanged, every (EVENT_TICK + 1)th round is a
tick round, and the first after a reset is round EVENT_TICK, counting the first round as 0.

A write to EVENT_TICK never restarts the count of rounds. A lowered value brings the next tick
round forward, to the next round that begins if enough rounds already lie behind it, and a raised
value moves it later. Writing the value that the register already holds changes nothing, so
rewriting EVENT_TICK can't hold tick rounds off.

Back-pressure
~~~~~~~~~~~~~

When a due event of CQ ``c`` is not posted at ``V`` because the event port held two events, and no
CQ is recorded, CQ ``c`` is recorded at ``V``. While a CQ is recorded, no other CQ posts. The record
is cleared at a later visit of the recorded CQ at which it posts or is not due. Places that free in
the port therefore go to the due CQs in visit order, starting with the first CQ that was passed
over. While the event of a CQ is due, at most ``NUM_CQ - 1`` events of other CQs are posted before
it is.

Event port
~~~~~~~~~~

A posted event is on ``ev_valid`` and ``ev_cqn`` from the cycle after ``V`` at the earliest, and
it stays there until ``ev_ready`` takes it. The port holds two events at most. They leave in the
order in which they were posted, each once. While ``ev_ready`` is low, every CQ whose event is due
but not posted keeps counting, and its completions merge into the single event that is posted for
it once the port has room. No completion is lost, because the completions whose count a posting
clears are the ones that its event covers. The port may hold two events for one CQ. The second
covers only completions counted after the first was posted, but the driver may already have found
them while serving the first, so the second can arrive with nothing new in its CQ.

These timing properties follow from the rules above and can be checked at the pins. "With
``ev_ready`` high" means high from ``NUM_CQ`` edges before the first completion concerned until the
event is accepted.

* An event is accepted no earlier than four edges after the first completion that it covers was
  accepted.
* Two events for one CQ are posted at least ``NUM_CQ`` cycles apart.
* With ``ev_ready`` high, an event that is due by its count is accepted 4 to ``NUM_CQ + 3`` edges
  after the completion that brings the count to EVENT_COUNT.
* With ``ev_ready`` high, an event that is due by its timer alone is accepted between
  ``(T - 1) * (P + 1) * NUM_CQ + 4`` and ``T * (P + 1) * NUM_CQ + 3`` edges after the first
  completion it covers was accepted, where ``T`` is EVENT_TIMER and ``P`` is EVENT_TICK, unless
  EVENT_TICK is written meanwhile. This holds however long the CQ was idle before.

With EVENT_TIMER at 0, completions that leave the count below EVENT_COUNT raise no event until
more completions arrive for that CQ.

Resets
~~~~~~

``rst_n`` clears the counts, the overflow flags, the timers, the record and the events held in the
port. The visits start again from CQ 0, and the count of rounds for the tick starts again with the
first round. EVENT_COUNT, EVENT_TIMER and EVENT_TICK return to their reset values, so no event is
raised until a threshold is written again. Completions accepted before the reset get no event. The
event consumer is reset with the core, like the other peers on ``clk``.

``reg_rst_n`` alone has no effect on event moderation. Counting, visits and events continue, and
the three registers keep their values.

Register port (``reg_``)
------------------------

=============== ===== ==========================================================
Port            Dir   Description
=============== ===== ==========================================================
``reg_req``     in    Access request, held until ``reg_ack`` rises
``reg_ack``     out   Access done, held until ``reg_req`` falls
``reg_write``   in    1 for a write
``reg_addr``    in    16-bit byte address; bits 1:0 are ignored
``reg_wdata``   in    32-bit write data
``reg_rdata``   out   32-bit read data, valid while ``reg_ack`` is high after a read
=============== ===== ==========================================================

The port uses a four-phase handshake on ``reg_clk``. The requester raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and keeps them stable until ``reg_ack`` rises.
The block raises ``reg_ack`` when the access is done, the requester lowers ``reg_req``, and the block
lowers ``reg_ack``. A new access starts only after ``reg_ack`` is low. Every access is carried out in
the core clock domain, so it waits while the core is in reset or clearing the contexts.

=========== ============== ==== ========== =============================================================
Address     Name           Type Reset      Description
=========== ============== ==== ========== =============================================================
0x000       ID             RO   0x52584401 block identifier, 0x52584402 in the revision with event moderation
0x004       CONFIG         RO   fixed      [7:0] ``NUM_CQ``, [15:8] SRQs (64), [31:16] QPs over 16 (64)
0x010       CONTEXT_LOW    RW   0          context word bits 31:0
0x014       CONTEXT_HIGH   RW   0          context word bits 63:32
0x018       CONTEXT_WRITE  WO   n/a        writing a QPN in [9:0] stores the two context registers there
0x040 + 4*i PKEY_i         RW   0          P_Key table entry i (0 to 15), bits 15:0
0x080       RX_DATAGRAMS   RO   0          packets whose first beat was accepted
0x084       DROP_HEADER    RO   0          drops for each reason
0x088       DROP_QPN       RO   0
0x08C       DROP_STATE     RO   0
0x090       DROP_PKEY      RO   0
0x094       DROP_QKEY      RO   0
0x098       DROP_NO_BUFFER RO   0
0x09C       LENGTH_ERRORS  RO   0          completions with the length status
0x0A0       WRITE_ERRORS   RO   0          completions with SLVERR or DECERR
0x0A4       COMPLETIONS    RO   0          completions accepted on both ports
0x0C0       EVENT_COUNT    RW   0          [7:0] completions that make an event due, 0 for none (event moderation only)
0x0C4       EVENT_TIMER    RW   0          [7:0] ticks that make an event due, 0 for none (event moderation only)
0x0C8       EVENT_TICK     RW   21         [9:0] rounds in a tick, less one (event moderation only)
=========== ============== ==== ========== =============================================================

Bits outside a register's fields read as 0 and ignore writes. CONTEXT_WRITE ignores bits 31:10 and
reads as 0. Counters are 32 bits wide, wrap, and are cleared only by ``rst_n``. Other addresses read
as 0 and ignore writes. CONTEXT_LOW, CONTEXT_HIGH and the P_Key table belong to the core clock
domain. ``rst_n`` resets them and ``reg_rst_n`` leaves them. ``reg_ack`` for a CONTEXT_WRITE rises
after the context has been written, so a datagram whose header arrives after that ack sees the new
context.

EVENT_COUNT, EVENT_TIMER and EVENT_TICK exist only in the revision with event moderation. In the
base revision they read as 0 and ignore writes like any other unused address, and ID tells the two
revisions apart. The three registers belong to the core clock domain and are reset by ``rst_n``
only. A write takes effect at a core clock edge after ``reg_req`` rises and before ``reg_ack``
rises, so a visit in that window may use the old or the new value, and every later visit uses the
new one. When a write to EVENT_COUNT or EVENT_TIMER leaves both at 0 or moves one from 0, whether a
completion accepted in that window is counted is free as well. A write to EVENT_TICK applies from
the first round that begins after it takes effect (see Tick rounds). The reset value of EVENT_TICK gives a tick of 22 rounds, which is 1,056 cycles or about 996 ns at
``NUM_CQ`` = 48.

Rate and latency
----------------

The block accepts one beat per cycle for datagrams of any length, and one single-beat datagram every
two cycles, under these conditions:

* the receive buffer starts at most 12 bytes into a 64-byte line;
* AW, W and both completion ports are always ready, and B responses return within 32 cycles;
* the first transfer of each fetch answer is accepted no later than the fourth rising edge of
  ``clk`` after the edge that accepted its request, and the answer delivers one descriptor per
  cycle.

The GRH is 12 bytes shorter than the IPv4 headers and ICRC together, and 32 bytes shorter than the
IPv6 ones, so below that offset a datagram never needs more W beats than it brought in. A buffer
further into its line can need one more W beat than input beats, and then ``rx_tready`` throttles the
input without loss.

Latency is counted from the rising edge that accepts a header beat at the ``rx_`` pins (cycle 0) to
the rising edge after which ``hw_wvalid`` is high with that datagram's first W beat. It is at most 16
cycles when the block is otherwise idle, the SRQ holds a descriptor and the host is ready.

Requests that meet
------------------

==================================================== ===============================================
Case                                                 Outcome
==================================================== ===============================================
Two completions to one CQ in one cycle               consecutive indices, port 0 first; the index
                                                     moves by two
Back-to-back datagrams to one SRQ                    consecutive descriptors in delivery order, at
                                                     full rate
Fetch answer and consume on one SRQ in one cycle     both take effect; descriptors are used in
                                                     delivery order, and a waiting datagram takes
                                                     the first one delivered
Context write and lookup of the same QP              the lookup sees the whole old or the whole new
                                                     context; which one is free unless the write
                                                     was acked before the header arrived
P_Key write and lookup                               as for a context write
Empty answer and a datagram for the same SRQ         a datagram that arrives at its SRQ within two
within two cycles                                    cycles after an empty answer was accepted may
                                                     be dropped by that answer or may wait for a
                                                     new request; either is correct
Staging read and write in one bank                   the read goes first and the write waits; no
                                                     beat is lost or reordered, and a beat is read
                                                     only after it has been written
B response slower than 32 cycles                     ``rx_tready`` throttles, nothing is lost
Buffer more than 12 bytes into its line              ``rx_tready`` throttles, nothing is lost
Core reset alone                                     all core state cleared, peers reset with the
                                                     core, register access waits
Register port reset alone                            open access abandoned, traffic continues
==================================================== ===============================================

The cases below apply only to the revision with event moderation. In the base revision none of
them arises, because the event port is tied off and the EVENT registers do not exist.

==================================================== ===============================================
Case                                                 Outcome
==================================================== ===============================================
Two completions to one CQ at one edge (both ports)   both are counted at the next edge and the
                                                     count moves by two; if that makes the event
                                                     due, one event covers both
Count and timer of one CQ due at the same visit      one event, and the count, flag and timer clear
                                                     together
Completion accepted at the edge of its CQ's event    counts toward the next event; those accepted
                                                     up to the edge before are covered by the
                                                     event being posted
Completion held at its port (``cqN_ready`` low)      not counted, and no event covers it, until it
                                                     is accepted. A younger completion of the same
                                                     CQ accepted on the other port meanwhile is
                                                     counted and may raise an event first; the held
                                                     one is covered by a later event
EVENT_COUNT or EVENT_TIMER written while counting    counts and timers keep their values. A visit
                                                     uses the old or the new value until
                                                     ``reg_ack`` rises, and the new one after. A
                                                     CQ that already meets a lowered threshold is
                                                     due at its next visit. A posted event stays.
EVENT_TICK written during a round                    timers keep their values and the round keeps
                                                     its tick decision. The count of rounds since
                                                     the last tick round goes on, and from the next
                                                     round on it is compared with the new value.
                                                     Rewriting the same value changes nothing
CQ idle for a long time, then one completion         the timer stays at 0 while the CQ is idle, so
                                                     the event by timer follows the completion
                                                     within the bounds given under Event port
Both thresholds written to 0 while counting          nothing more is counted and no event is due;
                                                     counts and flags keep their values, timers
                                                     keep advancing, and due events follow at the
                                                     visits once a threshold is non-zero again
``ev_ready`` held low                                two events are kept in the port in posting
                                                     order, possibly both for one CQ. The first due
                                                     CQ to find the port full is recorded and posts
                                                     first once there is room. Every other due CQ
                                                     stays due and keeps counting, so its
                                                     completions merge into one event. Nothing is
                                                     lost or repeated, and the completion ports
                                                     are not held back.
``ev_ready`` high once a round, many CQs due         freed places go to the due CQs in visit order,
                                                     from the first one passed over; no due CQ
                                                     waits for more than ``NUM_CQ - 1`` events of
                                                     other CQs
Core reset alone                                     counts, flags, timers, the record and held
                                                     events are cleared, the visits and the count
                                                     of rounds restart, and the EVENT registers
                                                     return to their reset values
Access in the first cycle after a core reset         waits while the contexts are cleared, then
                                                     reads the reset values or applies the write
Register port reset alone                            event moderation is unchanged and events
                                                     continue; an open write to an EVENT register
                                                     is applied whole or not at all
Access in the first cycle after a register reset     carried out once the port leaves reset, with
                                                     the values from before the reset
==================================================== ===============================================
