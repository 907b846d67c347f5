ECO trial on the routed base
============================

The first pass left hold misses, slew misses and setup misses on the routed database that the
repairs at global route had closed or reduced (``first_pass.rst``). The ECO stage
``flow/eco.tcl`` (now ``make eco``) was tried on that routed database (detailed route of the
first pass, flow at commit 86546fc, 183.60 x 293.76 um), in a build folder of its own::

   BUILD_DIR=... openroad -threads 5 flow/eco.tcl          # droute.odb of the first pass

The first attempt used incremental global routing. The second ran the script as it now stands,
but split into two openroad runs ahead of the detailed route, with the database written in
between. The script was not committed when it ran.

The stage extracts the routed database, reads the SPEF at both corners, repairs slew, setup and
hold on it, legalizes the new and resized cells with every other cell locked, removes the wires
of each net whose pins changed or moved, and routes again.

Repairs
-------

On the extracted parasitics the flow read the same hold as sign-off and almost the same slew.
Its worst setup path, from ``cq0_ready`` to ``cq0_data[231]``, read -111.1 ps, while no path in
sign-off's slack check was worse than -71.9 ps, so the flow reads that input path at least 39 ps
worse than sign-off does::

   setup worst slack, slow   -111.1 ps     (sign-off -71.9 ps)
   hold  worst slack, fast    -29.8 ps     (sign-off -29.8 ps)
   max slew violations          1063       (sign-off 1,060 at SS)

========================= ================================= ===================================
Step                      Change                            Result (flow's view)
========================= ================================= ===================================
``repair_design``         352 buffers on 332 nets,          no slew violation left
                          149 cells resized
``repair_timing -setup``  1,338 cells resized, 104 cloned   -111.1 to -66.0 ps, 1,281 to 114
                                                            endpoints
``repair_timing -hold``   1,906 buffers                     -29.8 to +5.0 ps (margin 5 ps)
``detailed_placement``    3 cells found no room with        the fallback without locks moved
                          their neighbours locked           cells by 44.1 um in total
========================= ================================= ===================================

4,897 nets lost their wires.

Routing
-------

``global_route -start_incremental`` before the repairs and ``-end_incremental`` after them had
not ended after 45 minutes. The router was still in its maze stage on the changed nets, against
the guides that the database held for every routed net. A whole ``global_route`` took about
four minutes in its place, and the stage now uses it.

The detailed router on that database was stopped by the system's memory limit 5 minutes into its
first iteration, at 44.9 GB with 8 threads, while another flow ran beside it with 4 GB. The first
pass's whole detailed route had peaked at 44.5 GB. So an ECO route of this block costs about as
much memory as a whole detailed route, and needs the machine to itself.

Outcome
-------

The repairs on extracted parasitics close hold and slew with about 2,300 buffers and cut the
setup miss, but the ECO stage has not yet completed a route. It stays outside ``make signoff``
until it has. Nothing in this trial checked the routed result, and its timing after routing is
unknown.

Input paths read worse in the flow because the stage read its constraints before the SPEF. The
port budgets count from a reference whose latency is the mean register arrival at the moment the
SDC is read, and it keeps that latency when the parasitics change afterwards. Read the other way
round, on the first pass's final database and SPEF, the same path reads -71.9 ps with the slow
corner alone and -71.5 ps with both corners loaded, as in sign-off::

   470.0 1081.9 v input external delay
        1472.8   data arrival time
        1401.0   data required time
         -71.9   slack (VIOLATED)

The finish stage's report had the same fault, and now reads the SPEF first. The stages from the
clock tree to global route read the constraints before their parasitics are estimated, so their
repairs worked against budgets that were off by a similar amount. That is still to be corrected
in those stages.
