RTL changes for the placed setup paths
======================================

The netlist at 89da4d2 missed setup by 35.0 ps at the slow corner after detailed placement, with
ideal clocks. The worst paths came from the RTL. The completion port readies reached the hold
registers of their slices, and every SRAM macro took its pins through read and write muxes, bank
decode and, in the prefetcher, two 64-way SRQ muxes. The completion writer's odd slot select also
drove about 1,385 loads. The RTL changed in steps and was placed three times with
``make dplace NUM_THREADS=4``.

Changes:

- The hold register of a slice loads whenever ``in_ready`` is high, or on an accepted transfer in a
  gated slice. A port's ready then drives only the output register enables and the handshake flops.
- Every macro input comes from a flop loaded a cycle ahead from the next state of its stage. In the
  synthesized netlist all 2,992 macro inputs are driven by a flop through its DFFHQN output
  inverter and nothing else. The header-to-write latency stays at 15 cycles for IPv6 and 14 for
  IPv4. A fetched descriptor now reaches a waiting datagram one cycle later.
- The slot selects of the completion record muxes are registered in 16 copies with
  ``(* keep *)`` on their ``always_ff``. At most 97 loads remain on each, and all 144 copy flops
  are in the netlist.
- After the first run: the AW lead count is decoded into flops, the plain slice's hold enable no
  longer waits for ``in_valid``, and the next descriptor read takes its bank from ``consume_head``.
- After the second run: the context bank address mux selects on the next record's bank alone, and
  the AW start reads a local copy of the completion entry's burst flag.

The ``sram_writes`` group has no failing path left. Its worst path in the last run is a descriptor
write data flop to its macro:

::

   Startpoint: u_srq_prefetch.g_descriptor_bank[0].g_half[0].u_sram.write_data[55]$_DFF_P_
   Endpoint: u_srq_prefetch.g_descriptor_bank[0].g_half[0].u_sram.u_macro
                                497.4   slack (MET)

Each RTL change removed the path that it aimed at, but the worst slack moved between runs by more
than the changes gained elsewhere. Paths with no RTL change (the register read mux under the
crossing ``set_max_delay``, the SRQ request selection) moved by 15 to 35 ps from run to run, so the
worst figure of one run tells little about a small RTL change.

============================= ========== ======== ========== ======== ======== ============= ===========
Run                           Commit     WNS (ps) TNS (ps)   clk      inputs   sram_writes   Instances
============================= ========== ======== ========== ======== ======== ============= ===========
before                        89da4d2    -35.0    -12,400    -35.0    -34.5    -24.1         98,747
slice, SRAM pins, copies      208e8c8    -18.5    -7,783     -18.5    -16.7    none failing  98,517
first run's paths             a07b5c8    -33.2    -26,734    -33.2    -28.6    none failing  98,463
second run's paths            0aea6b4    -26.1    -10,217    -24.9    -26.1    none failing  98,675
============================= ========== ======== ========== ======== ======== ============= ===========

Synthesis gives 90,136 cells before and 89,829, 89,626 and 89,891 for the three runs. The last run
also has four failing paths in the ``path delay`` group (-23.0 ps), from ``u_regs.held_word`` to
``u_regs.core_rdata``, which passed with 13.8 ps in the first run.

What is left:

- ``scan_en`` to the SE pins of the flops in the east band fills the ``inputs`` group (-26.1 ps,
  524 failing endpoints). The net reaches about 21,000 scan flops from a south pin with a 100 ps
  budget. This is a matter of the flow (a buffer tree for the net, or its budget), not of the RTL.
- The SRQ request selection (``request_srq`` to ``oldest_left`` and ``younger_size``, -24.9 ps)
  reads ``used`` through a 64-way mux at the push. A fix needs the free places of the selected SRQ
  one cycle early, which is not a local change.
- The head and count loop of the prefetcher (``lookup_valid`` to ``count``, -24.6 ps) must close in
  one cycle by design.
- ``hw_wready`` to the W output register (-23.4 ps) is the ready path that the port budget
  allows for. It reaches only the output enables now.

Hold and the clock tree were not looked at. The ``inputs`` figures include the scan enable paths
in every run. The figures of the run before the changes were not measured again here.

Select copies in the steerer
----------------------------

On the routed database of 3deb8bc, read with every net's wires, the worst setup path ran from
``u_steer.low_select[1]`` through a tree of 12 buffers (about 450 ps) into the rotator's
``coarse`` registers (-58.8 ps). Each select bit gates 512 bits of a staged beat, and each bit of
the rotation amount steers 568 ``coarse`` bits. We tried, on the branch ``steer-select-copies``
(6ce1d44, on top of 3c3de0c), a copy of ``low_select`` and ``high_select`` for each 64-bit lane group and a one-hot
copy of the coarse rotation for each group, all under ``(* keep *)``. A binary copy of the amount
did not hold, because ABC folded its top bit into every ``coarse`` gate again (430 to 570 loads).
A SAT miter in Yosys proved the new coarse stage equal to the old shift.

=============================== ============ ============
Figure (dplace, 4 threads)      3deb8bc      trial
=============================== ============ ============
worst setup, SS                 -27.8 ps     -54.3 ps
failing endpoints               165          865
cells after synthesis           90,281       88,383
median slack at ``coarse``      68.6 ps      140.2 ps
loads on a select bit           513          65
=============================== ============ ============

The bench (16 of 16), coverage and the mutants check passed, with the same five survivors under
new numbers. The rotator's own paths gained about 70 ps, but the whole placement lost 27 ps, with
the new worst paths in the prefetcher (``lookup[43]`` to ``df_rsp_ready``) and from ``cq0_ready``,
none of them through the steerer. The placer's run-to-run spread on this block is about 15 ps, so
the change is kept out of the RTL until it has been judged after the clock tree with the other
changes of its round. ``u_rotator.fine_amount`` (about 1,100 loads a bit) and the W slice's
``in_ready`` and ``hold_valid`` (about 1,155) remain the largest register fanouts.
