First synthesis and NUM_CQ
==========================

The first synthesis of the full RTL (``make synth``, ASAP7 at the slow corner, macros as black
boxes) was run twice, once with ``NUM_CQ`` at the planned 64 and once at 48, the smallest allowed
value.

========== ========= =============================== ===========
``NUM_CQ`` cells     cells without buffers and ties  SLVT share
========== ========= =============================== ===========
64         93,161    86,106                          14.5%
48         90,062    83,106                          13.6%
========== ========= =============================== ===========

Both are far above the 48,000 cells that ``NUM_CQ`` is meant to calibrate against, so 48 is the
value nearest to it and is now set in ``rxd_pkg``. A CQ costs about 190 cells. The excess comes
from the steerer (about 35,000 cells, most of it the 512-bit rotator and the W output slice), the
completion writer (about 24,000, its queue records and two 278-bit output slices) and the 20,890
flops in all, against about 14,000 planned. The rate and the latency do not depend on ``NUM_CQ``.

The standard-cell area at 48 is 12,263 um2 (``synth_stat.txt``: 29,906 um2 in all, less the
17,643 um2 that the macros' Liberty views give). The area, not the count, sets the outline, and it
is only 17% over the plan's first estimate of 10,500 um2 because ASAP7 flops and gates are small.
