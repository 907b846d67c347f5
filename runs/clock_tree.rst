Clock tree on the trial netlist
===============================

These runs built the clock tree on the detailed-placement checkpoint of the trial netlist
(commit d5becca, 98,747 instances, 180 x 288 um) while the flow's tree stages were written. All
arrivals are pin arrivals from the placement estimate with clock wires on M5 (19 ohm/um), the
late one at the slow corner and the early one at the fast corner, derates included.

First tree
----------

The stock call of ``clock_tree_synthesis`` on all sinks gave a flop mean of 574 ps at the slow
corner, with arrivals from 488 to 645 ps. The clock input alone took 100 ps with a 246 ps slew,
because the port's BUFx2 drove the tree's first buffers directly::

   3   30.3  246.6  100.0  100.0 ^ clk (in)
   1    6.4   26.6   61.4  161.4 ^ delaybuf_81_clk/Y (BUFx12_ASAP7_75t_L)

A BUFx6f now stands at the pin and carries the whole tree.

SRAM branch
-----------

The builder puts the 20 SRAM clock pins on a macro tree of their own. Built on its own net, that
tree had two buffers driving ten macros each, over wires of up to 150 um, and its pins spread
over 206 ps at the slow corner. The builder ignored every clustering option for macro sinks, and a
second call in the same session stopped with CTS-0065.

Two other ways were tried before the one in the flow:

* Tapping each macro from the nearest flop-tree net of the right arrival, through its own buffer,
  and correcting the choice by the arrival it gave. The long wires to the taps loaded the tree
  nets they joined, so the choices moved each other. After six passes the spread was 54 ps at
  the fast corner.
* A buffer at each macro pin, with those buffers' inputs on one net for the builder. The
  builder then treats them as ordinary sinks. Their spread was 28.7 ps at the fast corner.

The flow keeps the second and adds two steps. Leaves more than 6 ps ahead of the latest take one
BUFx2 each in up to four passes, and the branch root then moves to the ungated flop-tree net
whose arrival gives the wanted lead.

=================== ============= ============= ============= =============
Corner              Lead (ps)     Spread (ps)   Flop mean     Target
=================== ============= ============= ============= =============
fast                59.1          10.0          306.3         lead 45 or more, spread 15
slow                101.6         34.3          576.6         lead about 80
=================== ============= ============= ============= =============

The trims are set at the fast corner, where hold is judged, so the spread is three times larger
at the slow corner.

Repair after the first tree
---------------------------

The first complete stage repaired setup and hold on that tree and ended far from closure::

   [INFO RSZ-0046] Found 11878 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 14627 hold buffers.

============================== ================ ================
Figure                         After placement  After the tree
============================== ================ ================
setup worst slack, slow (ps)   -35.0            -139.9
hold worst slack, fast (ps)    -11.5            -70.8
instances                      98,747           119,703
utilization                    50.5%            57.8%
============================== ================ ================

