Wimereux-RXD plan
=================

Wimereux-RXD is the datagram receive demultiplexer of one port of a 400G RDMA NIC. It takes
validated RoCEv2 unreliable-datagram packets from a 512-bit AXI4-Stream, looks up the destination
QP, takes a receive descriptor from the QP's shared receive queue (SRQ), and writes a 40-byte GRH
followed by the message into the host buffer over a 512-bit AXI4 write channel. Each datagram that
is written, or that fails for a short buffer, ends with a 32-byte completion on one of two
completion ports. The block runs at 1.06 GHz (943 ps) in ASAP7 with about 90,000 synthesized cells
and 20 SRAM macros, and it sustains one beat per cycle and one datagram every two cycles. Ports,
registers and the outcome of every case are given in the interface specification. This note covers
how the block is built and why its sizes are what they are.

Each revision is implemented flat as one level. The base revision is ``rxd``. The revision with
CQ event moderation (``rxd_em``) has the same top module and pins and is described under
`Final RTL drop`_.

Units
-----

The RTL has one module per file. SRAMs, clock gates and synchronizers sit behind the wrappers
``rxd_sram_256x64``, ``rxd_sram_128x64``, ``rxd_sram_64x256``, ``rxd_clock_gate``, ``rxd_sync`` and
``rxd_reset_sync``. Shared sizes and records are in ``rxd_pkg``.

===================== ============================================================== ========== ==============
Unit                  Function                                                       Estimate   As synthesized
===================== ============================================================== ========== ==============
``rxd_ingress``       ingress register slice, header spacing                         2,500      4,600
``rxd_parser``        IP, UDP, BTH and DETH fields, message length, GRH placement    3,500      4,600
                      in beat 0, staging write register
``rxd_qp_lookup``     four context banks, P_Key table (16 x 16 flops), Q_Key, P_Key  3,000      2,700
                      and state checks, drop decision, context writes, clear after
                      reset
``rxd_srq_prefetch``  head, count and fetch state of each SRQ in flops, descriptor   5,000      about 12,000
                      banks, refill requests and responses, job entries
``rxd_steer``         staging banks with their write registers, read scheduler,      17,000     about 35,000
                      two-stage byte rotator, AXI4 AW and W
``rxd_cq_writer``     completion queue (20 datagrams held until B), B input, two     12,000     about 24,000
                      completion ports, ``NUM_CQ`` producer indices
``rxd_regs``          register port, clock-domain crossing, register file, counters  3,000      2,400
wrappers and glue                                                                    2,000
===================== ============================================================== ========== ==============

The estimate was about 48,000 cells with about 14,000 flops. The flat synthesis (``make synth`` at
``NUM_CQ`` = 48) gives 90,062 cells, of which 20,890 are flops, plus the 32 handshake flops with an
asynchronous reset. The unit figures come from separate Yosys runs of each unit, so they do not add
up exactly to the flat total, and the glue has no figure of its own. Most of the excess sits in the
steerer and the completion writer, for the reason given under `Sizing parameter`_. Hold buffers at
the SRAM inputs (about 2,000) and the clock tree are added in placement and are carried in the area
budget below.

Every data and valid input goes straight to a flop and every output comes straight from one. The
interfaces that bring data in (ingress, fetch response and B) have a full register slice, so their
ready outputs are registered. On the interfaces that the block drives (AW, W, the event port and
the fetch request) the ready input drives only the load enable of that interface's output
register, through one hold mux, and the handshake flops. The hold register of a
slice loads in every cycle in which ``in_ready`` is high, which is safe because ``in_ready`` is low
whenever it is full, so neither the ready input nor the input valid reaches its enables. A
clock-gated slice loads it only with an accepted transfer, to save clock power. The ingress slice
is not gated, because its gate enables would then carry ``rx_tvalid`` to the gate copies of its
1,154 data flops spread over the west band, which missed the 380 ps input budget by 47 ps after
the clock tree. Slices on these
interfaces are not clock-gated on ready, because a gated slice would hold a beat on the pins for a
second cycle.

The completion ports have no hold register. A port takes a completion only while its valid is low,
so a completion is presented at once and never waits unseen behind a stalled one, and the ready
input drives only the valid flop and its copy. Each port then carries a completion every two
cycles at most, and the two together one a cycle, twice the completion rate of single-beat
datagrams at one every two cycles.

Pipeline and latency
--------------------

The parse stage writes the IP header into staged beat 0 directly ahead of the payload, so the
staged copy is the GRH followed by the payload and one rotation places both. For IPv4 the header
goes to bytes 28 to 47 and bytes 8 to 27 are zeroed. For IPv6 it goes to bytes 28 to 67, the last
four in beat 1. With ImmDt the payload starts four bytes later, and the GRH moves with it. Because
the staged copy overwrites the UDP, BTH and DETH fields, the parser takes them from the ingress
register. The rotate amount is the GRH start (8 for IPv4 and 28 for IPv6, plus 4 with ImmDt) less
the buffer offset in its 64-byte line, modulo 64.

Latency is counted from the edge that accepts the header beat at the ``rx_`` pins (edge 0) to the
edge after which ``hw_wvalid`` is high with the first W beat. The table gives the edge at which each
stage is registered, as built. An IPv6 record waits for beat 1, which carries SrcQP and ImmDt, so
every stage from the record on is one edge later for IPv6.

==== ==== =============================================================================
IPv4 IPv6 Registered at the edge
==== ==== =============================================================================
0    0    header beat into the ingress slice
1    1    header fields in the parser, beat 0 with the GRH placed into the staging write
          register
2    3    datagram record, context bank address and enable (IPv6 takes beat 1 at edge 2)
3    4    record into the lookup, context bank read
4    5    context read data, P_Key compare against all 16 entries
5    6    Q_Key, P_Key and state checks, drop reason, descriptor bank address and enable
6    7    SRQ head read, incremented and written back, descriptor bank read
7    8    descriptor read data, ``job_valid``
8    9    job into the job slice of the steerer (edge J)
9    10   J+1: plan (length check, beats, rotate amount, 4 KB split, completion entry)
10   11   J+2: staging read enables and bank address for beats 0 and 1
11   12   J+3: staging banks read, AW at the pins
12   13   J+4: staging read data
13   14   J+5: bank select and rotation by amount[5:3]
14   15   J+6: rotation by amount[2:0] into the W slice, ``hw_wvalid`` at the pins
==== ==== =============================================================================

The job handshake costs one edge. ``job_valid`` comes from a flop of the prefetcher that rises at
the edge that registers the descriptor, and the job slice of the steerer takes the job at the next
edge. The plan is computed from the slice output, so J is 8 for IPv4 and 9 for IPv6. Beat 0 reaches
its bank write register at edge 2 and its macro at edge 3, well ahead of the read.

``test=latency`` measures 14 cycles for every IPv4 case and 15 for every IPv6 case, alone and with
eight short datagrams behind, and ``signoff run signoff/rxd.toml --only design,bench`` reports
``bench_header_to_write_cycles`` = 15. The limit is 16 cycles, so the margin is 1 cycle for IPv6
and 2 for IPv4. The first plan counted 11 cycles and kept 5 of margin. Up to the descriptor read the
pipeline is as planned. The job handshake adds one edge, the staging reads start after the plan
instead of beside the SRQ stage, which adds two, and the record of an IPv6 datagram waits one edge
for beat 1. Any stage added between the ingress pins and the W slice must therefore be taken out
somewhere else on this path.

