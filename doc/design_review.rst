Wimereux-RXD design review
==========================

The plan was reviewed before design work started, against the block specification alone:
concrete cases were worked through it step by step and its budgets were recomputed. Each row below
is a fault that was shown with a failing case, together with its fix and the test or run that
covers it. Runs named ``test=...`` are runs of the
top-level testbench as built, listed in the plan under Verification plan.

Rows R1 to R11 come from the first review of the plan, rows S1 to S6 from a second review of it.
Every one of those cases held for the plan as written, and all are now settled in the interface
specification. Rows E1 to E5 come from a review of the plan's section Final RTL drop against the
specification. They are settled in the interface specification and the plan as each row says, and
the drop's RTL follows them. Rows C1 to C8 come from a review of the plan's clocking section, as
rebuilt around the flow's own flop tree, against the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - IPv4 with a 76-byte payload (two ingress beats) into a buffer 16 bytes into its line needs
       three W beats. The W channel would need 1.5 beats a cycle and staging would fill in about
       500 cycles.
     - high
     - The rate is stated for buffers at most 12 bytes into a line, because the GRH is 12 bytes
       shorter than the IPv4 headers and ICRC. Further in, ``rx_tready`` throttles without loss.
     - ``test=workload`` at offsets 0 and 12, ``test=offsets`` at offset 40
   * - R2
     - IPv4 with 64 bytes of payload at buffer offset 40 needs a rotation of +32 for the payload and
       +60 for the GRH. One rotator with the GRH merged after it from an unrotated header can't do
       both.
     - high
     - The parse stage writes the GRH into staged beat 0 directly ahead of the payload, so one
       rotation places both and the merge stage is gone.
     - ``test=offsets`` (IPv4 and IPv6 at every offset 0 to 63, byte for byte)
   * - R3
     - For IPv6 the first W beat needs staged beat 1, which the latency table never read. With
       writes given priority, later datagrams made both reads retry and the first W beat reached
       the pins in cycle 17.
     - high
     - Beats 0 and 1 are read together from adjacent banks, two edges after the steerer takes the
       job. Reads have priority, each bank has its own write register, and the read command queue is
       bypassed when empty. As built, ``hw_wvalid`` is high with the first W beat after edge 14 for
       IPv4 and edge 15 for IPv6.
     - ``test=latency`` (IPv4 and IPv6, alone and with eight datagrams behind), judged by
       sign-off's goal on ``bench_header_to_write_cycles`` (``runs/first_pass.rst``, and again in
       ``runs/make_signoff.rst``)
   * - R4
     - ``rst_n`` falls while ``cq0_ready`` is low. The producer indices and ``cq0_valid`` sit
       behind clock gates enabled by load conditions, so their synchronous reset never sees an
       edge and a false completion appears.
     - high
     - The enable of every clock gate includes the domain's synchronized reset.
     - ``test=core_reset`` and ``test=queues`` with every ready low through reset (indices
       start again at 0), four-state reset simulation of the placed netlist
       (``runs/netlist_simulation.rst``) and of the clock-tree and final netlists
       (``runs/first_pass.rst``, and the final netlist of ``runs/make_signoff.rst``)
   * - R5
     - A core reset in mid-traffic while the host and fetch peers keep running. A W burst is cut
       short and the next datagram's beats complete it, and a fetch response in flight fills
       slots that were just cleared.
     - high
     - ``rst_n`` resets the whole core clock domain, and the peers on the ``clk`` interfaces are
       reset with it. The bench resets its models with the block.
     - ``test=core_reset``
   * - R6
     - ``rx_tvalid`` and ``rx_tready`` are high when ``rst_n`` falls between two edges. A ready
       from a synchronously reset flop is still high at the next edge, so the peer counts a beat
       that the block loses. ``df_rsp_ready`` and ``hw_bready`` behave the same.
     - medium
     - Every valid and ready output comes from a flop with an asynchronous reset from the reset
       synchronizer, kept out of the scan chains.
     - ``test=core_reset`` and ``test=register_reset`` (the check that no handshake output is
       high at an edge in reset runs in every run), and the chain trace of the scan shift
       simulation, which finds the 28 asynchronously reset handshake flops and the 4 reset
       synchronizer flops outside the chains (``runs/netlist_simulation.rst``), as again in the
       final netlists (``runs/first_pass.rst``, ``runs/make_signoff.rst``)
   * - R7
     - ``hw_wready`` taken straight into a flop. Beat 0 stays on the pins for a second cycle and
       the host takes it twice.
     - medium
     - On the interfaces that the block drives, ready feeds only the load enable of the output
       slice through one hold mux, timed against the port budget. These slices are not
       clock-gated on ready. The completion ports have no hold register, and their ready feeds
       only the valid flops.
     - ``test=random`` and ``test=queues`` (random ready on every output interface)
   * - R8
     - A B response returns SLVERR after the completion has been presented, and software reads a
       stale buffer as data.
     - medium
     - A completion waits for the B of the last burst of its datagram and carries the response in
       its status. The queue holds 20 datagrams, which covers a B latency of 32 cycles at one
       datagram every two cycles.
     - ``test=errors`` (failed writes in a full queue, B latency of 32 and 64 cycles),
       ``test=workload`` with B latency of 32 cycles
   * - R9
     - With ``NUM_CQ`` at 96 the drop grows to about 6,000 cells, and an outline sized for the
       base at 52% puts the drop at 58%.
     - high
     - ``NUM_CQ`` is fixed before the outline, and the outline is sized so that the base plus the
       cells per CQ of the drop lands at 56%.
     - outline derivation in the plan (`Outline at RTL freeze`, then `Outline on the routed
       base`), from the first pass's clock-tree and routed databases, and the utilization script
       on both (``runs/first_pass.rst``) and on the routed base in the derived outline, where
       the base fills 54.1%, above the window of 50 to 54% (``runs/make_signoff.rst``)
   * - R10
     - SRAM clock pins 50 ps ahead at SS are only 28 ps ahead at FF, and pins spread over 150 um
       arrive up to 70 ps apart. Staging inputs miss hold by up to 55 ps and need 4,000 to 8,000
       buffers that no budget carried.
     - medium
     - The 20 SRAM clock pins hang on one balanced branch at least 45 ps ahead of the flop mean at
       FF and within 15 ps of each other. About 2,000 hold buffers are budgeted.
     - clock tree trials (``runs/clock_tree.rst``), the clock script's SRAM arrivals at each
       corner on the clock-tree and routed databases, and sign-off's hold at FF on the routed
       block (``runs/first_pass.rst``, ``runs/make_signoff.rst``). On the final databases of
       both revisions the pins lead by 54.6 ps (base) and 55.3 ps (drop) or more and spread over
       11.2 ps and 13.1 ps at FF (``make measure-clock``, ``runs/completion_ports.rst``)
   * - R11
     - A 158 x 253 um die left 1,635 um² for keep-outs that need about 2,400 um², so the base sat
       at 54% and the drop at 58.5%.
     - medium
     - Keep-outs are counted in the macro field (about 126 x 191 um) and in the outline
       derivation.
     - floorplan check in CI, outline derivation in the plan (`Outline on the routed base`),
       with the keep-outs taken from the routed database of the first pass, and the routed base in
       that outline (``runs/make_signoff.rst``)
   * - S1
     - After a source pause or a host stall, a staging read could overtake the write of the same
       beat and send stale data.
     - high
     - A beat is read only after it has been written.
     - ``test=random`` with source pauses, and a directed pause right after the header
   * - S2
     - A datagram whose SRQ had no prefetched descriptor had no defined outcome.
     - high
     - A fetch answer may be empty. The datagram waits while a fetch is outstanding, and it is
       dropped and counted when the answer is empty.
     - ``test=srq``, ``test=drops`` (an SRQ with no descriptors)
   * - S3
     - A datagram longer than its buffer either lost the descriptor or blocked the completion
       queue.
     - high
     - The datagram gets a length-error completion. Nothing is written and no B is awaited.
     - ``test=drops`` (buffers too short), ``test=errors``, ``test=completions``
   * - S4
     - An error in an earlier burst of a datagram was reported as success when the last burst
       returned OKAY.
     - medium
     - The status accumulates over all bursts of the datagram.
     - ``test=errors`` with a 4 KB split
   * - S5
     - SEND Only with Immediate shifted the payload by four bytes.
     - high
     - Opcode 0x65 is decoded, the GRH start moves by 4, and the immediate is returned in the
       completion with its valid flag.
     - ``test=offsets``, ``test=random``
   * - S6
     - In the event-moderation revision, an event could reach the driver before its completion.
     - medium
     - A completion counts toward an event only after its port has accepted it.
     - ``test=event_stall`` in the bench of the drop (``eco/rxd_em_bench.patch``)
   * - E1
     - EVENT_COUNT is 1, CQ 0 takes a completion at least every 48 cycles, CQs 1 to 47 take one
       completion each, and ``ev_ready`` is high for one cycle in every 48. Each place that frees in
       the event register goes to the CQ visited in the cycle after it frees, which is the same CQ
       in every round. CQ 0 takes every event and CQs 1 to 47 get none for as long as the pattern
       lasts. With every CQ due and ``ev_ready`` high every other cycle, only every other CQ is
       served. Under back-pressure the visit order is not the fair arbiter that the plan claims
       under Arbitration and back-pressure.
     - high
     - Settled in the interface specification (CQ events, Back-pressure). The first due CQ that
       finds the event port full is recorded, and no other CQ posts until it has posted or is no
       longer due. Freed places then go to the due CQs in visit order, and no due CQ waits for more
       than ``NUM_CQ - 1`` events of other CQs. The match of the record against the next CQ is
       registered a cycle ahead, so the decision path keeps its length, and the record costs about
       20 cells.
     - ``test=event_backpressure`` with ``ev_ready`` high one cycle in every 48 and one in every 2,
       one busy CQ and the others due, failing when a due CQ waits for more than 47 other events
   * - E2
     - The routed base at 54.1% leaves 602.7 um² for the drop up to 56%. At the base's layout
       growth of 0.1917 um² a synthesized cell the plan puts the drop at 56.1%, and its only
       fallback, the timer ring, brings it to about 2,970 cells, 569 um² and 55.9%. That leaves
       33 um², about 240 cells at the base's mean cell area. The base's setup and hold repair is
       still open and will add more than that, and the outline is frozen once the base signs off,
       so the drop misses 56% with no step left. Even at the mean cell area of 0.1390 um² the ring
       leaves only 190 um², about 1% of the base's cells.
     - high
     - Settled in the plan (Final RTL drop, Utilization). The outline can't be derived again,
       because the specification now limits the die area of both revisions to 54,731 um², which
       the outline takes. The timer ring is built from the start and the counts are held inverted,
       so the drop synthesizes to 3,484 cells and 523.3 um², about 590 um² with scan flops. The
       base must close inside its own window, at most 54.0%, which leaves 637.9 um² to 56% and
       about 48 um² for the drop's buffers and clock tree.
     - ``make measure-utilization`` on the closed base (``REVISION=base``) and on the routed drop
       (``REVISION=drop``); until the base closes, its utilization row in ``signoff/pending``
   * - E3
     - EVENT_COUNT is 8, EVENT_TIMER is 3 and EVENT_TICK is 21, and CQ 5 is idle for 300 us before
       one completion arrives. The plan steps a timer at every tick visit and clears it only at a
       posting, so CQ 5's timer stands at 255. If due by timer needs no count, every idle CQ posts
       an event with nothing to cover once every EVENT_TIMER ticks. If it needs
       one, the completion gets its event 3 to 50 cycles after it is accepted instead of after
       3 ticks. Both contradict the rule that the timer measures the wait of the oldest completion,
       and the plan states neither.
     - medium
     - Settled in the interface specification (CQ events, Visits) and in the plan's Function. A
       timer advances only in a tick round in which its CQ holds a count or the overflow flag, so
       it is 0 while the CQ is idle, and a CQ with neither is never due. An event due by timer
       alone then comes EVENT_TIMER - 1 to EVENT_TIMER ticks after the oldest completion, plus up
       to one round, within the bounds that the specification gives at the pins.
     - ``test=event_timer`` with a CQ idle for more than 255 ticks at EVENT_TICK 0 before a single
       completion, and ``test=event_writes`` with EVENT_TIMER lowered while every CQ is idle, where
       no event may appear
   * - E4
     - ``cq0_ready`` is held low for 50 cycles with completion A to CQ 3 waiting, and port 1
       accepts the younger completion B to CQ 3, with EVENT_COUNT at 1. B is counted, and CQ 3's
       event reaches the pins 3 to 50 cycles later while A still waits. A correct design then fails
       the ``event_stall`` check as written (no event for its CQ before the completion is
       accepted), and the driver can see the event while the oldest new entry of CQ 3 is not yet
       written.
     - low
     - Settled in the interface specification (CQ events, Visits, and Requests that meet). The
       guarantee is stated for each completion. An event covers the completions of its CQ accepted
       before it is posted, and a completion still held at the other port is covered by a later
       event. The plan's ``event_stall`` run checks each completion against the events that follow
       its acceptance.
     - ``test=event_stall`` with a younger completion to the same CQ accepted on the other port
       during the stall
   * - E5
     - EVENT_COUNT is 0, EVENT_TIMER is 2 and EVENT_TICK is 21 (about 1 us), CQ 5 holds one
       completion, and EVENT_TICK is written every 900 ns. Each write reloads the tick counter
       before it runs out, so no tick round comes and the completion gets no event until the
       writes stop or 255 more completions overflow the count. A write in a tick round with the
       pointer at CQ 20 also leaves unstated whether CQs 20 to 47 still step in that round, because
       ticks are whole rounds while the plan starts the new period at the write.
     - low
     - Settled in the interface specification (CQ events, Tick rounds), with a simpler rule than a
       conditional load. The block counts the rounds since the last tick round and compares the
       count with EVENT_TICK at the start of each round, and a write reloads nothing. A rewrite of
       the same value changes nothing, a lowered value brings the next tick round forward and a
       raised one moves it later. The tick decision is taken at the start of a round and kept for
       the whole round, so a write applies from the next round. The tick counter loses its reload
       path and the write strobe.
     - ``test=event_writes`` with EVENT_TICK rewritten faster than its period and written in the
       middle of a tick round
   * - C1
     - A gate with 512 registers spread evenly over 150 x 170 um is cut by the 30 um limit rather
       than the 16-flop one, into 128 boxes of about 19 x 11 um with 4 flops each, and a gate with
       3 registers keeps one copy for 3 flops. These copies share taps with copies and leaf buffers
       that drive 16. Groups are cut at the middle of their box, so a group that borders the macro
       field holds far fewer cluster drivers than one in the east band. Sizing moves a child by one
       cell towards no stated target, and an early copy that is already the smallest clock gate has
       no smaller cell. The skew left under a tap is unstated and no check fails on it.
     - medium
     - Groups are cut at their median, so that the parts of each halving hold equal numbers of
       cluster drivers (taps drive 15 or 16). The aims are 40 ps at SS and 25 ps at FF between the
       1st and 99th percentiles of the flop arrivals. Sizing passes repeat until no child changes.
       A copy already at the smallest gate stays early, and the tree report gives what is left.
     - the tree stage's report of flop and driver arrivals at SS and FF
       (``build/rxd/reports/tree_spread.txt``), ``make measure-clock``
   * - C2
     - A tap drives a gate copy and a leaf buffer, each with 16 flops, sized to match at SS. They
       are different cells, so their delays do not keep one ratio from SS to FF. The wire above the
       taps is equal in length, but it runs on M5 to M7 where it crosses the macro field and on
       lower layers in the bands, and wire delay changes far less between the corners than cell
       delay. A child that is late at SS and early at FF fits neither sizing rule. Its offset at FF
       goes into hold (for example from a gated rotator stage into the ungated W slice) and moves
       the ungated port registers of the east band off the flop mean by a different amount at each
       corner. The flavour of the gates is not fixed, while flavours elsewhere are chosen by slack.
     - medium
     - A gate with its enable tied high was not taken, because OpenSTA passes no rising edge through
       such a gate and the flow would leave those registers untimed. Leaf buffers are the gates'
       flavour and every tree buffer is LVT; the gates and leaves were RVT up to the run of
       ``runs/clock_gate_flavour.rst`` and are LVT since, with the tree buffers and the flops.
       Each branch point equalizes the wire down to the taps, and a child is resized only where
       it is late, or early, at both corners. On
       be0a350's placement that gave 42.9 ps at SS and 19.1 ps at FF.
     - the clock tree record (rebuilt tree), the tree and global-route stages' arrival reports,
       sign-off's clocks check on the port registers
   * - C3
     - Two neighbouring flops on either side of the tree's top cut share only the trunk. Below the
       top branch point each has eight stages (six branch buffers, a tap and a cluster driver),
       about 120 to 160 ps at FF, so the 5% derate costs about 14 ps of hold. With the 8 ps
       uncertainty, a direct path launched at 33 ps (a shift register or a scan hop) keeps about
       11 ps for the flop's hold time and all residual skew. A chain ordered up a 10 um column
       passes two or more clusters side by side, so a large share of the scan hops join different
       clusters. The section sets no insertion or skew limit at FF and budgets hold buffers only at
       the SRAM inputs (about 2,000), while the plan's outline derivations carry about 15,000 hold
       buffers at the tree stage and about 17,700 routed.
     - high
     - Chains follow the tree. The flops of a cluster follow each other, then the clusters of a
       tap and the taps in tree order, and the order is cut into the 15 core chains. On be0a350's
       placement the hold endpoints after the tree fell from 5,437 to 1,400 and the hold buffers to
       1,041. Hold repair may not break setup, and the delay cells are freed for it.
     - the clock tree record, the hold buffer count in the stage summaries, the scan shift
       simulation, sign-off hold at FF in both modes
   * - C4
     - Under SRAM clock offset the derate is applied to clock-to-output but not to the clock
       paths. The SRAM branch leaves the flop tree at the trunk or close to it, so at FF about
       60 ps of the branch and about 105 ps of the flop side are not common, and 5% on each costs
       about 8 ps. A flop at the mean then keeps about 7 ps, not 15. The tap target of 60 ps names
       no corner. Met at SS, the plan's ratio of about 80 ps at SS to 45 ps at FF gives about 34 ps
       at FF, and every macro input whose flop is at or ahead of the mean misses hold by about
       4 ps. That is half of the 2,992 inputs or more, against about 2,000 buffers budgeted for
       early flops alone.
     - medium
     - The lead target (60 ps) is set at FF on the latest SRAM pin, with the derates in the
       arrivals, and the floor of 45 ps is checked the same way.
     - ``build/rxd/reports/cts_clock.txt``, ``make measure-clock`` on the routed database
   * - C5
     - The SRAM branch root may be tapped from a tree net after the flop tree has been sized. The
       root sits in the macro field near the middle of the 20 pins, so the stub from a low tree net
       can be tens of microns long and about double that net's load. The flops below it then
       arrive later than their cousins at both corners, the flop mean moves, and no later step
       sizes the flop tree again.
     - low
     - The branch root is tapped from the trunk or the top of the tree, within 60 um of it, and
       the lead is measured again after the move.
     - ``build/rxd/reports/cts_clock.txt`` and ``cts_spread.txt``
   * - C6
     - A gate with 64 registers becomes four copies at the tree stage, each with its own latch,
       where the RTL and the synthesized netlist have one gate. The specification gives an
       equivalence failure after clock buffer removal as background, and the plan does not say how
       sign-off's equivalence check pairs the copies with the RTL gate. The outcome for the
       clock-tree and final netlists of both revisions is unstated.
     - medium
     - A copy keeps its gate's cell and instance name with the suffix ``_copy_N`` and the same
       enable and test enable nets. Sign-off's equivalence checks take clock gates as enables.
     - sign-off's ``equiv`` and ``rtl`` on the final netlist (open until the next full run)
   * - C7
     - The construction is given for ``clk`` only. The ``reg_clk`` domain is ``rxd_regs`` (about
       2,400 cells), which has far fewer than 128 cluster drivers and can't be halved seven times,
       and the plan names no builder, pin position or skew target for it. The ``reg_`` budget
       counts from the mean arrival at the port registers, which is then undefined for this clock.
     - low
     - ``reg_clk`` takes the same clusters (five drivers) under the stock builder, and its port
       budgets count from its own mean arrival.
     - sign-off's clocks check on the ``reg_`` port registers
   * - C8
     - The 15 core chains come from one column order, but the plan does not say how the order is
       split, how long a chain may be or where it starts. A chain that ends in the north strip
       needs about 290 um of wire back to its ``scan_out`` pin on the south edge. In each of about
       11 columns over macros the order crosses the field in one hop of about 190 um, with no place
       for a buffer over the macros. The end rule (the last flop that captures its own domain) has
       no defined meaning, so the CI script that holds the chains to the scan targets has nothing
       exact to check.
     - low
     - The tree order is cut into 15 runs of equal length. A chain ends on the last flop of its
       run whose data inputs start only at flops of its own domain, and the ``scan_out`` port's
       buffer moves to that flop. Long hops are buffered by design repair after the tree.
     - the scan shift simulation, sign-off's crossings check

