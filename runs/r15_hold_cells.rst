r15: hold buffers of the kit and an AXI4-Lite tree offset, to SIGNOFF FAIL (electrical)
=======================================================================================

Run r15 tries two changes that cut the cost of hold repair, which had grown
to 12,876 hold cells in r12 and r14 (8,070 in r05). It restarts from r14's
databases at the clock tree stage and runs ``make signoff``. It ended
SIGNOFF FAIL on one check, ``electrical`` (one output pin 3% over its
capacitance limit), with setup +0.6 ps at SS, where r14 had +59.0 ps. It
is not a run of record; release 1.1 (r14) stays the signed-off design.

Causes, read on r14's databases
-------------------------------

``scripts/hold_profile.tcl`` on r14's ``4_1_tree.odb`` (placement
parasitics, worst of SS, TT and FF) listed the failing hold ends by
capturing unit and launching unit. Its report stops at 3,000 ends, and
the tree stage's repair found 3,861, so the r14 counts are lower bounds::

    capture              pin    launch                  ends     worst  mean skew
    u_stepper            D      u_regs                  1365     -28.4       47.4
    u_feature            D      top                      265     -69.8       65.9
    u_ingest             D      top                      259     -67.3       81.8
    u_cache              other  u_ingest                 253     -19.0       20.6
    2803 of 3000 ends would meet hold with no clock skew

- Every hold cell was a BUFx2 (12,875 of the 12,876 in r14's final
  database, ``scripts/cell_classes.tcl`` and the masters of the cells that
  repair names ``hold*``). The kit's hold buffers HB1xp67 to HB4xp67 match
  the platform's ``*xp*`` pattern, which bars the weak cells, so repair
  never saw them. From the kit's Liberty at FF, HB4xp67 gives about 30 ps
  against BUFx2's 12 ps, for 0.102 against 0.073 um2.
- The largest class, 1,365 ends, is the stepper's copies of the register
  file: ``s_axil_aclk`` registers of ``u_regs`` into ``clk`` registers of
  ``u_stepper``, with a data path of about 40 ps at FF. Their clock trees
  come from two ports, so no common path takes back the 5% derates. Their
  worst setup slack was 265 ps at SS, and the paths the other way had a
  worst hold slack of 31 ps at FF, with one end below 60 ps.

A trial of the tree repair on r14's ``4_1_tree.odb`` with the hold buffers
freed mended the same 3,861 ends with 4,534 cells (4,533 HB4xp67), where
BUFx2 had taken 10,099.

Changes (commit f4f28d3)
------------------------

- ``flow/timing.tcl``: ``repair_hold`` frees HB1xp67 to HB4xp67 around
  ``repair_timing -hold`` alone, at the tree, global-route and ECO stages.
- ``flow/cts.tcl``: the AXI4-Lite tree is brought 30 ps after the ``clk``
  registers at SS (``axil_offset``), not level with them.

How it ran
----------

A fresh clone of f4f28d3, with ``build/`` a link to a folder under
/var/cache holding a copy of r14's ``build/flow`` (stages up to scan
stitching kept, since their inputs' content is unchanged), ran ``make
signoff CORES=6 SIGNOFF_JOBS=9`` from 23:16 to 03:10 (3 h 54 min), with a
24 GiB swap file and nothing else heavy beside it. A sampler of ``free
-m`` every 30 s read at most 48,329 MiB of memory and 12,756 MiB of swap
in use.

===========================  ==============  =====================================
stage                        ended           time
===========================  ==============  =====================================
clock trees                  23:24:21        8 min
tree repair                  23:29:34        5 min
global routing with repair   23:45:57        16 min
detailed routing             00:46:04        60 min on 14 threads
extraction, ECO              01:55:29        69 min
finish, GDS                  02:01:15        6 min
sign-off part                03:09:50        68 min
===========================  ==============  =====================================

Flow
----