When the GRH start is at or above the buffer offset, the first W beat takes bytes from staged beats
0 and 1, so the read enables of both are set together at J+2. They always sit in adjacent banks.
Reads have priority over writes in the staging banks, and the read command queue is bypassed when it
is empty, so on an otherwise idle block the first two reads of a datagram never wait. A datagram
that waits for a descriptor fetch is outside this count.

Two loops must close in one cycle:

* The SRQ head read, increment and write-back. The heads and counts live in flops, so back-to-back
  datagrams to one SRQ see the new head without a bypass.
* The producer index of a CQ that takes two completions in one cycle. Each CQ has one incrementer
  whose +1 and +2 share the upper carry chain, and the second index of a pair is taken from that
  incrementer, so neither the read mux nor an adder sits inside the loop.

A completion waits in the completion queue for the B responses of all bursts of its datagram and
carries the worst response in its status. A completion therefore never overtakes its data.

Memories
--------

=================== ================ ============ ===== ================================ ===============
Use                 Macro            Size (um)    Count Organisation                     Bank select
=================== ================ ============ ===== ================================ ===============
QP context          fakeram_256x64   16.72 x 42.0 4     1,024 x 64 in 4 banks            QPN[1:0]
SRQ descriptors     fakeram7_128x64  16.72 x 21.6 8     4 banks of 128 x 128, two macros slot[1:0]
                                                        side by side (64 SRQs x 8 slots)
Payload staging     fakeram7_64x256  33.25 x 46.8 8     4 banks of 64 x 512, two macros  beat address
                                                        side by side (16 KB)             [1:0]
=================== ================ ============ ===== ================================ ===============

All three are single-port, with a 218 ps read and 50 ps setup and hold. Every macro input comes
straight from a flop, and every read is registered straight after the macro. A bank's enable,
write enable and address are therefore set one cycle ahead from the next-state logic of the stage
that uses it, so no stage moves. The macros have a typical view only, which sign-off derates by 10%. Every
figure below that depends on macro timing (the SRAM clock offset, the hold buffer count and the
keep-out widths) is therefore an estimate.

The staging buffer takes one write and one read per cycle from single-port banks. Reads have
priority. Each bank has its own write register, and a bank is read at most every other cycle, so a
write that meets a read goes into the macro in the next cycle. A read of a beat is issued only once
the beat is in its bank write register, which puts the write ahead of the read at the macro, also
when the source pauses or the host stalls. The read side runs ahead into one read data register per
bank so that the W channel keeps up.

The context banks power up with random contents. After ``rst_n`` is released the lookup unit clears
all 1,024 entries in 256 cycles, and ``rx_tready`` stays low until it is done. A context write from
the register port is given a cycle in which its bank has no read, chosen together with the next
read.

Clocks, resets and scan
-----------------------

=============== ========= ================================================================
Clock           Period    Use
=============== ========= ================================================================
``clk``         943 ps    core, every port except the register port
``reg_clk``     5.0 ns    ``rxd_regs`` only, asynchronous to ``clk``
=============== ========= ================================================================

``clk`` enters at the middle of the south edge. The tree is built for the flops first. The 20 SRAM
clock pins then hang on one balanced branch of their own, at least 45 ps ahead of the flop mean at
the fast corner (about 80 ps at the slow one) and within 15 ps of each other. The reason is given in
`SRAM clock offset`_.

As built, one BUFx6f at the pin drives the whole tree, because the port's driver is a BUFx2. The
stock tree builder left gated branches up to 100 ps apart from ungated ones, because it sees a gate
as one sink and builds the gate's own subtree separately, so the flop tree is built by the flow
itself:

* Every register sits in a cluster of at most 16 flops within a box 30 um across (width plus
  height), cut from the registers of one clock gate or from the ungated ones by halving the longer
  side of their box. Each cluster has its own driver at its centre. A gated cluster gets a copy of
  its clock gate, with the same enable and test enable, and an ungated one gets a leaf buffer of
  the same threshold flavour as the gates. A box is not cut for its size alone where a part would
  keep fewer than 6 flops, since a copy on one or two flops comes out early and the gate has no
  weaker cell, but a box more than 60 um across is cut whatever its count: a gate copy cannot
  hold its clock pins to 60 ps at the typical corner over a longer box.
* The cluster drivers are halved the same way seven times into 128 groups. Each group has a tap
  buffer at its centre, and each halving has a buffer at a branch point placed so that the wire
  from it down to the taps is equally long through both halves. A branch point that would fall on
  a macro or its keep-out moves along the points of equal length to the nearest free one.
* A buffered trunk brings the clock from the pin to the top of the tree.

Every register is thus the same number of stages below the pin, with nearly the same length of
wire, so the balance does not depend on the corner. What is left comes from the loads. Children of
one buffer whose registers arrive late at both corners take the next larger cell of their kind,
and early ones the next smaller. The copies of a gate put its enable on more loads, and those nets
are buffered after the tree. The ready inputs of the completion and host write ports reach their
output registers' enables without any clock offset.

Each SRAM clock pin has a buffer of its own just outside its keep-out. The builder joins these
buffers into one branch, early ones are trimmed with a buffer each until the pins lie within 6 ps
at the fast corner. The branch root is then tapped from the latest trunk or tree net whose arrival
still gives a lead of 48 ps at the fast corner, and a chain of small buffers ahead of the root
takes up the rest, one buffer (about 10 ps at the fast corner) at a time, since the taps lie about
25 ps apart. The lead at the slow corner is about twice that at the fast one, and the macros'
typical-only view gives them the same read time at both corners, so a lead much above the 45 ps
needed at the fast corner puts hold buffers on the macros' read data at the slow corner (a 60 ps
target, 69 ps at the fast corner and 138 ps at the slow one, left 1,669 hold buffers on the
steerer's read data). The global-route stage trims the pins and sets the lead again on the guides,
taking buffers off the chain or adding them. ``reg_clk`` takes the same clusters (five drivers)
under the stock builder.

The aims for ``clk`` are 40 ps at the slow corner and 25 ps at the fast one between the 1st and
99th percentiles of the flop arrivals, and at most 3,000 hold buffers after routing. Hold repair
may use the kit's delay cells but may not break setup.

After the tree the core flops are put in the order in which the tree reaches them: the flops of a
cluster in a row, then the clusters of a tap, then the taps in tree order, the nearer child first
at each branch. The order is cut into the 15 core chains in runs of equal length, so each chain
covers one region and most scan hops share a cluster driver or a tap. A chain ends on the last flop
of its run whose data inputs start only at flops of its own domain, and its ``scan_out`` buffer
moves there. The ``reg_clk`` chain keeps its flops in columns of 10 um.

A register access crosses from ``reg_clk`` to ``clk`` by a four-phase handshake. Request and
acknowledge each pass through ``rxd_sync``, and address and data are held stable while the request
is up, so they need no synchronizer. A reset of either domain returns the handshake to idle on both
sides, and a context write is applied whole or not at all. While the core is in reset or clearing
the contexts, ``reg_ack`` stays low and the request waits.

