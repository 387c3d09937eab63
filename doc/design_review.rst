Design review
=============

The plan was reviewed before design work by reading the requirements and the
plan, working concrete cases through it and recomputing its budgets. A second
reading of the plan added five cases (R14 to R18). Every finding below was
fixed in the plan or the specification. The last column names the test or run
that covers it. All bench runs named there pass (``signoff`` bench, 16 of 16
items in r21), and every sign-off check named here passed in the whole sign-off
run of r10. The one part of a fix marked open (R21) was not made.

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
R13    13 core and 3 AXI4-Lite chains cannot balance     low       The split follows the scan flop counts of each        14 chains of 1,220 or 1,221 and 2 of 1,207 (r21);
                                                                   clock so that the longest chain is shortest: 14       the floorplan check's ``scan_chains`` item against
                                                                   core and 2 AXI4-Lite chains                           the best split (``tests/cases/scan_split_bad``);
                                                                                                                         ``scripts/scan_shift_check.sh`` shifts through all
                                                                                                                         16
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

Power grid review
-----------------

The power grid of run r07 was reviewed before the run, against the
requirements, the derivation in the specification and the kit's rules, on
the grid stage's database. Each finding changed the grid or the document
before placement.

=====  ================================================  ========  ====================================================  ==================================================
#      failing case                                      severity  fix                                                   covered by
=====  ================================================  ========  ====================================================  ==================================================
R19    M9 straps 6 um wide break the deck's M9           high      M9 straps of 2 um in pairs 6 um apart, the first of   grid stage of r07: no M9 shape wider than 2 um,
       maximum width (M9.W.5, 2 um); the kit's LEF                 a pair on the bump (pdngen drops a strap that comes   bump points unchanged; sign-off drc of r10 (pass)
       does not limit it                                           within about 5 um of one of its own rail)
R20    Every M5 to M8 stack leaves an M6 pad 1.574 um    high      Stacks at most eight cut rows, so the pads are        grid stage of r07: no M6 pad taller than 0.64 um;
       tall against the deck's 0.64 um for a vertical              0.614 um tall                                         sign-off drc of r10 (pass)
       M6 shape (M6.W.2; 81 markers in r05)
R21    The stack pads of a 5.4 um M5 grid block 28% of   medium    Core M5 straps back at 10.8 um, which halves the      congestion by region and layer after global
       the M6 tracks and two M7 tracks each (pads 1 nm             stacks, and shorter pads (R20); the M7 pads stay off  routing of r07 (sweep channel, north centre)
       off the track grid)                                         the track grid (open)
R22    The drop diagnostic gave the SRAMs 55 mW, where   high      The diagnostic takes the SRAM powers of r05's         diagnostic figures in the specification; sign-off
       sign-off adds the configured power to Liberty's             sign-off analysis; the SRAM straps are widened and    ir of r10: VDD 1.85%, VSS 2.20%
       (87 mW); the 128x64 macro had one VDD strap                 made denser
R23    M5 at 5.4 um takes 10.7% of the M5 tracks and     medium    Core M5 at 10.8 um; the failure of r05 came from the  diagnostic at both pitches; congestion after
       doubles the M2 to M5 stacks in the busiest band             blocked stacks, not from the M5 pitch                 global routing of r07
R24    Signal V6 cuts beside a stack meet the router's   medium    An obstruction on V6 20 nm around each stack's cut    keep-out count in the grid stage's log; sign-off
       34 nm but not the deck's 45 nm (V6.S.1-2-3, one             column                                                drc of r10 (pass)
       marker in r05)
R25    The derivation blamed the minimum-cut rule for    low       Corrected: the M8 width limit is the LEF's 2 um       this specification
       the M8 width and read the SRAM powers as totals             maximum, and the SRAM powers are added to Liberty's
=====  ================================================  ========  ====================================================  ==================================================

With the denser cuts the deck's V5.M6.AUX.2 and V7.M8.AUX.2 markers, which
sign-off discards as it does for the kit's own blocks, grow with the number
of cuts, and so does the deck's run time.


Bank spacing review
-------------------

Run r08 moves the two window banks of each column 0.48 um apart. The change
was reviewed by reading the requirements, the change, the flow scripts that
place the macros, rows, taps and the power grid, and the kit's LEFs, while
r08's placement ran. The review found that the gap clears the failing pin
and the upper bank's bottom VSS stripe, which touched the lower bank's
obstruction when abutted, and that the tapcell halo keeps rows, taps and
cells out of the gap.

=====  ================================================  ========  ====================================================  ==================================================
#      failing case                                      severity  fix                                                   covered by
=====  ================================================  ========  ====================================================  ==================================================
R26    The floorplan check's bank gap test never ran     low       The gap is tested whenever both banks are found,      ``tests/cases/floorplan_check`` (bank 3 moved up
       on its bad input (the damaged database failed               within 5 nm, and the bad input abuts bank 3 against   against bank 2); floorplan check on r08
       earlier on the rotated bank), and its 50 nm                 bank 2
       tolerance accepted nine or eleven tracks
R27    The integration notes gave the old lower edge     low       The notes give both edges with the run they hold for  ``doc/integration.rst``; macro stage of r08
       of the bank columns (72.8 um)
R28    An M8 strap (156.33 to 158.33 um) lies over the   low       Read the grid stage of r08 for dropped or trimmed     grid stage of r08: pdngen removed 60 M4 to M5 via
       gap, where the banks' own M5 straps may leave               stacks over the gap                                   arrays at the lower banks' top VDD stripe
       only a sliver for the M5 to M8 stacks                                                                             (y = 155.752 um), the other stripes keep theirs;
                                                                                                                         sign-off drc and ir of r10, same grid (pass)
R29    Comments and the specification paragraph on the   low       The specification paragraph is rewritten; the flow    none
       gap read as run history                                     setting's comment waits for the next change to
                                                                   ``flow/settings.tcl``, since any edit there reruns
                                                                   every stage of r08
=====  ================================================  ========  ====================================================  ==================================================
