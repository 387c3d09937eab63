r06: ECO round on the routed database
=====================================

Run r06 continues from the detailed-routed database of r05
(``5_2_detail_route.odb``). The RTL, the outline and every stage up to
detailed routing are those of r05: the two commits since changed only the
comments of ``detail_route.tcl`` and set ``frozen_die`` to the outline that
the floorplan had computed, with which the floorplan stage writes a
byte-identical database. The stage stamps were rewritten for that content
rather than running the three hours to the routed database again. The new
stage is ``flow/eco.tcl`` (``5_3_eco.odb``), on 14 threads like the router,
between detailed routing and finish.

Repair on the extracted routes
------------------------------

The stage extracts the routed wires with the platform's RC rules, reads the
SPEF for each corner, and repairs with the flow constraints: first the
slew and capacitance limits, then setup at SS, then hold with a 5 ps margin
over both corners. Nets that the repair changes are estimated from their
placement; an estimate from their new global routes stopped the first
attempt with RSZ-0074 (a route that reached 3 of a net's 4 pins). From
``logs/eco.log``::

    routed, extracted: setup WNS -17.9 ps TNS -25 ps, hold WNS -28.4 ps TNS -57 ps
    routed, extracted: 299 slew and 37 capacitance violations
    [INFO RSZ-0034] Found 69 slew violations.
    [INFO RSZ-0036] Found 65 capacitance violations.
    [INFO RSZ-0038] Inserted 175 buffers in 123 nets.
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -17.907 | ...
        final |       0 |       3 |        1 |      0 |     1 |    +0.0% |    5.280 | ...
    [INFO RSZ-0046] Found 232 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -28.413 | -56.537 | u_fetch/line_bottom[146]$_DFF_P_/SI
        final |       0 |     198 |            0 |    +0.0% |   5.006 |   0.000 | u_fetch/coordinates_cycle4[25]$_DFF_P_/D
    eco: 973 cells added or changed, 0 removed

Unchanged cells are locked while the new and resized ones are legalized
(967 moved, at most 32.9 um, no failure), and the incremental global route
gives the changed nets their guides.

Routing only the changed nets: stopped
--------------------------------------

The first form of the stage took the wires off the 3,430 nets of the
changed cells and ran the router over the kept wiring of all others. The
router reread every net's guides (1,434,822), ran pin access (11 min 48 s)
and a first pass over the whole level, which took 1 h 26 min on 14 threads
with up to 21 GB in swap while the whole sign-off run of r05 used the
machine beside it. At the end of that pass it stopped::

    Error2: bp.y() >= ep.y()( 198981 231777 ) ( 198981 231777 )
    ...
    Error: checkConnectivity break, net feat_in_data[100]
    make: *** [flow/backend.mk:44: build/flow/5_3_eco.odb] Error 1

It reported a broken connection in 21,623 nets, among them ports and
nets that the repair had not touched (``feat_in_data[100]``,
``core_rst_n``). The reason was not found. The stage now takes the wires
off every signal net and routes the whole level again from its global
routes, four passes (0 to 3).

Routing the whole level again
-----------------------------

RESULT_PENDING