Each reset is asserted asynchronously and released through its own ``rxd_reset_sync``. The flops
behind it use a synchronous reset, because the ASAP7 scan flops have no asynchronous reset. Apart
from the synchronizers, the only flops with an asynchronous reset are the valid and ready outputs
of the handshakes. They take it from the synchronizer, so that no port completes a handshake at the
first edge of a reset.
``rst_n`` resets the whole core clock domain, and the peers on the ``clk`` interfaces are reset with
it. ``reg_rst_n`` alone leaves the core running.

Wide registers with an enable (the staging write register, the rotator stages, the per-CQ state
and the completion queue) are gated through ``rxd_clock_gate``. The enable of every gate includes
the domain's synchronized reset, because a gate that stays closed through reset would leave its
flops unreset. ``scan_en`` is the test enable of every gate.

The ``shift`` mode runs both clocks at 10 ns with ``scan_en`` high. There are 16 chains. The
``reg_clk`` flops form one chain on their own and the core flops are spread over the other 15, so no
chain mixes clock domains. The reset synchronizer flops and the asynchronously reset handshake
flops stay out of the chains. The scan ports exist in the RTL from the start, with ``scan_out``
tied low until the chains are stitched, so the pin list never changes.

Floorplan
---------

The outline is a rectangle 1.6 tall to 1 wide. Utilization is the standard-cell area (clock tree,
buffers and taps included, fill and decap excluded) over the core area left free by the macros and
their keep-outs. The specification gives 52% for the base and 56% with the drop. The derivation is
under `Outline`_.

The macros form one field in the middle, about 126 um wide and 191 um tall with keep-outs. From
west to east:

* staging low column (bytes 0 to 31), 4 macros in R0 with pins west
* QP context column, 4 macros in MY with pins east, back to back with the staging low column
* a channel of about 15 um for the lookup, the SRQ head logic and repeaters on the buses that
  cross the field
* SRQ descriptor column, 8 macros in R0 with pins west, the two halves of each bank adjacent
* staging high column (bytes 32 to 63), 4 macros in MY with pins east, back to back with the SRQ
  column

The two halves of each staging bank sit in one row. Macros stay in R0 or MY so that their M4 pins
meet horizontal tracks.

The cells go around the field:

* The west band holds the ingress slice, the parser and the low half of the staging write and
  read.
* The east band holds the high half, the rotator and the AXI4 write registers.
* The north strip holds the SRQ refill logic beside the fetch pins and the per-CQ state of the
  completion writer at its east end.
* The south strip holds the register port, the crossing logic and the QP write path.

The write data of bytes 32 to 63 and the read data of bytes 0 to 31 cross the field on M5 to M7,
which the macros leave free. The vertical fanout of each data bit to the four banks of a column is
the densest routing in the block, so the bands are judged first in the congestion map.

===================================== ======= =======
Pins                                  Edge    Layer
===================================== ======= =======
``rx_``                               west    M4
``hw_``, ``cq0_``, ``cq1_``, ``ev_``  east    M4
``df_``                               north   M5
``reg_``, clocks, resets, ``scan_``   south   M5
===================================== ======= =======

Each macro has a keep-out on its pin edge (3 um on a staging macro, 2 um on the others) and 0.5 um
on the other edges. Signal routing uses M1 to M7.

Power
-----

The grid has M1 and M2 rails, M5 and M6 straps over the whole core with the macros included, and
M7 straps that carry the supply pins of the block. Sign-off feeds the grid only where the M8 straps
of the chip cross the M7 straps. Static IR drop must stay within 3% on each rail, with 3 mW for each
active SRAM. Threshold flavours are chosen by slack, and SLVT must stay at or below 35% of cells.

Sizes and margins
-----------------

Outline
~~~~~~~

The outline is sized from the cell area of the base at 52%.

============================================ =================
Item                                         Area (um²)
============================================ =================
cells, tree, hold buffers and taps (est.)    10,500
free core at 52% (10,500 / 0.52)             20,190
QP context macros, 4 x 16.72 x 42.0          2,809
SRQ descriptor macros, 8 x 16.72 x 21.6      2,889
staging macros, 8 x 33.25 x 46.8             12,449
keep-outs (see `Keep-outs`_)                 2,400
core                                         about 40,740
============================================ =================

At 1.6 to 1 a core of 40,740 um² is about 160 x 256 um. The die adds a core margin of 2.16 um on
each side (a multiple of both the row height and the M4 pitch), so the die that keeps 1.6 to 1 is
about 163 x 261 um. Note that the margin must not be taken out of a 160 x 256 um die. That would
leave a core of about 39,180 um² and put the base estimate at 56%, which is the figure reserved for
the drop.

The drop adds about 4,000 cells at 64 CQs, which is about 62.5 cells a CQ. At the mean cell area of
the base (10,500 um² over about 50,000 cells, or 0.21 um²) that is about 840 um², and the drop
lands at 11,340 / 20,190 = 56%. Because the drop scales with ``NUM_CQ``, the parameter is fixed
before the outline. At RTL freeze the free core is recomputed as the routed base cell area plus
``NUM_CQ`` x 62.5 x the mean cell area, divided by 0.56. The drop keeps that outline.

The core is about 159 um wide, so the two bands beside the 126 um field share about 33 um. About
12 um go to the west band and about 21 um to the east band, which holds the rotator. The core is
about 256 um tall, which leaves about 65 um above and below the 191 um field for the two strips. The bands are narrower than a first sketch of 15 and 28 um.
That sketch would need a die about 173 um wide and would bring the base near 41%.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The first pass did not get past global routing, so the outline is derived from the clock-tree
database of that pass (commit 7e9cb00, ``build/rxd/cts.odb``, trial die 180 x 288 um) with
``scripts/derive_outline.tcl``. That database holds the tree and about 15,000 hold buffers, which
is most of what routing adds. The derivation is repeated on the routed base before the drop.

============================================ =================
Item                                         Value
============================================ =================
base cells (tree, buffers, taps)             120,329
base cell area                               16,940 um²
mean cell area                               0.1408 um²
drop cells, 62.5 x ``NUM_CQ`` (48)           3,000
drop cell area                               422 um²
macros and keep-outs                         20,772 um²
free area for 56% with the drop              31,005 um²
core area needed                             51,777 um²
============================================ =================

A die W wide and 1.6 W tall with the 2.16 um margin all round has a core of
(W - 4.32)(1.6 W - 4.32). That is solved for the core area needed, and W is rounded up to 1.35 um (25
sites), so that the height is a whole number of 2.16 um steps (8 rows). The die is 183.60 x
293.76 um. On it the base sits at 54.4% and the drop at 55.8%. The base is above the 52% of the
specification because the drop adds only 1.4 points at the base's cell count, which is almost
twice the estimate. The west band grows from 10 to 15 um, because the first pass filled the
narrower band to 83% and its global route overflowed. The east band takes the rest of the width,
about 37 um, and the north strip takes the extra height.

Outline on the routed base
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first routed database of the base in the derived outline (``build/rxd/final.odb``, flow at
commit 86546fc, ``runs/first_pass.rst``) gives, by the same script:

============================================ =================
Item                                         Value
============================================ =================
base cells (tree, buffers, taps)             123,023
base cell area                               17,100 um²
mean cell area                               0.1390 um²
drop cells, 62.5 x ``NUM_CQ`` (48)           3,000
drop cell area                               417 um²
macros and keep-outs                         20,772 um²
free area for 56% with the drop              31,280 um²
core area needed                             52,052 um²
die                                          184.95 x 295.92 um
============================================ =================