Surviving mutants
-----------------

Five mutants of sign-off's draw survive the base testbench. None of them was killed by a better
test, because none changes a port under the inputs that the interface specification allows.
``make mutant-compare`` simulates each beside the unmutated design (Verilator, two-state) over the
twelve runs of the bench and six more seeds of the random test, and compares all 28 outputs at
both edges of both clocks. The mutants are RTL patches in ``tests/cases/mutants``, each matched
to sign-off's mutated cell with Yosys. On the current RTL no output differed, for the base's five
and the drop's five, and ``make mutant-compare-selftest`` shows the comparison failing on a changed
completion status. Mutant 18's stale entry never arose in those runs, because the queue never held
19 entries at a core reset and every flop starts at 0, so for 18 the comparison shows nothing.
The rows give the argument from the RTL for why this holds beyond those runs. It is an argument, not a formal proof. Mutants 5 and 104 change no
port for any input, and the other three show only under an input that the interface
specification excludes. The drop's bench on the patched RTL leaves the same five, numbered 6, 16,
19, 106 and 108 in its draw.

.. list-table::
   :header-rows: 1
   :widths: 8 30 46 16

   * - Mutant
     - Change
     - Why no port shows it
     - Input that would show it
   * - 5
     - ``rxd_parser``: ``beat_one_accept`` without ``beat_accept``, so the SrcQP and ImmDt
       registers also load while an IPv6 beat 1 waits unaccepted
     - The accepted beat 1 always loads them again with the right bytes. An IPv6 record can't be
       taken before that beat is accepted, and the previous record was taken no later than the
       next header's acceptance, so no record ever holds a value from the extra loads.
     - none
   * - 104
     - ``rxd_slice`` of the SRQ response: the output register's gate opens on every load
     - The register then also loads in cycles where ``out_valid`` falls or stays low. Every reader
       of the response fields (refill, ``response_ready``, the taken and event stages) is
       qualified by ``response_valid`` or its delayed copies.
     - none
   * - 15, 18
     - ``rxd_cq_writer``: after reset, position 11 keeps pending 1 (15), or position 18 keeps its
       pending count from before reset (18)
     - New entries fill the lowest free position, so the stale one sits above every valid entry
       until the queue fills up to it and overwrites it. A B response goes to the lowest waiting
       entry, and the AW of a datagram's first burst waits until its completion entry is queued, so
       every legal B finds a real entry below the stale one.
     - a B response with no burst outstanding, which AXI forbids
   * - 106
     - ``rxd_steer``: ``start_reached`` stuck at 1
     - It matters only when the active read job has nothing left to read (a drop, a length error, or
       a write whose pad and ICRC beats are not read). The job then ends early and the free pointer
       moves to the next datagram's first beat before this datagram's last beats arrive. The next
       job can't be queued in that window, because its header follows those beats and takes at
       least 7 cycles to reach dispatch, and the ring-full test is false in both designs there.
     - an IP length that disagrees with the stream, which the packet buffer never delivers
