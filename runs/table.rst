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
derived outline, global route   ed1d4e9    groute      -89.2    -33,215    +1.0      0          n/a   17,100
derived outline, routed         86546fc    final       -111.1   -48,604    -29.8     0          0     17,100
derived outline, sign-off       86546fc    signoff     -71.9    -17,600    -29.8     0          0     17,100
ECO trial, first pass routed    0569a81    eco, before -66.0    n/a        +5.0      not routed n/a   n/a
                                           routing
make signoff, placement         be0a350    dplace      -29.0    -2,319     -12.8     not routed n/a   14,667
make signoff, clock tree        be0a350    cts         -91.9    -35,405    -34.4     not routed n/a   16,772
make signoff, global route      be0a350    groute      -113.9   -47,491    -1.3      0          n/a   17,261
make signoff, routed            be0a350    final       -152.2   -58,984    -20.1     0          0     17,261
make signoff, sign-off          be0a350    signoff     -152.2   -59,060    -20.1     0          0     17,261
rebuilt tree on be0a350's       5bc3e1c    cts         -52.6    -778       +4.0      not routed n/a   15,412
placement
rebuilt tree on be0a350's       5bc3e1c    groute      +2.4     0          +4.2      0          n/a   15,470
placement
names kept, placement           3deb8bc    dplace      -27.8    -959       -13.3     not routed n/a   14,748
names kept, clock tree          3deb8bc    cts         -47.5    -754       +4.1      not routed n/a   15,512
names kept, global route        3deb8bc    groute      -16.7    -175       +3.8      0          n/a   15,556
names kept, routed              3deb8bc    final       -44.9    -2,656     -48.0     0          0     15,556
names kept, sign-off slack      3deb8bc    signoff     -44.9    -2,655     -48.0     0          n/a   15,556
names kept, routed, nets named  3deb8bc    final       -58.8    -7,387     -3.4      0          0     15,556
apart from cells
slew guard, placement           2bf18cb    dplace      -27.8    -959       -13.3     not routed n/a   14,748
slew guard, clock tree          2bf18cb    cts         -46.9    -727       +4.0      not routed n/a   15,668
slew guard, global route        2bf18cb    groute      -26.7    -400       +4.4      0          n/a   15,753
slew guard, routed              2bf18cb    droute      -101.5   -18,538    -13.8     0          0     15,753
slew guard, ECO and new route   226d172    final       -85.1    -6,496     -9.8      0          0     15,807
select copies in the steerer,   trial      dplace      -54.3    -18,747    n/a       not routed n/a   n/a
placement
drop, placement                 843d09e    dplace      -23.2    -3,031     -12.5     not routed n/a   15,362
drop, clock tree                0da05f4    cts         -135.7   -90,852    +4.1      not routed n/a   16,262
drop, global route              0da05f4    groute      -128.1   -72,892    +5.0      0          n/a   16,357
span cut, ungated ingress,      289e82e    dplace      -36.4    -6,357     -12.3     not routed n/a   14,939
placement
span cut, ungated ingress,      289e82e    cts         -12.0    -19        +3.9      not routed n/a   15,950
clock tree
span cut, ungated ingress,      289e82e    groute      -38.3    -138       +5.0      0          n/a   16,042
global route
ECO with kept guides, on        7587548    final       -104.8   -9,410     -1.9      0          0     n/a
226d172's routed database
drop, span cut, placement       289e82e    dplace      -20.6    -1,942     -13.2     not routed n/a   15,569
drop, span cut, clock tree      289e82e    cts         -19.4    -86        +4.0      not routed n/a   16,406
drop, span cut, global route    289e82e    groute      -4.8     -8         +0.1      0          n/a   16,473
SRAM trims on the guides,       b89bbd8    groute      -18.0    -100       +5.0      0          n/a   15,999
global route
drop, SRAM trims on the guides  b89bbd8    groute      -5.9     -12        +5.0      0          n/a   16,458
SRAM lead target 45 (trial),    b5a7b52    cts         -12.0    -19        +4.1      not routed n/a   15,746
clock tree
routed, flow of 7104fd1         7104fd1    droute      -53.9    -3,932     -2.3      0          0     15,999
(extracted)
ECO and finish, flow of 7104fd1 7104fd1    final       -38.7    -1,097     +4.5      0          0     16,029
partial sign-off (slack,        7104fd1    signoff     -38.7    -1,097     +4.5      0          n/a   16,029
clocks, electrical)
SRAM delay chain, 48 ps lead,   e55d50f    cts         -12.0    -19        +4.2      not routed n/a   15,746
clock tree
SRAM delay chain, fitted        e55d50f    groute      +11.8    0          +5.0      0          n/a   15,899
layers, global route
SRAM delay chain, fitted        e55d50f    droute      -72.4    n/a        n/a       0          0     15,899
layers, routed (extracted)
drop, delay chain, fitted       e55d50f    groute      -49.2    -522       +5.2      0          n/a   16,465
layers, global route
LVT clock gates and leaves,     d4639b1    cts         -23.2    -103       +4.0      not routed n/a   15,743
clock tree
LVT clock gates and leaves,     d4639b1    groute      +9.2     0          +4.0      0          n/a   15,853
global route
LVT clock gates and leaves,     d4639b1    droute      -71.7    n/a        n/a       0          0     15,853
routed (extracted)
LVT clock gates and leaves,     1ef0640    final       -63.7    -5,863     +3.5      0          0     15,896
ECO stage, final
vias in the layer resistance,   60be72c    groute      -10.5    -76        +5.0      0          n/a   15,886
global route
vias in the layer resistance,   60be72c    droute      -51.4    n/a        n/a       0          0     15,886
routed (extracted)
drop, vias in the layer         54b84c6    groute      -279.0   -4,010     +4.8      0          n/a   16,643
resistance, global route
global-route margins,           f77da2a    groute      -40.0    -346       +4.8      0          n/a   16,000
measured trims, global route
drop, global-route margins,     f77da2a    groute      -60.0    -1,037     +5.0      0          n/a   16,654
measured trims, global route
drop, repair after the last     f984779    groute      -69.4    -820       +5.0      0          n/a   16,668
legalization, global route
global-route margins,           f77da2a    droute      -48.6    -268       -9.0      0          0     16,000
routed (extracted)
ECO third form, final           26fc55f    final       -6.1     -11        +4.8      0          0     16,017
repair after the last           f984779    groute      -9.5     -70        +4.8      0          n/a   16,021
legalization, global route
repair after the last           f984779    droute      -37.9    -419       -10.6     0          0     16,021
legalization, routed
(extracted)
completion ports and P_Key,     43291bb    synth       n/a      n/a        n/a       n/a        n/a   n/a (88,482 cells)
synthesis
completion ports and P_Key,     43291bb    cts         +7.6     0          +3.7      not routed n/a   15,270
clock tree
completion ports and P_Key,     43291bb    groute      -19.6    -72        +5.1      0          n/a   15,535
global route
drop, completion ports and      43291bb    groute      -48.8    -193       +5.1      0          n/a   16,208
P_Key, global route
completion ports and P_Key,     43291bb    droute      -28.7    -90        -9.8      0          0     15,535
routed (extracted)
completion ports and P_Key,     4826524    eco         -17.5    -20        -3.0      0          0     15,550
ECO first pass (extracted)
completion ports and P_Key,     4826524    final       -3.2     -3         -1.0      0          0     15,554
ECO second pass, final
drop, completion ports and      43291bb    droute      -42.3    -152       -13.5     0          0     16,208
P_Key, routed (extracted)
completion ports and P_Key,     3185335    final       +3.9     0          +2.9      0          0     15,554
flavour swaps, final
drop, completion ports and      4826524    eco         -13.4    -13        -6.9      0          0     16,228
P_Key, ECO first pass
drop, completion ports and      3185335    final       +3.9     0          -4.4      0          0     16,228
P_Key, flavour swaps, final
drop, completion ports and      e17de25    final       +3.9     0          +2.5      0          0     16,228
P_Key, clock-cell swaps, final
=============================== ========== =========== ======== ========== ========= ========== ===== ================