The routed base needs one step more than the outline at RTL freeze: 1.35 um of width and 2.16 um
of height, where it would sit at 53.6% and the drop at 54.9%. Its cell area carries about 17,700
hold buffers and a setup repair that is still short of closure. The floorplan moved to this
outline after the first pass (``flow/settings.tcl``): the extra width goes to the east band and
the extra height to the north strip.

The routed base in this outline, from ``make signoff`` at commit be0a350
(``runs/make_signoff.rst``), has 17,261.0 um² of cells in 31,899.4 um² of free core, 54.1%. That
is over the base's window of 50 to 54% while setup, hold and slew are still open. The outline is
now fixed, because the specification limits the die area of both revisions to what it takes. The
drop as built needs more than the 417 um² assumed above, so the base must close inside its window
for the drop to fit (see `Utilization`_).

Keep-outs
~~~~~~~~~

The pin-edge keep-out reserves room for hold buffers at the macro inputs. It is sized for about five
buffers on every signal input. A ``BUFx2`` at the fast corner takes about 13 ps at light load, so
five cover about 65 ps. That is more than the largest miss expected (about 55 ps) if the SRAM
branch loses its offset, and it lets the repair succeed without moving a macro. The buffer is
0.27 x 0.27 um (0.073 um²), and 70% use of the rows in the keep-out is allowed.

================== ======== ======= ======== ========= ======== ========
Macro              Inputs   Buffers Area     Pin edge  Width    Keep-out
                   (signal)         (um²)    (um)      (um)     (um)
================== ======== ======= ======== ========= ======== ========
fakeram7_64x256    264      1,320   96       46.8      2.9      3
fakeram_256x64     74       370     27       42.0      0.9      2
fakeram7_128x64    73       365     27       21.6      1.8      2
================== ======== ======= ======== ========= ======== ========

The context macros are rounded up to 2 um to keep one value for both 64-bit macros. The pin-edge
keep-outs take 8 x 3 x 46.8 + 4 x 2 x 42.0 + 8 x 2 x 21.6 = 1,805 um². The 0.5 um on the other
edges, partly shared between neighbours, adds about 600 um², which gives the 2,400 um² above.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers, so the port registers must sit
close to the mean, which sign-off's clocks check holds them to. What a budget leaves inside the
block is the period less the 30 ps setup uncertainty and the budget, and a 5% late derate takes a
further share of the path.

===================================== ======== ======== ========== ================
Interface                             Budget   Period   Left (ps)  After 5% derate
===================================== ======== ======== ========== ================
``rx_``                               380 ps   943 ps   533        508
``df_``                               425 ps   943 ps   488        465
``hw_``, ``cq0_``, ``cq1_``, ``ev_``  470 ps   943 ps   443        422
``reg_``                              2.0 ns   5.0 ns   2,970      2,829
``scan_`` (``shift``)                 2.5 ns   10 ns    7,470      7,114
===================================== ======== ======== ========== ================

The figures below are for RVT cells at the slow corner.

* An input path is the port buffer (about 40 ps) and the setup of the first flop (about 25 ps). On
  ``rx_`` that leaves about 440 ps for wire from the west pins into the west band.
* An output path is the clock-to-output of the flop (about 110 ps) and the port buffer (about
  40 ps). On the east edge that leaves about 270 ps, so the output registers are placed in the east
  band next to their pins.
* The ready paths of the output slices are the tightest. ``hw_wready`` drives the hold mux of 578
  flops (``wdata``, ``wstrb``, ``wlast`` and ``wvalid``). The port buffer, three levels of
  ``BUFx4f`` at about 50 ps, the mux (about 40 ps) and setup (about 25 ps) use about 265 ps of the
  422 ps, which leaves about 155 ps for wire. ``cq0_ready`` and ``cq1_ready`` each drive two flops and the
  AW slice about 80, so they have more room.

These paths are timed against the budgets with no exception.

SRAM clock offset
~~~~~~~~~~~~~~~~~

A macro input must hold for 50 ps after the macro clock, 55 ps with the 10% derate, plus 8 ps of
hold uncertainty. A flop at the mean launches its data about 33 ps after its clock at the fast
corner (clock-to-output with the early derate). If the macro clock arrived with the flops, every
one of the 2,992 macro inputs (8 x 264 + 4 x 74 + 8 x 73) would miss hold by about 30 ps and need
two or three buffers, or about 7,500 in all.

With the macro pins at least 45 ps ahead of the flop mean, the data must arrive 63 - 45 = 18 ps
after the flop clock, and a flop at the mean meets that with about 15 ps to spare. Only flops whose
clock is early, or which sit right at a macro pin, still need buffers, and about 2,000 are budgeted for
them. The 15 ps spread between macro pins keeps every macro inside that window. The price is setup
on the write paths into the macros. At the slow corner the offset of about 80 ps and the derated
setup of 55 ps leave 943 - 30 - 80 - 55 = 778 ps, which is ample for paths one register deep. The
read side gains the same 80 ps.

Completion queue depth
~~~~~~~~~~~~~~~~~~~~~~

The completion entry is registered by the steerer at J+1 and enters the queue at J+2. The AW
sequencer holds the first AW of the newest datagram until its entry has left that register, so no B
can return for a datagram that is not yet in the queue. For a single-beat datagram the W beat is
accepted at J+7 and its B 32 edges later. The B input slice adds one edge, and the entry leaves at
J+40, in the cycle in which its last B is applied. The entry is therefore held for 38 cycles, which
is 19 datagrams at one every two cycles. The first plan sized the queue at 16 entries for the B
latency alone (32 / 2). As built it holds 20 (``CQ_DEPTH`` in ``rxd_pkg``). Longer datagrams arrive
less often and need fewer entries. A slower B fills the queue and throttles ``rx_tready`` without
loss.

The queue is a shift register of 20 positions in arrival order that holds the B responses still
due, the status and the CQ of each datagram. The 256-bit records sit in 20 slots written in turn, so
the two oldest are always in opposite halves of the slots and are read by two narrower muxes. The
selects of these muxes are registered in 16 copies, one for each 16 bits of the record, which
keeps every select flop under 100 loads. B responses return in burst order and are applied to the
oldest position that still waits for one. An entry leaves only to a port whose valid is low. When
both are low, the two oldest entries can leave in one cycle, the older on port 0, and a lone entry
goes to port 0 whenever port 0 is free. Copies of the two valid flops drive the queue, so the
ready pins never reach it.

Descriptor fetch
~~~~~~~~~~~~~~~~

Each SRQ has eight places in the descriptor banks. Its head and count, the descriptors still due from
its oldest request, the size of a younger request and a dry mark are kept in flops. An SRQ is
requested when four or more of its places are free, it is not dry and it has no younger request
outstanding, so at most two requests are in flight for it. A request asks for all free places, and
the SRQs take turns round robin. An answer that ends empty marks the SRQ dry, and the next datagram
for it clears the mark, so an idle application is not requested again and again. A descriptor whose
bank is read in the cycle it would be written waits in the response slice.

A datagram that finds its SRQ empty waits in the prefetcher with ``lookup_ready`` low. It takes the
first descriptor delivered for its SRQ, or it is dropped with the no-buffer reason when an answer
ends empty while the SRQ still holds none.

