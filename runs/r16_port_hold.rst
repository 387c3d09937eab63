r16: BUFx2 on ends fed from input ports, HB4xp67 inside, judged at global routing
===================================================================================

Run r16 tries commit d799c16, which answers r15's setup miss
(``r15_hold_cells.rst``): in r15 hold repair put HB4xp67 on the long nets
of the feature-bus inputs, where each took 82 to 106 ps at SS, and those
ports ended at +0.6 ps in sign-off (-12.7 ps in the flow's final report).
``repair_hold`` in ``flow/timing.tcl`` now repairs in two rounds. The first
holds the ends fed from data input ports out by a hold false path and may
use HB1xp67 to HB4xp67. The second takes the false path back with
``unset_path_exceptions`` and repairs without the hold buffers, so the
port ends get BUFx2 as in r14. The AXI4-Lite tree offset of r15 stays.

How it ran
----------

A fresh clone of d799c16, with ``build/`` a link to a folder under
/var/cache holding a copy of r15's ``build/flow``, ran the flow to global
routing (``make -f flow/Makefile FLOW_CORES=6
build/flow/5_1_global_route.odb``) from 02:51 to 03:19, beside r15's
sign-off part. The clock trees were built again, since ``flow/timing.tcl``
is one of their inputs, and came out as r15's.

Figures
-------

From the stage logs::

    tree:          [INFO RSZ-0046] Found 2771 endpoints with hold violations.
    tree:          [INFO RSZ-0032] Inserted 38 hold buffers.
    tree:          [INFO RSZ-0046] Found 589 endpoints with hold violations.
    tree:          [INFO RSZ-0032] Inserted 3457 hold buffers.
    tree:          after repair: setup WNS -6.0 ps TNS -15 ps, hold WNS 3.6 ps TNS 0 ps
    global route:  Total          9739457       2416076           24.81%             0 /  0 /  0
    global route:  after repair: setup WNS 26.0 ps TNS 0 ps, hold WNS 4.8 ps TNS 0 ps

The first round mends the 2,771 inner ends with 2,804 HB4xp67, and the
second the 589 port ends with 3,458 BUFx2 (``repair_timing`` counts a
chain as one buffer). The cells of each hold chain, traced back through
buffers to a port or to logic (a script run by hand on the databases,
not kept):

=======================================  ==================  ==================
hold cells                               r15, final          r16, global route
=======================================  ==================  ==================
HB4xp67 on chains from a port            1,187               5
HB4xp67 inside                           4,407               3,823
BUFx2 on chains from a port              0                   3,426
BUFx2 inside                             0                   103
=======================================  ==================  ==================

The five HB4xp67 from a port hang on ``scan_in[0]`` (three) and
``scan_en`` (two), which the first round keeps: scan inputs shift at
100 MHz, and the flow gives ``scan_en`` ten core cycles of setup.

=====================  ========  ========  ========
hold cells             r14       r15       r16
=====================  ========  ========  ========
``4_2_cts``            10,173    3,988     6,262
``5_1_global_route``   12,147    5,024     7,358
all cells, GR          154,622   147,509   149,831
=====================  ========  ========  ========

Global routing has no overflow, setup is +26.0 ps and hold +4.8 ps on the
routes' estimate (r14 +1.8 and +6.4 ps, r15 +18.5 and -0.3 ps). The
estimate did not show r15's port miss either (r15 read +18.5 ps here), so
this stage does not prove the answer; it shows that the port chains are
BUFx2 again, as in r14, whose feature ports ended with margin.

Not done
--------

The flow was started on to GDS after global routing, at 03:36 on 14
router threads with nothing else heavy beside it. Detailed routing ended
at 04:44 with no violation, after eight passes (34027, 5109, 3814, 114,
3, 1, 1, 0; r15 had seven). The ECO, sign-off and the own checks have
not run to an end on d799c16, and no later figure of this run is
recorded here; its clone was moved to commit
6743561 before the ECO stage, whose capacitance margin that commit
raises to 15% (``flow/eco.tcl``), since r15's second routing had added
14% to the wire of the net that failed.
