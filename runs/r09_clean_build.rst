r09: a clean build to sign-off
==============================

Run r09 is ``make signoff`` from an empty build folder on a new machine.
The flow ran as ``make final CORES=6`` on commit e108a61, and the sign-off
targets on commit 932dad0, which differs from e108a61 only in how
``make signoff`` orders its steps and in documents. Its stage inputs are
those of r08 up to detailed routing (commit 2fb7f60 and the router's
reports of 519304b) and, for the ECO stage, those of commit cb17c77, which
also takes off the wires of nets on pins that a first-pass worker boundary
crosses (``r08_bank_gap.rst``). CI ran beside synthesis and placement in a
clean clone with an empty HOME and passed in 885 s.

Same inputs, same result
------------------------

At a fixed thread count the flow repeats r08's figures at every stage read
so far (``logs/cts_repair.log``, ``logs/global_route.log``,
``logs/detail_route.log``)::

    stage                    r08                          r09
    synthesis                132,294 cells                132,294 cells
    detailed placement       setup +8.2 ps                setup +8.2 ps
    tree, before repair      -46.0 / -70.6 ps             -46.0 / -70.6 ps
    tree, hold buffers       4,386                        4,386
    tree, after repair       -6.0 / +2.0 ps               -6.0 / +2.0 ps
    global route, before     -68.6 / -13.0 ps             -68.6 / -13.0 ps
    global route, after      +1.8 / +6.4 ps               +1.8 / +6.4 ps
    global route, holds      1,974                        1,974
    router, pass 0           34,128                       34,128

The machine is faster than r08's: synthesis to the start of detailed
routing took 68 minutes (13:11 to 14:19), and the router's first pass 22
minutes against 49.

Detailed routing ran on 14 threads with nothing else on the machine and
ended with no violation after the same eight passes as r08 (34,128, 4,850,
3,923, 144, 8, 3, 3, 0), in 1 h 22 min against 2 h 31 min::

    [INFO DRT-0267] cpu time = 16:27:39, elapsed time = 01:21:37, memory = 41624.22 (MB), peak = 47777.77 (MB)

ECO stage
---------

The extracted routes and the ECO's repair steps gave r08's lines again
(``logs/eco.log``)::

    routed, extracted: setup WNS 51.7 ps TNS 0 ps, hold WNS -19.2 ps TNS -238 ps
    routed, extracted: 1 slew and 7 capacitance violations
    eco: 1333 clk port registers from -16.1 to +52.5 ps of the mean 451.3 ps at ss
    eco: 8 port registers moved to other leaf nets
    eco: clock pins up to 59.6 ps at tt, 1 drivers over 57 ps
    eco: clock pins up to 55.2 ps at tt, 0 drivers over 57 ps
    eco: 2 clock drivers sized up
    [INFO RSZ-0038] Inserted 56 buffers in 46 nets.
    [INFO RSZ-0046] Found 178 endpoints with hold violations.
        final |       0 |     135 |            0 |    +0.0% |   3.077 |   0.000 | u_fetch/line_bottom[119]$_DFF_P_/D
    eco: 409 cells added or changed, 0 removed
    eco: 39920 pins on 29216 nets cross a first-pass worker boundary
    eco: wires of 31345 nets taken off