The descriptor bank pins are set a cycle ahead like those of the other banks. The read for the
next cycle is known from the lookup's next state, but not whether the datagram will pass its checks
or find a descriptor, so every datagram taken from the lookup reads its bank and the read data is
kept only for one that consumes. A descriptor is written one cycle after it leaves the response
slice, from a write register of its own, and the SRQ counts it as delivered one cycle later still,
once it is in its bank. This adds one cycle to a fetch answer as a waiting datagram sees it, and
none to the header-to-write latency.

The first prefetcher had one request in flight per SRQ. With it in place of the current one, the
single-SRQ windows of ``test=workload`` reach only 0.44 datagrams per cycle, because an SRQ with four
free places cannot ask again until the answer in flight has ended. At one datagram every two cycles
eight descriptors last 16 cycles, and with a second request in flight the next refill is asked for
while the previous answer is still arriving. With fetch answers starting within 4 cycles,
``test=workload`` now holds 0.5 datagrams per cycle to one SRQ.

Staging size
~~~~~~~~~~~~

The largest datagram is 4,096 payload bytes behind 72 bytes of IPv6 headers and ImmDt, plus the
4-byte ICRC, which is 4,172 bytes or 66 beats. The staging buffer holds 16 KB, which is 256 beats.
Three of the largest datagrams (198 beats) fit whole, so one can arrive while one is written out and
a third waits for its descriptor, and 58 beats are left over for the pipeline between header and
first W beat.

Buffer offset and rate
~~~~~~~~~~~~~~~~~~~~~~

A datagram with header bytes ``h`` (IP, UDP, BTH, DETH and ICRC) and message ``m`` arrives in
ceil((h + m) / 64) beats. Written at offset ``o`` into a line, its GRH and message take
ceil((o + 40 + m) / 64) beats. The output never needs more beats than the input, for every ``m``,
exactly when ``o + 40 <= h``.

====== ========= =========== ================
IP     Headers   ``h``       Largest ``o``
====== ========= =========== ================
IPv4   48 + 4    52 bytes    12 bytes
IPv6   68 + 4    72 bytes    32 bytes
====== ========= =========== ================

The rate therefore holds for buffers that start at most 12 bytes into a 64-byte line. ImmDt and pad
bytes only add to ``h``. A buffer further in can need one more W beat than input beats, and then
``rx_tready`` throttles the input without loss.

Sizing parameter
----------------

``NUM_CQ`` in ``rxd_pkg`` sets the number of CQs and scales the per-CQ state and incrementers. It
is calibrated at the first synthesis to the value that comes nearest to 48,000 synthesized cells,
within 48 to 96. The rate does not depend on it.

The first synthesis of the full RTL (``make synth``, ASAP7 at the slow corner, macros as black
boxes) gave far more cells than the plan's estimate, so the smallest allowed value is taken.

=========== ========== ================= ===================================
Value       ``NUM_CQ`` Synthesized cells Cells without buffers and ties
=========== ========== ================= ===================================
planned     64         about 48,000      estimate
measured    64         93,161            86,106
measured    48         90,062            83,106
chosen      48         90,062            83,106
=========== ========== ================= ===================================

Each CQ costs about 190 synthesized cells, against the 80 of the estimate. Most of the excess over
48,000 sits in the steerer (the 512-bit rotator and the W output slice) and the completion writer
(queue entries and two 278-bit output registers), as the Units table shows, because ASAP7 has no 2:1
multiplexer cell and every wide register with a hold path costs a gate a bit. The outline is
derived from the measured cell area, so the excess widens the die and not the utilization.

Final RTL drop
--------------

The final RTL drop (``rxd_em``) adds CQ event moderation. Instead of one event per completion, the
driver gets an event on the ``ev_`` port for a CQ once enough completions have gathered on it, or
once the oldest of them has waited long enough. The drop keeps the outline, the macro placement and
every pin of the base, and it is rebuilt and signed off at the same targets. Both revisions ship,
because the driver's moderation semantics still await approval. What is seen at the ports and
registers is given in the interface specification under CQ events, and this section covers how the
drop is built and what it costs.

Function
~~~~~~~~

Each CQ has an 8-bit count of the completions that no event covers yet, an overflow flag and an
8-bit timer. The two thresholds (EVENT_COUNT and EVENT_TIMER) and the tick period (EVENT_TICK) are
shared by all CQs.

* A completion is counted one edge after its completion port accepts it. The unit takes the
  handshake from the port's output register and the ready pin, so a completion that waits at a
  port is not counted.
* A visit pointer steps through the CQs, one per cycle, so that each CQ is visited once every
  ``NUM_CQ`` cycles (45.3 ns at 48). At a visit the unit reads the CQ's count, flag and timer,
  advances the timer if the round is a tick round and the CQ holds a count or its flag, and
  decides whether the event is due by count, by timer or by overflow. A timer therefore stays at 0
  while its CQ is idle, and it measures the wait of the oldest completion that no event covers
  (design review row E3).
* A due event enters the event port's output register at the next edge, and the CQ's count, flag
  and timer clear at that edge. The event covers every completion counted up to then.

We decide at the visit rather than in each CQ. The decision then needs one pair of comparators for
all CQs instead of one pair per CQ, the timer needs no incrementer in each CQ, and the visit order
serves as the round-robin arbiter among CQs (see `Arbitration and back-pressure`_). The price is
that a due event waits up to ``NUM_CQ`` cycles for its visit, which is small against ticks of about
a microsecond. Because a CQ is served
at most once a round, a steady stream of completions to one CQ merges into at most one event every
48 cycles.

A completion counts only after its port accepts it, so an event never reaches the driver ahead of a
completion that it covers (design review row S6). The guarantee holds for each completion. While
one port holds a completion, a younger completion of the same CQ can be accepted on the other port
and raise an event, and the held one is covered by a later event (row E4). The event port does not
hold back the completion ports. Rate and latency are therefore those of the base whatever
``ev_ready`` does.

Place in the completion path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rxd_cq_moderation`` is instantiated in ``rxd_cq_writer`` behind the two completion output registers,
in place of the event port's tie-off, so the event decision sits on the completion write path. The
queue, the producer indices and the completion ports are unchanged. The three registers live in
``rxd_regs`` on its core clock side, next to the context registers, and reach the writer through
``rxd`` as one record (``moderation_t`` in ``rxd_pkg``).

=============================== ===== ========================================================
Signal                          Dir   Connection
=============================== ===== ========================================================
``cq0_valid``, ``cq0_cqn``      in    output register of completion port 0
``cq0_ready``                   in    pin
``cq1_valid``, ``cq1_cqn``      in    output register of completion port 1
``cq1_ready``                   in    pin
``moderation``                  in    ``rxd_regs``: EVENT_COUNT, EVENT_TIMER and EVENT_TICK
``ev_valid``, ``ev_cqn``        out   pins, from the event output register
``ev_ready``                    in    pin
=============================== ===== ========================================================

The unit is built in five parts:

* The acceptance register takes ``cqN_valid & cqN_ready`` and ``cqN_cqn`` of both ports at every
  edge. It sits in the east band beside the completion output registers.
* The per-CQ counts hold the count and the overflow flag of each CQ behind one clock gate a CQ.
  The count has its own +1 or +2 step fed by both ports, like the producer index, so two
  completions to one CQ at one edge need no read in the loop. A posting clears the count through
  the same gate one edge later, from a register that holds the posting (see Timing). The count
  then restarts from the completions counted at that edge. The counts are placed beside the
  producer indices at the east end of the north strip.
