Register names through synthesis
================================

Sign-off's ``rtl`` check failed on the final database of ``make signoff`` at commit be0a350
(``runs/make_signoff.rst``). It pairs the registers of the final netlist with those of the RTL,
by name where it can, before it proves their next states, and 239 registers of the RTL and 235 of
the netlist had no partner::

   only in the final netlist: _149679_
   only in the final netlist: u_cq_writer.position[0][11]
   only in the RTL: u_cq_writer.position[5][9]
   only in the RTL: u_steer.write_first_byte[0]
   differs outputs cq0_data[79]

The flop names of ``build/rxd/synth.v`` were compared with the registers of the RTL, read with
``proc``, ``flatten`` and ``memory_map`` alone. The names were already lost in synthesis, in
three ways.

Causes
------

* The 20 queue positions of the completion writer (``position``, 11 bits each) are an array,
  which Yosys takes as a memory. The memory pass inside ``synth`` merged the reads of neighbouring
  positions into wide ports and then widened the memory (``Widening base width of memory
  u_cq_writer.position in module rxd by factor 4``), so ``memory_map`` wrote 5 words of 44 bits.
  The flop ``position[1][0]`` then held a bit of position 4, and 44 such names matched the
  wrong RTL register. ``read_slot``, the ``odd_read`` copies and everything they select depend on positions
  0 and 1, and could not be paired either.
* The same pass moved ``u_steer.read_queue_head[0]`` into the read port of ``read_queue`` (``merged
  address FF to cell``), and ``memory_map`` took it out again as a copy with a private name. That
  copy is ``_149679_``. It is the read address of the two-entry read queue, not
  ``write_first_byte[0]``, and it feeds ``read_left``, ``read_next_start`` and ``read_no_pad``.
* ``opt_merge`` folds flops with equal inputs into one. The GRH always starts at a multiple of 4
  bytes, so ``rotate[0]`` equals ``first_byte[0]`` in every write command. ``write_first_byte[0]``
  was folded into ``write_rotate[0]`` (named ``u_rotator.amount[0]``), and ``entry_data[18]`` into
  ``entry_data[12]`` in the four write-queue entries. In both completion port slices, the hold
  and output registers of bits 79 and 81 to 95 (the upper byte count) were folded into those of
  bits 78 and 80, which is why exactly those outputs differed.

Fix
---

``flow/synth.tcl`` now maps the arrays to flops before ``synth``, with ``memory -nordff
-nowiden``, so a position keeps its own word and the read address stays in its register. Every
flop that the RTL does not already keep gets a ``keep`` attribute through generic synthesis, which
stops ``opt_merge`` from folding flops. The attribute is removed before the flops are named and
mapped, and ``opt_clean`` then removes the flops that nothing reads. ``opt_dff`` still removes
constant flops, as before.

After the fix, every flop of ``synth.v`` carries the name of an RTL register or of its output
net. Nine are named after a net that carries the same value in the RTL
(``u_cq_writer.port0_payload[277:272]`` for the CQ number of position 0,
``u_steer.byte_count[2:0]`` for the low message length bits), and the check pairs them.

Results
-------

Both checks ran with ``-D stage=place``, on the placed and scan-stitched database of each
synthesis. Before the fix, the placed database failed as the final one had.

==================================== ============================== ==============================
Figure                               Before (be0a350)               After
==================================== ============================== ==============================
synthesized cells                    89,417                         90,281
cells without buffers and ties       82,812                         83,643
flops in ``synth.v``                 21,372                         21,440
registers without a partner          303 of the RTL, 299 of the     none
                                     netlist
``rtl`` outputs                      32 of 1,268 differ             1,268 of 1,268 proved
``rtl`` next states                  1,900 of 21,589 differ         21,859 of 21,859 proved
``equiv``                            not run at this stage          pass, 6 of 6 items
==================================== ============================== ==============================

The 68 added flops are the 69 that were folded, less the read address copy. A trial of the same
two changes, written in another order, gave 89,944 cells, so most of the other added cells come
from ABC's mapping rather than from the flops. No point of the ``rtl`` check rests on random
runs now.

On the floorplan database the SE and SI pins of the scan flops are still open, since the chains
are stitched during placement. Both checks then find the next state of nearly every scan flop
different (``equiv``: 21,408 of 21,440 after the fix and 21,340 of 21,372 before it, exactly the
swapped flops), so that stage cannot judge the pairing. There ``rtl`` also reported the six
``df_req_srq`` outputs after the fix, which the placed database proves equal from the same
``synth.v``.

The final database has not been rebuilt with the new synthesis, so ``rtl`` and ``equiv`` have
not yet run on it, and timing after placement has not been compared.
