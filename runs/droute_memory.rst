Detailed route memory
=====================

The base's detailed route peaked at 43.5 GB with 12 threads and 40.5 GB with 8 threads
(``runs/rebuilt_base.rst``) on the 48 GB machine, and the ECO stage's route among the kept wires
ran out of memory. We ran the base's detailed route again from the global-route checkpoint of
b89bbd8 with 8 threads and the jemalloc allocator (``LD_PRELOAD``), and logged the process's
resident memory every minute beside the router's own lines.

Cause
-----

The memory follows the router's batches, not its threads. Within iteration 0 the process grows by
about 20 to 30 GB while the workers of one batch run, and falls back when the batch's results are
written into the design, because every worker of a batch is kept until the batch ends. The
router's lines, first with the default allocator (the 289e82e flow, run a second time with 8
threads; its log was not kept), then with jemalloc:

=================== ================== ==================
Iteration 0         Default allocator  jemalloc
=================== ================== ==================
start of routing    4.2 GB             2.9 GB
10%                 10.9 GB            10.4 GB
20%                 19.4 GB            18.5 GB
30%                 27.5 GB            8.3 GB
50%                 \-                 27.8 GB
80%                 34.3 GB            9.7 GB
peak of iteration 0 \-                 34.1 GB
=================== ================== ==================

With the default allocator the process keeps what the finished workers free and never shrinks, so
each batch starts where the last one peaked. With jemalloc the process falls to 4 to 7 GB at the
end of each batch (``4101.70 (MB), peak = 34131.32 (MB)`` at the end of iteration 0), and the
largest batch sets the peak. The default allocator's run peaked at 39.4 GB by the router's lines
(40.5 GB by ``/usr/bin/time`` in the first route of that flow), and the jemalloc run at 35.2 GB by
its lines through its first two iterations, which set the peak. The 3 GB between 8 and 12 threads with the default
allocator is probably the working memory of the extra workers that run at one time.

The router has no setting for its batch size, so the peak of one batch stays. Its 34 to 35 GB
leave about 12 GB of the 47 GB machine, enough for a global route or an extraction beside it but
not for a second detailed route.

Fix
---

``make droute`` and the ECO stage's route preload jemalloc (the Debian package ``libjemalloc2``)
and stop if it is missing. The thread count stays at 8 for both routes.

Not checked
-----------

An earlier version of this record said that the run was stopped at 5 violations. It was not: it
went on and ended with no violation after 15 iterations (0 to 14) (38,353 after iteration 0, 7,075 after
iteration 1, 91 after the ninth, 5 after the twelfth, 1 after the thirteenth), 2 hours 25 minutes
of routing by the router's own count (DRT-0267), 35.2 GB at most, no antenna violation, and the
stage wrote its checkpoint. That database is the one of ``runs/wire_correlation.rst``. A drop route with the default allocator limited to two arenas
(``MALLOC_ARENA_MAX=2``) with 6 threads spent over 48 minutes in pin access, against 10 minutes
46 seconds for the base with 8 threads, while it shared the machine with the base's route, and was
stopped before it reached the routing. Whether the thread count changes the peak with jemalloc was
not measured.
