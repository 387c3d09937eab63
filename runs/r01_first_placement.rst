r01: first synthesis and placement
===================================

The first run took the full RTL (LANES = 8, commit 244cb1c) through ORFS
synthesis at the WC corner and the project's floorplan, macro, pin, power
grid, scan swap and placement stages, with no timing repair beyond
``repair_design``. It set the outline and showed where the RTL misses 1.0 GHz.

Size
----

Synthesis gave 103,392 cells and 13,339 um2 of standard cells, about twice
the plan's 51,000. The outline at 47% of cells plus 18,380 um2 of macros,
1.3:1, is 299.2 x 230.0 um. Counts after placement by unit and class
(``scripts/cell_classes.tcl``):

============  ======  ======  ==========  ======  =======
unit          logic   flops   clock gate  repair  total
============  ======  ======  ==========  ======  =======
u_fetch       27,855   2,349           9       0   30,213
u_stepper     25,662   5,339          14       0   31,015
u_cost        11,475   3,074          19       0   14,571
u_sweep       10,250     992           5       0   11,251
u_regs         5,716   2,412         290       0    8,419
u_ingest       1,768   1,315          10       0    3,093
u_out          1,741     529           8       0    2,278
u_cache        1,123   1,036           4       0    2,167
u_feature        530     530           2       0    1,062
u_seq            868      24           0       0      892
top (ports)       16       0           0   2,488    2,506
all           87,016  17,608         361   2,488  107,489
============  ======  ======  ==========  ======  =======

Against the plan the stepper (8,000 planned) carries two 2,304-bit copies of
the parameters' working state, three row sets and an exact 38-bit divider of
10,000 cells. The fetch network (18,000 plus 4,000 for the lanes) selects
nine bytes of two lines for each lane from 1,024 bits. The cost unit keeps
2,048 flops of column sums and outside history. The count shows that LANES
does not decide the size: at four lanes the fetch network and lanes would
shrink by about 15,000 cells, leaving about 90,000, at half the throughput.
LANES stays at 8, where the difference rows take one 64-bit word a slot.

Timing
------

With ``func.sdc`` (scan enable and scan mode held at 0), SS libraries and
placement parasitics, the worst functional paths were:

=====================================================  ========  =========
path group                                             WNS (ps)  endpoints
=====================================================  ========  =========
sweep state macro to ``u_sweep/state_word``                -384        105
stepper launch counter to H, accumulators and divider      -335      1,290
``u_cost/cs_group`` to ``u_sweep/state_word``              -295        244
sequencer drain limit to stepper read counters              -40          8
=====================================================  ========  =========

The cache-to-lane paths met with 185.7 ps to spare. Two causes dominate:

- Synthesis left linear chains of up to twelve BUFx2 on high-fanout selects
  (``launch_slot``, the sweep's pair select), about 600 ps of each stepper
  path. ``repair_design`` does not rebuild them.
- The sweep compared a macro's read data and selected the pair in the cycle
  of the read, and most adders and comparators were mapped as ripple chains
  of MAJ cells (6,361 MAJ cells in the netlist).

The flow constraints also time ``scan_en`` at the functional period, so its
17,600-load tree reached -2,297 ps and swamped the repair and the reports.

Fixes that followed: the sweep registers the macro read data and the cost
unit's results before the compare (two more pipeline stages); the stepper
gets registered one-hot selects and a stage before its wide adders;
synthesis buffers are removed before placement; the scan enable is timed at
the shift period.
