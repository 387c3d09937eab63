Runs
====

Setup figures are at SS with the functional mode's constraints, on the
stitched database where there is one. Placement figures use placement
parasitics and ideal clocks. Hold, overflow and DRC come with the clock
tree and routing, which no run has reached yet.

====  ========  ==============================  =========  ========  ========  ========  ========  =====  ==========  =======
run   commit    change                          stage      WNS (ps)  TNS (ps)  hold      overflow  DRC    cell area   cells
====  ========  ==============================  =========  ========  ========  ========  ========  =====  ==========  =======
r01   244cb1c   first full RTL                  placement  -384      --        not run   not run   --     13,339 um2  107,489
r02   1f74b53   delay mapping, scan controls    placement  -54.9     -71.8     not run   not run   --     16,581 um2  137,537
                at shift period, setup repair
r03   a58516c   stepper selects, repair after   placement  -2.6      -2.6      not run   not run   --     16,560 um2  136,235
                stitching
====  ========  ==============================  =========  ========  ========  ========  ========  =====  ==========  =======

Records: ``r01_first_placement.rst``, ``r02_delay_mapping.rst``,
``r03_placed.rst``. Cell area is that of synthesis; cells are counted after
placement, taps left out.