* The timer ring holds the timers of the other ``NUM_CQ - 1`` CQs in registers that shift one
  place in every cycle, so that each timer reaches the station at the edge at which its CQ's count
  is read. The timers therefore need no clock gate, write select or read. The ring is placed with
  the counts.
* The visit station reads the visited CQ's count and flag through a 48-input AND-OR tree on
  one-hot visit lines, and takes its timer from the head of the ring, into a register. One edge
  later it steps the timer, compares with the thresholds, posts the event, registers the posting
  for the count's clear and writes the timer into the tail of the ring. It also holds the tick
  counter and the record of the first CQ passed over.
* The event output register is an ``rxd_slice`` of ``CQN_W`` bits with the block's usual handshake
  flops. It holds two events, the one on the pins and one behind it. It is placed in the east band
  by the ``ev_`` pins.

ASAP7 flops have only an inverted output, so synthesis puts an inverter behind every flop whose
true value is used. The counts and flags are held inverted, and every other place of the timer ring
holds its timer inverted, so that the logic behind them takes the inverted output directly. In
trial syntheses of the unit alone, the first structure with a timer register in each CQ came to
4,532 cells, the ring with the tick counter of row E5 to 3,678, and the inverted counts to 3,433.

State and cell estimate
~~~~~~~~~~~~~~~~~~~~~~~

The estimate counted ASAP7 cells as Yosys and ABC map them, at 64 cells a CQ and 284 shared, or
3,360 at ``NUM_CQ`` = 48. The flat synthesis of the patched RTL with ``flow/synth.tcl`` gives
93,765 cells against the base's 90,281 with the same flow, so the drop adds 3,484 cells, 73 a CQ
with the shared logic, and 523.3 um² of cell area (30,524.0 against 30,000.7 um², macros
included). It adds 910 flops, which join the core scan chains, 51 clock gates, and the event
register's three handshake flops with an asynchronous reset, which stay out of the chains. The
split below comes from a synthesis of the unit alone (3,534 cells), with each cell counted with
the registers that its output reaches.

========================================================== ======
Per CQ                                                     Cells
========================================================== ======
count (8) and overflow flag (1), flops                     9
timer, flops of the ring                                   8
clock gate of the count                                    1
hits, gate enable, clear, +1 or +2 step and overflow set   36
share of the visit read, 9 bits                            8
total                                                      62
========================================================== ======

========================================================== ==========
Shared                                                     Cells
========================================================== ==========
acceptance register, predecode, visit pointer, station,    547
tick counter, decision, record, posting register and
event register
three registers in ``rxd_regs`` with their read            about 140
total                                                      about 690
========================================================== ==========

The per-CQ part is close to the estimate. The shared part is about twice the estimate, because
each of its 79 flops costs an inverter as well, the unit's 96 buffers and ties fall in it, and the
decision is mapped for delay. At 64 CQs the unit comes to 4,366 cells, or about 4,510 with the
registers, 13% over the 4,000 of the specification.

Utilization
~~~~~~~~~~~

The outline can't grow for the drop. The specification now limits the die area of both revisions
to 54,731 um², which the outline of 184.95 x 295.92 um (54,730.4 um²) already takes. The drop's
room is therefore what 56% of the free core leaves beside the base.

========================================================== ============
Item                                                       Area (um²)
========================================================== ============
free core                                                  31,899.4
cells at 56%                                               17,863.7
base at the top of its window, 54.0%                       17,225.7
left for the drop                                          637.9
drop, synthesized                                          523.3
scan flops in place of its 910 flops (0.0729 um² each)     66.3
left for the drop's buffers and clock tree                 48.3
========================================================== ============

The routed base in the run record Base revision by make signoff in the derived outline has
17,261.0 um² of cells, 54.1%. Beside it the drop would have 602.7 um², which leaves about 13 um²
for buffers and the clock tree after its cells and scan flops. The base must therefore close inside
its own window of 50 to 54%, which ``signoff/pending`` already holds it to, and the drop then fits
with about 48 um², 8% of its area.
The base's growth from synthesis to routing (12,263 to 17,261.0 um²) is mostly hold buffers at the
SRAM inputs, which the drop does not have, so we don't apply that growth to it. The routed drop's
utilization is the deciding check.

Little is left to take out of the drop. Its 816 flops of per-CQ state take 297 um² as scan flops,
more than half of its area, and the trials of the unit show no other structure that saves more
than about 20 um² (counts in a second ring, 500.3 against 520.0 um²). A miss would have to be met
in the base's closure.

We keep the thresholds shared. Per-CQ thresholds would add 16 flops a CQ, 768 at 48 CQs, and as
scan flops alone these take 280 um², ten times what is left above. The price of sharing is one
moderation setting for all CQs of a port. If the approved driver semantics need a setting for each
CQ, they will not fit the outline at 56%.

Registers
~~~~~~~~~

EVENT_COUNT (8 bits), EVENT_TIMER (8 bits) and EVENT_TICK (10 bits) take the next free block of the
map at 0x0C0, and ID reads 0x52584402 so that the driver can tell the revisions apart. The fields,
reset values and the moment at which a write applies are given in the interface specification. A
tick is counted in rounds of ``NUM_CQ`` visits because the station steps a CQ's timer only at its
visit. The 10-bit field covers ticks from 45.3 ns to 46.3 us, and timers up to 255 ticks, or
11.8 ms. Its reset value of 21 gives about 1 us. Both thresholds reset to 0, so the drop raises no
event until the driver enables moderation, and until then its pins behave as the base's.

Arbitration and back-pressure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The visit order is the arbitration. While the event register has room, due CQs post in visit
order, one a cycle. Visit order alone is not fair under back-pressure, though. A place that frees
at the same point of every round goes to the CQ visited next at that point, so with ``ev_ready``
high one cycle in every 48 a single busy CQ can take every event (design review row E1).

The station therefore records the first due CQ that finds the register full, and while a CQ is
recorded no other CQ may post. The record clears at a visit of that CQ at which it posts or is no
longer due. A freed place then goes to the first CQ that was passed over, and the places after it
to the due CQs that follow it in visit order, so no due CQ waits for more than ``NUM_CQ - 1``
events of other CQs. The match of the record against the next CQ is registered a cycle ahead, so
the decision path keeps its length, and the record costs about 20 cells.

The station posts only when the event register's registered ``in_ready`` is high, so ``ev_ready``
reaches no per-CQ logic. While ``ev_ready`` is low, the register keeps two events and every other
due CQ stays due. Its count keeps running and its timer stops at 255, so the later completions
merge into the single event posted for it once there is room. The overflow flag keeps a count that passes 255 from being taken
for zero, which would leave completions with no event.

Cases where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~

The outcomes are stated in the interface specification under Requests that meet. They follow from
the structure as below.

* Two completions to one CQ at one edge reach the CQ's step as two hits, and the count moves by
  two at the next edge. A crossing of EVENT_COUNT by two gives one event.
* A count and a timer that reach their thresholds at one visit give one decision, so one event.
  The posting writes the timer back as 0 and clears the count at the next edge.
* A completion counted at the edge at which its CQ's event is posted is dropped from the count by
  the clear at the next edge. It was accepted before the event can reach the pins, so the event
  covers it. A completion counted at the clear's own edge stays in the count.
