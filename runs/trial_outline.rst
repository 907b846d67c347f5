Trial outline: 160 x 256 um against 180 x 288 um
================================================

The first placement used the plan's first outline estimate, a die of 160 x 256 um. That estimate
assumed about 10,500 um2 of cells. The first synthesis gave 12,263 um2 of standard cells before
scan, and scan flops, port buffers and repair took the placed area to 14,600 um2, so the cells
filled 79.5% of the area that the macros and keep-outs leave free.

At that density the placer could not spread the staging write registers beside the staging
columns. Detailed placement failed on the first attempt and, after more repair, left the clock
group 160 ps short:

::

   [INFO DPL-0034] Detailed placement failed on the following 13 instances:
   [INFO DPL-0035]  u_steer.g_stage_bank\[1\].g_half\[0\].u_sram.write_data\[195\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

   setup worst slack, slow    -160.0 ps
   utilization                  79.5 %

A trial outline was sized from the measured area instead: 14,600 um2 at about 52% needs about
28,000 um2 of free core, which with 18,147 um2 of macros and about 2,400 um2 of keep-outs gives a
core of about 49,000 um2 and, at 1.6 tall to 1 wide, a die of 180 x 288 um. The macro field, its
keep-outs, the pin file and every other setting stayed as they were. The real outline is derived
at RTL freeze from the routed base and the drop's estimate.

=========================== ============== ==============
Figure (after ``dplace``)   160 x 256 um   180 x 288 um
=========================== ============== ==============
setup WNS, SS (ps)          -160.0         -42.5
setup TNS, SS (ps)          -212,982       -4,637
hold WNS, FF (ps)           -11.4          -11.7
standard-cell area (um2)    14,618         14,704
utilization                 79.5%          50.7%
SLVT share                  not recorded   10.0%
=========================== ============== ==============

Both runs used ideal clocks, with scan flops, clock gates, 5% OCV and the uncertainty in. The hold
figures are before the clock tree and mean little. Both runs were made with the flow scripts in the working tree before they were first committed,
which differ from the committed scripts in small ways (the order of legalization and timing
repair among them). Neither run was routed, so overflow and DRC were not measured. The figures
of the committed flow are in the record of the trial placement.

What is still wrong at 180 x 288 um:

- The worst paths start at ``hw_awready``, ``cq0_ready`` and ``cq1_ready``. Each reaches the load
  enables of its output slice (more than 500 flops for a completion port) within the 473 ps left
  after the 470 ps port budget. The slices must sit at the east edge.
- ``report_check_types`` still shows about 180 slew violations. The largest, up to 1.9 ns, are on
  the asynchronous reset nets of the reset synchronizers and the handshake output flops, which
  ``repair_design`` did not buffer. The record of the trial placement has the cause and the fix.
