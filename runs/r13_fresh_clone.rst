r13: a fresh clone of b8b6251 into an empty folder, stopped in detailed routing
================================================================================

Run r13 was to build r12's sources (commit b8b6251) from a fresh clone into
an empty build folder with one ``make signoff CORES=6 SIGNOFF_JOBS=9``, so
that r12's figures would rest on a single build rather than on r11's kept
databases. The machine had been replaced since r12, and r12's build folder
was gone with it. The new machine has 15 cores and 47 GB of memory, with
no swap.

The run started at 13:15. CI (``.ci/run`` on b8b6251 in another clean
clone, empty HOME) ran beside its synthesis and placement from 13:16 and
passed in 1,311 s (21.9 minutes), against 12.8 minutes alone on 2b3d515.

Synthesis to global routing
---------------------------

Synthesis to global routing took 1 h 35 min (13:15 to 14:50), slowed by
CI in its first 22 minutes and by a slower global routing (50 minutes, most
of it in hold repair). The figures of r09 and r11 came out again::

    [INFO RSZ-0032] Inserted 4386 hold buffers.
    global route, before repair: setup WNS -68.6 ps TNS -723 ps, hold WNS -13.0 ps TNS -569 ps
    global route, after repair: setup WNS 1.8 ps TNS 0 ps, hold WNS 6.4 ps TNS 0 ps
    Total          9739457       2425451           24.90%             0 /  0 /  0

Detailed routing
----------------

The router, on its fixed 14 threads, started at about 14:50 and was killed
by the kernel's out-of-memory killer 25 minutes in, at 90% of its first
pass, with 18,310 violations counted so far (r11 ended that pass at
34,128)::

    Completing 90% with 18310 violations.
    elapsed time = 00:25:40, memory = 44919.18 (MB).
    Out of memory: Killed process 13676 (openroad.bin) total-vm:50012176kB, anon-rss:49013880kB

The router's peak in r11 was 47.8 GB (``r11_fresh_clone.rst``), on a machine
that could page past its memory. On 47 GB with no swap it cannot run at 14
threads. The cause is the machine's memory, not the design. A router run
with fewer threads would fit, but it would not repeat r12's routes, since
the router repeats its result only at the same thread count; swap space on
the machine would let the 14-thread run finish as before.

What it leaves
--------------

The run ended in ``make`` with an error at the detailed-routing stage, so
no ECO, finish, sign-off, own check or view was made, and r12 stays the run
of record (``r12_hold_margin.rst``). It shows again that the committed
files rebuild the same level up to global routing from an empty folder. A
single ``make signoff`` from an empty folder on b8b6251 remains to be run,
on a machine with more memory or with swap.