* A write to a threshold changes only the compare at later visits, and not a count or a timer.
  A lowered threshold makes a CQ due at its next visit, and a raised one leaves posted events
  alone.
* The tick counter counts the rounds since the last tick round and compares the count with
  EVENT_TICK at the start of each round. A write to EVENT_TICK reloads nothing, so rewriting it
  can't hold tick rounds off, and a lowered value takes effect at the next round (row E5).
* A completion held at one port is not in the acceptance register, so an event raised meanwhile
  by a younger completion of the same CQ on the other port does not cover it.
* While both thresholds are 0, the acceptance register's hits are held off, so an unused
  moderation neither counts nor overflows.

Resets
~~~~~~

All moderation state is in the core clock domain.

* ``rst_n`` resets the counts, the visit pointer, the tick counter, the record, the event register
  and the three registers. The count and flag are reset through the logic that clears them after
  a posting, with every visit select held high in reset. A completion accepted just before the
  reset may still step a count at its first edge, and the completion ports present nothing in
  reset, so the counts are clear after the second edge and the station after the third. The thresholds are 0 by then, so nothing is due meanwhile. The
  station, the timer ring and the posting register have no reset. A timer beside a zero count and
  flag is read as 0 and written back as 0, so the ring is clean within one round, long before the
  context clear ends and a completion can arrive. Every gate's enable includes the synchronized
  reset (design review row R4), and ``ev_valid`` comes from a flop with an asynchronous reset
  (row R6), so no event is presented at an edge in reset. An access to the registers waits for
  the reset and the context clear like any other, so one made in the first cycle after the reset
  sees the reset values.
* ``reg_rst_n`` reaches only the ``reg_clk`` side of ``rxd_regs``. Counting, visits and events go
  on, and the registers keep their values. A write to them that is open at that moment is applied
  whole or not at all, because each is loaded at one core clock edge. An access in the first cycle
  after the reset is carried out as usual.

Timing
~~~~~~

Every data and valid input of the unit goes to a flop, and every output comes from one, as in the
base. The ready inputs of the completion ports each gain one AND and one flop in the acceptance
register, beside the two valid flops that they already drive. ``ev_ready`` drives only the load
enable of the event register and its handshake flops, and ``ev_valid`` and ``ev_cqn`` come straight
from that register. The ``ev_`` paths have the 470 ps budget of the completion ports and much
smaller loads.

On the way in, the acceptance register and the count registers lie between the pins and the
decision. On the way out, the decision loads the event register, whose flops drive the pins. The
paths below are estimates at the slow corner against the 913 ps that the uncertainty leaves.

======================================================================= ===========
Path                                                                    Estimate
======================================================================= ===========
acceptance register, predecode, hit, +1 or +2 step, clear, count flop   about 350 ps
visit pointer, visit select, 48-input read of count and flag, station   about 350 ps
station register, timer step, compares, due, post, event register,      about 550 ps
ring tail, posting register and record
acceptance or posting register, select, enable of a count gate          about 250 ps
threshold register in the south strip to the compares                   about 200 ps of wire
======================================================================= ===========

A gate's enable has about 150 ps less than a flop's data input, because the tree gives each gate
copy its clock about 100 ps ahead of the flops it drives and the gate needs about 55 ps of setup.
We therefore keep the decision off the count gates. Their enables come from the acceptance
register's hits and from the posting register with the visit select of the CQ posted one edge
before, each a few gates from a flop. The decision itself reaches only data inputs. In the drop's
first layout the clear was taken from the decision, which put 48 gate enables at the end of the
longest path, and global route missed setup at those gates by 128.1 ps.

The threshold fields travel about 250 um from the south strip, so the decision's row and the last
row add to about 750 ps. They are timed as ordinary paths with no exception. If the routed drop
shows them short of slack, the unit registers a local copy of the 26 bits.

Patch and build
~~~~~~~~~~~~~~~

The drop comes as unified diffs taken from the repository root against the frozen base.
``eco/rxd_em_rtl.patch`` adds ``rtl/rxd_cq_moderation.sv``, changes ``rxd_pkg``, ``rxd``,
``rxd_cq_writer`` and ``rxd_regs``, and adds the new file to the list in ``design.json``.
``eco/rxd_em_bench.patch`` carries the model, the testbench and the runs in ``design.json``. The
base's RTL, testbench, constraints and flow scripts are not edited, so ``make`` rebuilds the base
database as before.

``make em-src`` copies ``rtl/``, ``tb/``, ``sim/``, ``model/`` and ``design.json`` into
``build/rxd_em/src`` and applies every ``eco/rxd_em_*.patch`` there in name order. A patch that
does not apply without fuzz stops the copy, and a patch that is not there yet is left out. The
copy's ``design.json`` names its files from the project root, as sign-off reads it. Like a stage,
the copy is made again only when the content of one of its inputs changes.
``signoff/rxd_em.toml`` includes the drop's limits, points at the copy's design file, holds the
ports, pins, pin order and die to the base's final database in a ``[frozen]`` table, and leaves
out the base's allowances for the tied-off event port. The layout stages are still to be pointed
at the copy (``make DESIGN=rxd_em``). They take the base's floorplan settings, pin file
(``flow/rxd.pins``, also for the views) and constraints, which already time the ``ev_`` pins, and
``make signoff`` then runs both revisions.

The measured results of the drop are equivalence of its netlist to the patched RTL and closure in
the unchanged outline, together with the utilization above.

Bench
~~~~~

The model gains the moderation as the interface specification states it, edge by edge, and the
bench compares ``ev_valid`` and ``ev_cqn`` with it in every cycle. A write to an EVENT register takes
effect at an edge that the pins do not show, so the model keeps one reading for each edge at which
the write may have applied and drops the readings that the event port or a later read contradicts.
Every completion that is counted must be covered by exactly one event, accepted at least four edges
after the completion. At the end of each run the timer threshold is set so that every CQ that still
counts gets its event.

Every base run also runs on the drop. The thresholds stay at their reset values in ``offsets``,
``drops``, ``queues``, ``core_reset`` and ``register_reset``, so these raise no event. The other base
runs have moderation on, and ``random`` changes the thresholds while datagrams are in flight. The
drop's bench adds the runs below.

========================== ==================================================================================
Run                        Covers
========================== ==================================================================================
``event_count``            EVENT_COUNT of 1, 2, 7 and 255 with the timer off, on one CQ and on all CQs, and
                           the overflow of every CQ with EVENT_COUNT at 0 and a long timer
``event_timer``            EVENT_TIMER of 1, 3 and 255 with EVENT_TICK at 0 and 21, single completions
                           that only the timer covers, a CQ idle for more than 255 ticks before a single
                           completion, and count and timer due at one visit
``event_stall``            EVENT_COUNT at 1 with ``ev_ready`` high, ``cq0_ready`` held low for 50 cycles
                           with a completion waiting while a younger completion to the same CQ is accepted
                           on port 1, then ``cq0_ready``; each completion is checked against the events
                           that follow its acceptance
``event_pair``             two completions to one CQ at one edge on both ports, with EVENT_COUNT at 1 and
                           2, and at the edges around the one at which that CQ's event is posted; one
                           completion on each port alone at posting edges of every CQ, which the
                           count's clear at the next edge must keep; two completions of every CQ leaving
                           the queue in one cycle