Of the hold misses left, 5,231 were scan inputs (SI), 3,728 were data inputs and 220 were scan
enables. The flop arrivals at the fast corner spread over 107 ps, so a flop on an early branch
shifted into a late one, and the location order of the chains did that thousands of times. The
worst data paths joined the early gated branches (the parser's stage registers, the staging slot
registers, the completion writer's slots) to ungated ones. Stock options did not narrow the
spread: sink clusters of 10 within 20 um, buffers every 30 um or balanced levels all left the 1st
to 99th percentiles 65 to 75 ps apart.

Skew balance
------------

Two steps after the builder now close most of that gap at the fast corner:

* A clock gate whose branch arrives early takes BUFx4 buffers ahead of its clock pin, one for
  each 11 ps between its branch's 10th percentile and the 90th percentile of all flops.
* A leaf net of flops still early takes a chain of BUFx4 buffers ahead of its flops, one for each
  16 ps, in two passes.

======================== ======== ======== ======== ======== ======== ========
Fast corner (ps)         p0       p1       p5       p50      p99      max
======================== ======== ======== ======== ======== ======== ========
builder alone            250.0    276.4    283.2    303.7    344.2    356.8
after gate balance       286.6    291.3    294.4    327.7    359.5    380.8
after leaf balance       290.2    332.0    332.6    339.0    359.5    380.8
======================== ======== ======== ======== ======== ======== ========

That took 145 buffers at the gates and 2,416 at the leaves, about 450 um². At the slow corner the
1st to 99th percentiles still lie 75 ps apart (605 to 680 ps), because the buffers were counted
at the fast corner. The scan chains are then put in order of falling clock arrival within each
chain, so a flop shifts into one that is clocked no later, in steps of 15 ps.

Not checked here
----------------

The late tail (a few gated branches up to 380 ps at the fast corner) is not pulled in, and the
insertion delay grew by about 35 ps at both corners. The effect on hold and setup repair is in
the record of the first full pass.

Rebuilt tree
------------

The tree above left 13,406 hold buffers at global route in ``make signoff`` at be0a350, and its
delay ladders did not hold at the slow corner. These runs rebuilt it on that run's detailed
placement (98,222 instances), in stages of the tree step alone, each a few minutes at four
threads. Figures are pin arrivals at the clk flops with placement parasitics, late at SS and early
at FF, derates included.

The builder's spread has two causes, both seen in its paths:

* A clock gate is one sink of the root tree, and its own subtree is built apart. The 127 gates
  drive 16 to 577 flops, and the large ones spread over most of the die
  (``u_steer.u_emit_gate``: 577 flops over 173 x 122 um, the gate 80 um from their centre), so a
  gated flop sits up to five stages deeper than an ungated one.
* In its last level one leaf buffer drove three sinks in 41 ps and another eleven over long wires
  in 125 ps at SS. The same happened with the gates' copies as its only sinks, and with 134 taps
  of our own: the sinks' arrivals stayed 75 to 125 ps apart at SS whatever the clustering options.

Steps, each judged at the tree:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Tree
     - SS p1 to p99 (ps)
     - FF p1 to p99 (ps)
     - SS median (ps)
   * - builder alone (be0a350 record)
     - not read (488 to 645 in all)
     - 67.8
     - 574
   * - builder plus delay ladders (be0a350)
     - 75
     - 27.5
     - 662
   * - gate copies and leaf buffers at 24-flop clusters, builder root
     - 108.9
     - 61.8
     - 578
   * - the same, drivers sized, builder options varied
     - 85 to 122
     - 57 to 81
     - about 570
   * - own tree of fanout 8, buffers at group centres
     - 89.0
     - 67.8
     - 585
   * - builder root over 134 own taps
     - 110 to 133
     - 71 to 88
     - 573
   * - binary tree, buffers at midpoints, 16-flop clusters, unsized
     - 82.8
     - 44.2
     - 547
   * - the same, children sized at both corners
     - 64.8
     - 47.3
     - 578
   * - binary tree, branch points equalizing the wire to the taps
     - 61.8
     - 24.8
     - 549
   * - the same, children sized where both corners agree
     - 42.9
     - 19.1
     - 532

The midpoint tree balanced each pair of siblings, but a subtree over the sparse bands has longer
wires than one over the dense north strip, and wire delay does not scale with the corner. Sizing
then fixed one corner at the cost of the other. Once each branch point equalized the wire down to
the taps, the fast corner met its aim without sizing, and sizing only where both corners agree took
the slow corner to 42.9 ps.

After the tree, with repair at the clock-tree stage of the flow (be0a350's placement):

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Run
     - setup SS (ps)
     - hold FF (ps)
     - hold buffers
     - utilization
   * - be0a350, builder and ladders
     - -91.9
     - -34.4
     - 13,406
     - 52.6%
   * - new tree, column scan order, hold repair may break setup
     - -150.1
     - +3.9
     - 5,263
     - 49.6%
   * - the same, hold repair may not break setup
     - -65.4
     - +3.9
     - 5,264
     - 49.6%
   * - new tree, scan in tree order, hold repair may break setup
     - -131.7
     - +3.9
     - 1,041
     - 48.3%

The worst setup path in the second row starts at ``cq0_ready``: hold repair had put a 104 ps
``HB4xp67`` ahead of the port buffer, which every setup path from that input then crossed. Without
leave to break setup, hold repair placed its buffers at the loads instead. Most of the hold
endpoints were scan inputs. In column order a chain passes two or more clusters side by side, and
neighbours that share only the top of the tree lose about 14 ps to the derate. In tree order the
flops of a cluster follow each other, then the clusters of a tap, then the taps, and the hold
endpoints fell from 5,437 to 1,400.

The same flow from the tree on, with hold repair that may not break setup and the delay cells
freed for it alone (flow at commit 3deb8bc), on be0a350's placement and, after the synthesis that
keeps every flop's name, on a new placement of that netlist:

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 10 10 10 10

   * - Run
     - stage
     - setup SS (ps)
     - hold FF (ps)
     - hold buffers
     - utilization
     - flops SS p1 to p99
     - flops FF p1 to p99
   * - be0a350's placement
     - tree
     - n/a
     - n/a
     - 0
     - n/a
     - 42.9
     - 19.1
   * - be0a350's placement
     - cts
     - -52.6
     - +4.0
     - 1,031
     - 48.3%
     - n/a
     - n/a
   * - be0a350's placement
     - groute
     - +2.4
     - +4.2
     - 1,272
     - 48.5%
     - 65.2
     - 30.4
   * - new netlist, placement -27.8 ps
     - tree
     - n/a
     - n/a
     - 0
     - 46.2%
     - 46.8
     - 22.8
   * - new netlist
     - cts
     - -47.5
     - +4.1
     - 1,407
     - 48.6%
     - 46.8
     - 22.8
   * - new netlist
     - groute
     - -16.7
     - +3.8
     - 1,503
     - 48.8%
     - 47.8
     - 24.0

On the new netlist the tree cost 19.7 ps of setup from placement (-27.8 to -47.5 ps), inside the
aim of 20 ps, and every register-to-register path met setup after the tree. Global route ended at
-16.7 ps on 18 register paths with every input path met, 96 more hold buffers and the flops still
within 47.8 ps at SS and 24.0 ps at FF; the SRAM pins were 46.8 ps ahead at FF and 19.4 ps apart. The 29 failing
endpoints are enables of the ingress slice's gate copies, from ``rx_tvalid``: the slice's 513 flops
follow the ``rx_tdata`` pins along the whole west edge, so the enable now travels 250 um through
wire buffers to about 30 copies, and a gate's clock pin arrives one stage before its flops. At
global route on be0a350's placement the flop spread grew to 65.2 ps at SS and 30.4 ps at FF: the
tree was balanced with clock wires estimated on M5, and global routing put them on M4 to M7. The
SRAM pins stayed 45.6 ps ahead of the flop mean at FF, 22.7 ps apart (both met with
57.4 ps and 9.0 ps after the clock-tree stage on the new netlist).

Two follow-ups were tried on those results. Resizing the tree's children again on global-route
parasitics of be0a350's placement changed little (65.2 and 30.4 ps before, 62.7 and 31.2 ps after
six passes), because most children that differ are late at one corner and early at the other.
Most of the early tail there was gate copies driving one or two flops, cut off by the 30 um box
rule from sparse gates: their copies arrive about 20 ps ahead of the others, and the gate has no
weaker cell. A box is now cut for its size only where both parts keep six flops or more. On the
new netlist's placement that gave 43.3 ps at SS and 25.4 ps at FF at the tree (46.8 and 22.8 ps
before) with 1,653 cluster drivers in place of 1,864; it has not been taken through global route.