From the stage logs, against r14::

    tree:          13 buffers at the axil_clk root, means 494 and 524 ps at ss (target 524)   (r14: 12, 494 and 501)
    tree:          [INFO RSZ-0046] Found 3354 endpoints with hold violations.                 (r14: 3861)
    tree:          after repair: setup WNS -6.0 ps TNS -15 ps, hold WNS 3.6 ps TNS 0 ps       (r14: -6.0, +2.0)
    global route:  Total          9739457       2404606           24.69%             0 /  0 /  0
    global route:  after repair: setup WNS 18.5 ps TNS 0 ps, hold WNS -0.3 ps TNS -0 ps      (r14: +1.8, +6.4)
    detail route:  violations after each pass 33446, 5030, 3695, 102, 2, 2, 0              (r14: eight passes)
    eco:           routed, extracted: setup WNS 2.7 ps TNS 0 ps, hold WNS -29.7 ps TNS -435 ps (r14: +61.0, -28.3)
    eco:           [INFO RSZ-0032] Inserted 408 hold buffers.
    eco:           eco: 98 hold buffers in front of load pins
    eco:           violations after each pass 33868, 5147, 3960, 180, 12, 0
    finish:        final, extracted: setup WNS -12.7 ps TNS -65 ps, hold WNS 4.9 ps TNS 0 ps (r14: +53.6, +5.3)

On r15's tree the hold profile lists 2,461 ends, and the class from the
register file to the stepper fell from 1,365 ends to 826 (worst -15.4 ps,
from -28.4).

Hold cells by stage (``scripts/cell_classes.tcl``):

=====================  ========  ========
database               r14       r15
=====================  ========  ========
``4_2_cts``            10,173    3,988
``5_1_global_route``   12,147    5,024
``6_final``            12,876    5,595
all cells, final       155,662   148,228
=====================  ========  ========

Sign-off
--------

``signoff run signoff/rhinestone_dpe.toml -j 9 --record`` (signoff 1.6d)
ended::

    FAIL  electrical   7 of 13 items passed, 1738 s
            fail capacitance/func/SS: 1 pins over; worst u_fetch/_38973_/Y 23.72 fF (at most 23.04)
            fail capacitance/func/FF: 1 pins over; worst u_fetch/_38973_/Y 24.2 fF (at most 23.04)
    PASS  slack        42 of 42 items passed, 1744 s
    SIGNOFF FAIL rhinestone_dpe (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

(the TT items and the shift mode read the same pin). Its figures, against
r14's in ``signoff.csv``: setup slack +0.614 ps (r14 +58.989), hold slack
+4.864 ps (+5.316), cell area 20,432 um2 (20,809.8), wire length 1.3887 m
(1.4027), power 146.09 mW (146.33, estimate). ``runs/signoff.csv`` keeps
r14's figures, since r15 did not pass.

The own checks passed: scan shift through all 16 chains, the four-state
reset check on the RTL and the synthesized netlist, SLVT 20.51%, starting
utilization 46.94%, and the cache-to-lane slack at SS (worst +318.1 ps).
The shift-mode power estimate read 23.92 mW (r14 24.27).

What the misses are
-------------------

- Setup. The worst ends at SS are the first feature-stage registers, fed
  from ``feat_in_data``. The flow's final report reads the worst,
  ``u_feature/stage1_data[128]``, at -12.7 ps, and sign-off at +0.6 ps.
  Its port path holds three HB4xp67 put there by hold repair, which take
  96.0, 106.2 and 81.9 ps at SS into loads of 1.1 to 2.6 fF: the hold
  buffers have the drive of an xp67 cell, and the port nets are long. At
  FF the same cells give the hold that these ends need (their registers'
  clock arrives after the reference register's at FF), but at SS their
  delay grows more than BUFx2's. The register-file class and the other
  inner ends did not bind.
- Electrical. The fetch network's select output ``u_fetch/_38973_/Y``
  reads 23.72 fF at SS after the ECO's second routing, 3% over the limit,
  and the flow's own final report lists the same pin (24.20 fF at FF). The
  ECO repairs to 5% inside the limits on the extraction of the first
  routing, so the second routing gave this net more capacitance than the
  first. Why this net, and why not in r14, was not found.

What follows
------------

Commit d799c16 keeps BUFx2 on ends fed from data input ports and HB4xp67
inside the block (``repair_hold`` in ``flow/timing.tcl``): a hold false
path from those ports hides them in a first repair with the hold
buffers, and a second repair without them takes them back. Run r16
(``r16_port_hold.rst``) judges it up to global routing. For the
capacitance miss, the SPEF of the first routing gives the net
``u_fetch/_10865_`` that ``u_fetch/_38973_/Y`` drives 18.90 fF of wire,
and the final SPEF 21.54 fF (+14%). Commit 6743561 has the ECO repair
capacitance to 15% inside the limit; it has not run.
