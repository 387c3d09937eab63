r12: hold repaired to 8 ps on the extracted routes, to SIGNOFF PASS
==================================================================

Run r12 redoes the ECO and finish stages of r11 with larger hold margins,
so that the block keeps about 5 ps of hold at FF after its second
routing. r11 passed by +0.15 ps at FF at ``scan_in[2]``, with 123
functional ends below 5 ps (``r10_hold_margin.txt``, the same layout).
Timed flat inside an SoC, a block's internal hold reads some picoseconds
worse than timed alone (4 to 6 ps in the sign-off tool's closing notes for
this kit), so that margin belongs in the block.

How it ran
----------

Commit b8b6251 changes ``flow/eco.tcl`` and ``scripts/hold_margin.tcl``
only. The run used a clone of b8b6251 under the project's parent folder,
whose build folder was a copy of r11's (which a fresh clone had built
from an empty folder, ``r11_fresh_clone.rst``). ``make signoff CORES=6
SIGNOFF_JOBS=9`` found every stage up to detailed routing current, since
``flow/eco.tcl`` is an input of the ECO stage alone, and redid extraction,
the ECO and finish stages, then the whole ``signoff run --record`` with
the own checks, the views and the port timing report beside it (04:43 to
07:29). A single ``make signoff`` from an empty folder has not been run on
b8b6251; r11 showed that such a build repeats r10's databases up to
detailed routing.

The cause, read before the run
------------------------------

``scripts/hold_margin.tcl`` at FF, one corner loaded, on r11's database
after the first routing (``5_2_detail_route``) and after the ECO's second
routing (``6_final``), each end written with its slack
(``DPE_ENDS``), gave:

- 79 of the 123 final ends below 5 ps lay between 3 and 5 ps before the
  ECO, which repaired to 3 ps and left them alone. 22 were repaired to 3 ps
  and ended below 5 ps, and 22 lay above 5 ps and lost a little in the
  reroute.
- The second routing moves hold little: of the 23,025 ends below 25 ps in
  both, 99% moved by less than 1.6 ps and 95% by less than 0.9 ps. Among the
  ends that the ECO left unchanged, the largest loss was 4.3 ps.
- ``scan_in[2]`` to ``u_fetch/line_top[67]/SI`` read -13.65 ps before the
  ECO. ``repair_timing`` put two buffers on it, and the ECO's own pass on
  port ends, which repairs them to 15 ps, added none, so it read at least
  15 ps there, with the new nets estimated from placement. On the extracted
  reroute the same kind of session (three corners, ``flow.sdc``) reads
  +0.22 ps, and sign-off +0.15 ps. The estimate of the port's long wire is
  what read late.

The change: the ECO repairs hold to 8 ps (3 ps before) and ends fed from
input ports to 30 ps (15 ps before). The setup check before each buffer
in front of a load pin stays (30 ps of setup slack at SS).

ECO and finish
--------------

The ECO found 786 hold ends below its margins on the extracted routes.
``repair_timing`` added 253 hold buffers, the ECO's own pass put 255
buffers in front of load pins, and setup and electrical repair added 56;
2,041 cells were added or changed. The wires of 154,683 nets were taken
off (5,734 of them on changed cells) and the level was routed again in
1 h 07 min, with 34,407, 5,290, 3,830, 175, 29, 5, 5 and 0 violations after
its passes. The flow's own figures on the final database: setup +53.6 ps
at SS, hold +5.3 ps at FF. The figures were read from the stage log, which
was lost with the machine before it was excerpted.

Own checks, views and port timing
---------------------------------

Every own check passed on the final database: scan shift through all 16
chains (19,494 flops), the four-state reset check on the RTL and the
synthesized netlist, SLVT share 19.53% of 155,652 cells, starting
utilization 46.94% (52.61% after placement), the power sources against the
grid, and the cache-to-lane slack at SS on the final SPEF, worst +307.0 ps
at banks 2 and 3 and lane 6, best +415.5 ps (``r12_cache_lane_slack.txt``).
The cell classes count 155,662 cells, 12,876 of them hold cells (12,282 in
r11), 5,404 in the clock trees and 4,794 from repair. The shift-mode power
estimate reads 24.27 mW (``r12_shift_power.txt``). The views were written
one corner a session, and their manifest names r12 and b8b6251.

Hold margin after the run
-------------------------

``scripts/hold_margin.tcl`` on r12's final database, one corner a
session (``r12_hold_margin.txt``):

===========================  ==============  ==============
ends below                   r11             r12
===========================  ==============  ==============
FF func, 2 ps                5               0
FF func, 5 ps                123             0
FF func, 10 ps               1,840           1,210
FF func, worst               +0.15 ps        +5.32 ps
FF shift, 5 ps               4               0
FF shift, worst              +4.36 ps        +6.59 ps
TT func, 10 ps               48              0
SS func, 10 ps               0               0
===========================  ==============  ==============

The r11 column is r10's report (``r10_hold_margin.txt``), whose database
r11 equals.

Whole sign-off run
------------------

The whole run (06:12 to 07:29) ended SIGNOFF PASS with 28 checks passed,
the lock check among them, and wrote ``signoff.csv``. Its figures: setup
+59.0 ps at SS in func mode (``u_stepper/lc_inside[6]`` to
``entry_select[10]``), shift setup +6.50 ns; hold +18.0 ps at SS, +12.4 ps
at TT and +5.3 ps at FF, the worst at ``u_cache/bank3_word[155]`` to
``u_fetch/line_bottom[411]``; output setup +83.0 ps at SS on
``m_axis_depth_tvalid`` and output hold +41.8 ps at FF on
``feat_out_data[110]``; clock slew 41.7 ps at TT; port registers 22.9 ps
(``clk``) and 11.8 ps (``s_axil_aclk``) from the mean arrival at SS; IR
drop VDD 1.87% (13.1 mV), VSS 2.20% (15.4 mV); power 146.3 mW at TT;
no slew or capacitance miss (worst slew 307.6 ps, capacitance 22.25 fF);
no open and no routing violation on 156,867 nets.

A ``signoff run signoff/rhinestone_dpe.toml --release`` on the same folder
was still running when the machine was replaced, and its verdict was not
read. The tool's own lines of both runs were lost with the machine; the
figures above are those read from them during the run and from
``signoff.csv``.

Against r11
-----------

===============================  ==============  ==============
figure (sign-off)                r11             r12
===============================  ==============  ==============
setup, SS func                   +60.4 ps        +59.0 ps
hold, SS                         +11.8 ps        +18.0 ps
hold, TT                         +5.9 ps         +12.4 ps
hold, FF                         +0.15 ps        +5.3 ps
clock slew, TT                   43.3 ps         41.7 ps
IR drop VDD / VSS                1.85% / 2.20%   1.87% / 2.20%
power, TT                        146.2 mW        146.3 mW
hold cells                       12,282          12,876
placed cells                     154,863         155,652
===============================  ==============  ==============

The hold cells cost 594 more cells than r11, 0.4% of the level, and
setup lost 1.4 ps.
