Runs
====

=============================== ========== =========== ======== ========== ========= ========== ===== ================
Run                             Commit     Stage       WNS (ps) TNS (ps)   Hold (ps) Overflow   DRC   Cell area (um2)
=============================== ========== =========== ======== ========== ========= ========== ===== ================
synthesis, NUM_CQ 64            328272f    synth       n/a      n/a        n/a       n/a        n/a   12,623 (93,161 cells)
synthesis, NUM_CQ 48            328272f    synth       n/a      n/a        n/a       n/a        n/a   12,263 (90,062 cells)
placement, die 160 x 256        before     dplace      -160.0   -212,982   -11.4     not routed n/a   14,618
                                ccb75f1
placement, die 180 x 288        before     dplace      -42.5    -4,637     -11.7     not routed n/a   14,704
                                ccb75f1
placement, committed flow       d5becca    dplace      -29.6    -4,815     -11.4     not routed n/a   14,706
placement, slice, SRAM pins,    208e8c8    dplace      -18.5    -7,783     -12.3     not routed n/a   14,741
select copies
placement, first run's paths    a07b5c8    dplace      -33.2    -26,734    -13.1     not routed n/a   14,746
placement, second run's paths   0aea6b4    dplace      -26.1    -10,217    -13.3     not routed n/a   14,770
clock tree trial, trial netlist d47c493    cts         -139.9   -89,953    -70.8     not routed n/a   16,772
first pass, placement           7e9cb00    dplace      -25.4    -3,262     -13.4     not routed n/a   14,744
first pass, clock tree          7e9cb00    cts         -117.9   -30,454    -41.1     not routed n/a   16,940
first pass, global route        7e9cb00    groute      n/a      n/a        n/a       stopped    n/a   16,940
derived outline, placement      e606ae9    dplace      -20.7    -2,610     -12.9     not routed n/a   14,673
derived outline, clock tree     e606ae9    cts         -89.4    -26,056    -41.0     not routed n/a   16,680
derived outline, global route  ed1d4e9    groute      -89.2    -33,215    +1.0      0          n/a   17,100
derived outline, routed        86546fc    final       -111.1   -48,604    -29.8     0          0     17,100
derived outline, sign-off      86546fc    signoff     -71.9    -17,600    -29.8     0          0     17,100
=============================== ========== =========== ======== ========== ========= ========== ===== ================

Slack is at the slow corner for setup and the fast corner for hold, with ideal clocks before the
clock tree, placement parasitics after it, global-route parasitics at global route, and the
extracted SPEF on the routed database. The routed row is the flow's own report, the sign-off row
sign-off's slack check (``runs/signoff_first_pass.txt``); DRC is the detailed router's count on
the routed row and the deck's on the sign-off row; sign-off's own routing check is in
``first_pass.rst``. Records: ``synth_calibration.rst``,
``trial_outline.rst``, ``trial_placement.rst``, ``rtl_timing.rst``, ``clock_tree.rst`` and
``first_pass.rst``.