Routed
------

The global-routed database of the renamed netlist (flow at 3deb8bc) was routed in detail with 8
threads: 1 hour 1 minute, no violation left after the 0th iteration's 25,502, no antenna
violation, and 39.6 GB at most (``/usr/bin/time``). The router held about 29 GB whatever its
threads, and about 1.2 GB a thread on top (43.5 GB at 12 threads in be0a350's run), so its
threads are now held at 8 in the flow, for the ECO's route too. It was filled and extracted, and
sign-off's slack, clocks and electrical checks ran on it (with ``rtl`` and ``equiv``, which could
not read the netlist, below):

=============================== =========== ==============================================
Figure                          Value       Where
=============================== =========== ==============================================
setup, func, SS                 -44.9 ps    258 endpoints, ``u_steer.low_select[1]`` to
                                            ``u_steer.u_rotator.coarse[158]``
hold, func, FF                  -48.0 ps    2,231 endpoints (44.3 ns), SRAM write data
                                            (``write_data[94]`` to ``wd_in[94]``) first
hold, func, TT and SS           -39.5 ps    1,450 endpoints at TT, 78 at SS
                                and -28.9
slew, SS                        1,088 pins  worst 567 ps at a QN that drives a scan hop
slew, TT and FF                 89 and 90   the test enables of gate copies (441 ps)
capacitance                     1 pin       24.4 fF against 23.04
port registers                  pass        every one inside the port-skew window at every
                                            corner (514 outside at be0a350)
