Trial placement of the committed flow
=====================================

This run took commit d5becca from a clean clone through ``make ci`` (synthesis to global
placement, the CI checks and ``signoff --early``) and then ``make dplace``, with 8 threads. The
die is the trial outline of 180 x 288 um.

One fault was found and fixed before it. The synthesis script mapped constants with
``hilomap -singleton``, so a single tie cell drove the unused set inputs of all 32 asynchronously
reset flops, three constant output ports and the first stage of both reset synchronizers. That
net crossed the die, and ``repair_design`` leaves tie nets alone:

::

   hw_wvalid$_DFFE_PN0P_/SETN            320.00 1896.28 -1576.28 (VIOLATED)
   core_rst_n$_DFF_PN0_/SETN             320.00 1840.48 -1520.48 (VIOLATED)

With a tie cell for each constant input the worst slew is 412 ps, and 85 slew violations remain
on ordinary nets for the later repair stages.

``build/rxd/reports/dplace_summary.txt``:

::

   setup worst slack, slow     -29.6 ps
   setup TNS, slow           -4815.2 ps
   hold worst slack, fast      -11.4 ps
   path group        worst (ps)   TNS (ps)  failing
   clk                   -29.6    -3908.9      375
   inputs                -21.3     -640.3      139
   sram_writes           -25.0     -278.9       23
   SLVT share                   10.0 %
   standard cell area        14705.8 um2
   utilization                  50.7 %

The worst setup slack is 3.1% of the period, inside the 5% that the trial netlist allows. Clocks
are ideal, and the figures carry the scan flops, the clock gates, 5% OCV on cells and nets, 10% on
the SRAMs and the 30 ps uncertainty. The hold figure is before the clock tree.

The worst paths by group:

- ``clk``: from the completion writer's port 0 payload register to the port 1 index register and
  to the producer indices (the n + 1 index for a pair on one CQ), and from the parser's beat
  register to the staging write data (GRH placement).
- ``inputs``: ``cq1_ready`` to the load enables of its output slice, 473 ps after the port budget.
- ``sram_writes``: the descriptor bank write enable from the prefetcher's ``pending`` flag.

The CI part of the run took 22 minutes and passed: lock (not applicable outside the project's
checkout), design, bench, coverage, mutants and goals in ``signoff``, the constraint and macro
checks in both modes, the floorplan and scan check, both checks failing on their bad inputs, and
``signoff --early`` (placement, exceptions, constrained, sdc). Nothing was routed.
