Completion ports, invalid P_Key and scan_en: layout from synthesis
==================================================================

Three faults changed the RTL and the constraints of a block that had been laid out, so both
revisions were laid out again from synthesis with the flow of commit 43291bb (the global route of
f984779, the ECO stage with its second pass of 58a8503). The RTL changes are e6482b4 (completion
ports) and eced407 (P_Key), and the shift-mode constraints are 43291bb.

- Each completion port was a full register slice whose ``in_ready`` stays high while its hold
  register is empty. The writer chose the port by that ``in_ready``, so a port that presented a
  stalled completion took the next one into its hold register, unseen at the pins, while younger
  completions left on the other port. The slices are now port registers that take a completion
  only while their valid is low, so two hold registers of 278 bits are gone.
- The P_Key compare matched a key portion of 0 (0x0000 against 0x8000), which the InfiniBand
  Architecture Specification, Volume 1 (C10-116) makes the invalid P_Key.
- ``scan_en`` was held at 1 in the shift mode and at 0 in the functional mode, so no mode timed it.
  The shift mode now leaves it free and times it against its 2.5 ns budget.

Bench
-----

The new runs and the order check fail on the earlier RTL (8 of 12 base runs, 10 of 12 drop runs)
and pass on the new one. ``signoff run --only design,bench,coverage,mutants`` on 81599d2:

========================= ================== ==================
Figure                    Base               Drop
========================= ================== ==================
Rate, beats per cycle     1.0                1.0
Datagrams per cycle       0.5                0.5
Header to write, cycles   15                 15
Lines, branches           100%, 99.43%       100%, 99.48%
Mutants (all, control)    27 of 30, 18 of 20 27 of 30, 18 of 20
========================= ================== ==================

The block holds two completions fewer while both ports stall, so the bench's SRQ handoff sweeps
now place 22 to 26 datagrams ahead of the starved one (24 to 28 before), and the drop's
``event_stall`` run counts the events from before the held port's release.

Layout
------

Synthesis gives 88,482 cells for the base (90,281 before) and 92,076 for the drop. On the base's
placed database the shift mode times ``scan_en`` to every ICG test enable and every scan flop
(6.8 ns of setup and 183 ps of hold at SS and FF with ideal clocks), and the CI constraint check
finds no unclocked endpoint in either mode without setting any aside.

============== ============= ============= ============= =============
Stage          Base, old RTL Base          Drop, old RTL Drop
               (f984779)     (43291bb)     (f984779)     (43291bb)
============== ============= ============= ============= =============
Clock tree     n/a           +7.6 ps       n/a           +2.9 ps
Global route   -9.5 ps       -19.6 ps      -69.4 ps      -48.8 ps
  failing      6             9             n/a           5
  hold buffers 930           891           n/a           1,027
  utilization  50.2%         48.7%         52.3%         50.8%
Routed         -37.9 ps      running       not routed    not routed
============== ============= ============= ============= =============

The old RTL's base ran in the same flow; its routed figure is extracted, and its ECO stage had not
finished. The global-route SRAM lead of the base is 40.3 ps at FF with its pins 8.9 ps apart (48
wanted; the ECO stage balances the macros again on the routed wires).

The base now fills 48.7% of the free core at global route, under the window of 50 to 54% that the
plan derives for the outline, because the RTL lost about 1,800 cells. The outline stays, since the
drop shares it and its pins.