clock-pin slew, TT              32 pins     worst 63.0 ps at ``u_regs.held_word[7]``, a
                                            ``reg_clk`` flop (75 pins and 237.7 ps at be0a350)
flop arrivals (flow, SS and FF) 352.4 and   507.6 and 261.6 ps at global route
                                177.1 ps
SRAM lead (flow, FF)            -10.7 ps    +46.8 ps at global route
=============================== =========== ==============================================

Nets named like cells
~~~~~~~~~~~~~~~~~~~~~

The fast extracted clock was not in the wires. Every tree, trunk and leaf buffer gave its output
net its own name (``clock_leaf_0`` on the cell ``clock_leaf_0``), and the SPEF names nets and
cells in one name map. When that SPEF was read back, those nets came without any wire, while
the gate copies' nets (``u_cell_copy_1_clock``) kept theirs. The same database, read with the
SPEF in ``report_net``::

   Net clock_tree_0_0                               Net u_steer.u_rotator.u_stage_gate.u_cell_copy_1_clock
    Wire capacitance: 0.00                           Wire capacitance: 1.84-1.84

So the flop tree was timed nearly without wires (the table's 329.8 ps with no clock wire at all
comes close to the 352.4 ps), and the SRAM branch, whose nets have names of their own, was timed
with them. We renamed each such net on the routed database (``_clock`` appended, 646 nets),
extracted it again with the same rules and read it at both corners:

=============================== ===================== =====================
Figure                          Read as extracted      Nets renamed
=============================== ===================== =====================
flop mean, SS / FF              352.4 / 177.1 ps       506.7 / 263.8 ps
flop spread p1-p99, SS / FF     \-                     53.0 / 25.8 ps
SRAM lead, FF                   -10.7 ps               52.7 ps
SRAM spread, FF                 16.0 ps                15.3 ps
setup, SS                       -44.9 ps (258)         -58.8 ps (453)
hold, FF                        -48.0 ps (2,231)       -3.4 ps
=============================== ===================== =====================

The estimate on M5 therefore follows the extraction (260.3 against 263.8 ps at FF), the lead
holds after routing, and the clock-wire fit above is void. The flow's tree and leaf nets take
the ``_clock`` suffix since 5c1f667, which Verilog readers needed too. Sign-off's extraction read
the same way, so its slack and hold on that routed database carry the same fault.

On the renamed database the worst setup paths are the steerer's one-hot selects
(``u_steer.low_select[1]``, a buffer tree of 12 stages and about 450 ps ahead of the rotator's
``coarse`` registers), header decode from ``beat_data`` into ``stage_write_data``, and
``rx_tvalid`` into the ingress slice's gate enables (-19.5 ps, the gates' clock comes about
100 ps ahead of their flops').
