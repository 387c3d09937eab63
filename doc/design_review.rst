Design review
=============

The plan was reviewed before design work by reading the requirements and the
plan, working concrete cases through it and recomputing its budgets. A second
reading of the plan added five cases (R14 to R18). Every finding below was
fixed in the plan or the specification. The last column names the test or run
that covers it. All bench runs named there pass (``signoff`` bench, 15 of 15
items). Runs marked open have not been made yet.

=====  ================================================  ========  ====================================================  ==================================================
#      failing case                                      severity  fix                                                   covered by
=====  ================================================  ========  ====================================================  ==================================================
R1     After a core reset in mid-plane, column sums      high      At row 0 of every plane the sums are loaded, rows 1   bench ``core_reset``; every run passes on the
       subtract difference rows of the old tile (or                to 4 add without subtracting; the outside history     synthesized and the final netlist of r05 from
       unknown words at power-up)                                  follows the same rule                                 three random starts and all ones (``signoff``
                                                                                                                         gatesim, 22 of 22 items)
R2     Extra reads return the wrong line pair, and the   high      One read per distinct top line ``L``, per-bank        bench ``steep`` (groups over 3, 4, 5 lines)
       cost unit updates twice for a two-slot group                addresses return ``(L, L+1)``, each lane takes its
                                                                   own read, the cost unit gathers and updates once
R3     A tile starts without its own parameters (late    high      Commit flag: start needs it, the copy clears it,      bench ``axil``, ``axil_reset``
       or early commit, AXI4-Lite reset alone)                     writes and commits held while it is set, copy first
                                                                   in a race, AXI4-Lite reset clears it
R4     A core reset completes a handshake on its own     high      Handshakes gated by the synchronized reset; the       bench ``core_reset``
       edge and withdraws ``tvalid`` mid-packet                    source and receiver share ``rst_n`` (R15)
R5     A core reset drops feature-bus beats              high      The pass-through has no reset                         bench ``feature``
R6     Bilinear weights truncated instead of rounded     high      Fraction rounds to four bits ties up, carrying;       model tests; bench ``steep`` (fractions 31, 32,
                                                                   weighted sum rounds ties up                           511, 992 and above of 1/1024)
R7     The kit's SRAM models OR new data into old words  medium    Own overwrite models with the LEFs' ports             bench ``workload`` (four tiles, buffers refilled);
                                                                                                                         model port check script
R8     Fill overhead of 512 one-bank slots per tile      medium    Two lines of one view per fill slot, all four banks;  bench ``workload`` and ``flat`` (16-plane tile
                                                                   128 slots a tile                                      cycles)
R9     The north band does not fit the macros            high      Bank columns west and east, state macros south with   floorplan check and early sign-off pass (r02);
                                                                   pins toward the sweep logic (facing pairs overflowed  global route of r05 without overflow after 7
                                                                   in r04), reference and difference rows north          extra iterations (r04 had 13,221)
R10    The divider cannot deliver a row's sixteen        high      Rows projected ahead into a queue of end-point sets   bench ``workload`` ``FIGURE tile_cycles`` 32928;
       quotients in time                                                                                                 divider launch +59.8 ps placed (r02)
R11    The feature band of 20 um lacks M6 tracks         medium    South band of 44 um, M6 over the state macros, M4     floorplan check script (pin sides and layers)
                                                                   and M6 between them; stage one under bank 1, stage    passes; r05 congestion of the band by layer in
                                                                   two under bank 3                                      ``runs/r05_routed.rst``, no overflow
R12    The cell budget leaves out hold repair and scan   medium    Cells counted by class at each run; macro clock       ``runs/`` cell counts at synthesis and placement
                                                                   arrival chosen to limit hold buffers                  (r01, r02), after the tree and after routing
                                                                                                                         (r04, r05)
R13    13 core and 3 AXI4-Lite chains cannot balance     low       12 core and 4 AXI4-Lite chains                        12 chains of 1,423 or 1,424 and 4 of 603 or 604
                                                                                                                         (r05); ``scripts/scan_shift_check.sh`` shifts
                                                                                                                         through all 16
R14    After a core reset, each tile runs with the       high      A core reset clears the commit flag and releases a    bench ``core_reset`` (tiles with different
       previous tile's parameters (flag survives the               held write; no tile starts until a new commit         parameters; flag read after reset)
       reset)
R15    A core reset between tiles or at power-up         high      The pixel source shares ``rst_n`` and restarts at a   bench ``core_reset``; ``framing`` (a source that
       discards a whole good tile (discard up to the               tile's first beat; ingest starts at beat 0 and        did not restart is caught by the tlast check)
       next ``tlast``)                                             checks ``tlast``
R16    Asynchronous reset assertion reaches synchronous  high      Synchronizer followed by two plain flops; only that   four-state reset check passes on the RTL and the
       flops and handshakes inside their setup windows             clocked level resets logic and gates ports            synthesized netlist
R17    Two end-point sets are overwritten when a row     high      Three sets; a row's divisions launch only when a set  bench ``steep``; stepper unit test with
       takes extra reads                                           is free                                               ``lc_ready`` held low
R18    A zero or negative ``w`` has no defined result    medium    A row with ``w <= 0`` at either end, or a quotient    bench ``deadview``; model tests
       and counts as a valid view                                  beyond 128 pixels, is outside for that view
=====  ================================================  ========  ====================================================  ==================================================