Slack is at the slow corner for setup and the fast corner for hold, with ideal clocks before the
clock tree, placement parasitics after it, global-route parasitics at global route, and the
extracted SPEF on the routed database. The routed rows are the flow's own report, the sign-off
rows sign-off's slack check (``runs/signoff_first_pass.txt`` and ``runs/signoff_make_signoff.txt``);
DRC is the detailed router's count on the routed rows and the deck's on the sign-off rows;
sign-off's own routing check is in the records. The last sign-off row ran only the slack, clocks
and electrical checks (``clock_tree.rst``, section Routed), on a reading of the SPEF that lost the
wires of nets named like cells; the row after it is the same database with those nets renamed. The ECO trial's figures are the flow's, on the
first pass's routed database before it was routed again, and its row names the commit of the
script. Records: ``synth_calibration.rst``, ``trial_outline.rst``, ``trial_placement.rst``,
``rtl_timing.rst``, ``clock_tree.rst``, ``first_pass.rst``, ``eco_trial.rst``,
``make_signoff.rst``, ``routed_eco.rst``, ``kept_guides.rst``, ``rebuilt_base.rst``,
``sram_groute.rst``, ``droute_memory.rst``, ``wire_correlation.rst``, ``sram_delay_chain.rst``,
``eco_carryover.rst``, ``clock_gate_flavour.rst``, ``groute_margins.rst`` and
``completion_ports.rst``.