``event_backpressure``     ``ev_ready`` low for 2,000 cycles with traffic to every CQ, then released, then
                           random; two events kept, the rest merged, none lost or repeated. Then
                           ``ev_ready`` high one cycle in every 48 and one in every 2, with one busy CQ and
                           the others due, failing when a due CQ waits for more than 47 other events
``event_writes``           EVENT_COUNT and EVENT_TIMER lowered, raised and set to 0 while counts run,
                           EVENT_TIMER lowered while every CQ is idle (no event may follow), and EVENT_TICK
                           written during a tick round and rewritten faster than its period
``event_core_reset``       ``rst_n`` alone in mid-traffic with counts running and two events held, then a
                           read and a write of EVENT_COUNT in the first cycle after it ends, then traffic
``event_register_reset``   ``reg_rst_n`` alone in mid-traffic at eight points of a write to EVENT_TIMER,
                           from the request to the acknowledge, each followed by an access to EVENT_COUNT
                           in the first ``reg_clk`` cycle after it ends
``workload``, ``latency``  as in the base with EVENT_COUNT at 4, EVENT_TIMER at 2 and random ``ev_ready``,
                           and held to the same goals on the rate and latency figures
========================== ==================================================================================

Sign-off takes at most twelve runs, so the drop's design file joins runs with ``+``. A joined run
powers the block up once, and each part loads its own tables. The twelve runs are ``workload``,
``latency``, ``offsets+errors``, ``pkey_invalid+drops+srq``,
``completions+event_pair+event_stall+order_held+order_port1``,
``queues+event_count``, ``random`` with seeds 1 and 2, ``event_timer+event_writes``,
``event_backpressure``, ``core_reset+event_core_reset`` and ``register_reset+event_register_reset``.

``signoff run signoff/rxd_em.toml --only design,bench,coverage`` reports the base's figures
(``bench_rx_beats_per_cycle`` = 1.0, ``bench_datagrams_per_cycle`` = 0.5 and
``bench_header_to_write_cycles`` = 15) after 12.4 s of simulation over the twelve runs. Coverage gives
100% of lines and 99.48% of branches. The mutant check catches 27 of 30 mutants in the draw over all
modules and 18 of 20 in the control logic. The five survivors are the base's, and every mutant drawn
in ``rxd_cq_moderation`` and the EVENT registers is caught, also in the draws with ``--seed`` 1, 2
and 3.

The four-state reset simulation includes ``ev_valid`` among the control outputs. The chain trace of
the scan shift simulation finds the event register's three handshake flops outside the chains
together with the base's.

Verification plan
-----------------

The self-checking top-level testbench ``rxd_tb`` drives every port from models of the peers and
checks the block against the reference model ``rxd_model``. Every AW is compared with the expected
burst, and every W byte is compared with the expected buffer contents, with each strobed byte
written exactly once and ``hw_wlast`` on the last beat. Every completion is checked field by field,
in order on each port, and never before all B responses of its datagram. The order in which
completions are first presented is checked over both ports together. A completion must not wait
unseen while a younger one is presented, the older of two that appear at one edge must be on port 0,
and one that appears alone on port 1 needs ``cq0_valid`` high before that edge. The bench also holds the
fetch requests to the fetch protocol, checks that every handshake stays stable until it is
taken and that the event port stays tied off, reads the counters back against the model and ends
each run only when nothing is left outstanding. After the first reset no handshake output may be
high at an edge in reset, and no control output may be unknown. The runs are selected with
``+test=`` and are listed in ``design.json``. Sign-off takes at most twelve runs, so names joined
with ``+`` run one after the other in one simulation (``pkey_invalid+drops`` and
``completions+order_held+order_port1``).

===================== ================================================================================
Run                   Covers
===================== ================================================================================
``workload``          rate windows for long datagrams at offsets 0 and 12 and for single-beat
                      datagrams to one SRQ, with B latency of 12 and 32 cycles, and long datagrams
                      with source gaps that must never be throttled
``latency``           IPv4 and IPv6, with and without ImmDt, payloads of 0 to 4,096 bytes at four
                      offsets, alone and with eight short datagrams behind, failing above 16 cycles
``offsets``           IPv4 and IPv6 at every offset 0 to 63, 4 KB crossings with slow AW and W,
                      throttling without loss at offset 40, and ImmDt at spread offsets
``drops``             register map, every drop reason between good datagrams, unused QPNs, buffers
                      too short and an SRQ with no descriptors
``pkey_invalid``      table entries 0x0000 and 0x8000 with packet P_Keys 0x8000 and 0x0000, each
                      dropped for its P_Key with DROP_PKEY read back, no write and no completion
``srq``               partial, late and interleaved fetch answers, empty answers and the dry mark,
                      an empty answer meeting the handover of the datagram ahead, a descriptor for a
                      waiting datagram behind a held job, context writes while a lookup waits, the
                      64 requests after a core reset, and on every SRQ in turn an answer that ends
                      with the younger request outstanding and a pause in the responses after it
``errors``            SLVERR, DECERR and EXOKAY in either burst of a 4 KB split, failed writes held
                      in a full completion queue, and B latency of 32 and 64 cycles
``completions``       two completions to one CQ in one cycle, one port never ready, and one CQ under
                      random readies on both ports
``order_held``        four completions with both ports held from before the first header and
                      released at one edge, each checked for its port and the edge it appears at
``order_port1``       port 0 always ready and port 1 ready for one or two cycles in every 100 to 300,
                      with single-beat datagrams, a quarter of them into short buffers
``queues``            every SRQ and every CQ under random readies, then a core reset with every ready
                      low after which every producer index starts again at 0
``random`` (seed 1)   pauses after the header and around a host stall, then three phases of random
                      traffic, drops, errors and crossings with random readies and fetch behaviour
``random`` (seed 2)   as seed 1 with another draw
``core_reset``        ``rst_n`` mid-packet and mid-burst, and again with completions held and a fetch
                      open, each followed by traffic and a register read in the first cycle after it
``register_reset``    ``reg_rst_n`` during a P_Key write, during a context write and while idle,
                      with traffic running
===================== ================================================================================

``signoff run signoff/rxd.toml --only design,bench`` reports ``bench_rx_beats_per_cycle`` = 1.0,
``bench_datagrams_per_cycle`` = 0.5 and ``bench_header_to_write_cycles`` = 15. Its coverage check
gives 100% of lines and 99.43% of branches, and its mutant check finds 27 of 30 mutants caught in
the draw over all modules and 18 of 20 in the control logic.

Our own scripts cover what sign-off does not measure:

* scan shift simulation through every chain in ``shift`` mode (``make scan-sim``)
* four-state reset simulation in Icarus, in which no control output may be unknown after reset
  (``make reset-sim``)
* utilization and the outline's proportions (``make measure-utilization``)
* SLVT share of cells (``make measure-vt-share``)
* clock insertion delay and the SRAM branch's lead and spread at each corner
  (``make measure-clock``), which also lists the port registers' arrivals

The port-register skew and the header-to-write latency were planned as the project's own scripts, but
sign-off judges both (its clocks check holds the port registers to the mean, and its goal holds
the bench figure to 16 cycles), so no script repeats them. Everything else, from the bench on RTL and netlists to timing, power grid, DRC and LVS, is checked
by the sign-off tool ``signoff``, once for the base and once for the drop.
