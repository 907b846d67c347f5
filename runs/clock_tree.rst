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
