.. ===========================================================================
.. r15_release_1_4.rst : run 48, the release run of 1.4
.. ===========================================================================

=====================================
Run 48: the release run of 1.4
=====================================

1. Output port drivers
======================

On run 47 the hand-off views check failed at SS on one figure, the late
fall at ``dep0_valid``, where the slow Liberty view was 3.92 ps less
demanding than the block against the 3 ps bound. Every output port was
driven by an HB1xp67 delay cell: placement inserts a BUFx2 at each output
port, and the repair steps that trade slack for power then swapped them to
HB1xp67, the smallest cell with a buffer's function (2,215 on run 47's
final layout). A delay
cell is a weak and uneven driver for a chip-level net, and its fall delay
bends between the view's load points.

Placement now swaps every HB cell that drives an output port back to the
port buffer (BUFx2) after its last repair and marks every output port
driver as fixed, so that no later stage resizes it (commit ed674de). On
run 48's final netlist every buffer that drives an output port is a BUFx2
(2,264 of them).

2. Views before and after
=========================

The views check of each run at SS is listed below. TT and FF passed on
both runs.

=================================  ============================  ============================
Figure                             Run 47 (1.3)                  Run 48 (1.4)
=================================  ============================  ============================
``dep0_valid`` late fall, block    589.59 ps                     596.72 ps
``dep0_valid`` late fall, view     585.67 ps                     593.54 ps
View less demanding by             3.92 ps (FAIL, bound 3 ps)    3.18 ps (FAIL, bound 3 ps)
Next largest, less demanding       2.81 ps                       1.94 ps
Largest, more demanding            3.21 ps                       2.18 ps
=================================  ============================  ============================

The port now has a BUFx2 behind an AND2 and a NOR2 from its register, and
the remaining 3.18 ps lie in the model writer's tables. Both sides were
timed again by hand on run 48's views, with the clock's input slew set and
no driving cell. The view was 2.8 ps short of the block at the clock
slews of its own table rows (0 and 40 ps) and 3.4 ps short at 20 ps, with
the port's load of 4.3 fF between its load points of 2.88 and 11.52 fF. At
its own point of 11.52 fF it was still 1.7 ps short (20 ps slew). The
writer chooses those points and has no option for them, so the item stays
listed as ``views_timing``, with the integration notes' advice of 4 ps on
that arc.

3. Layout and sign-off
======================

Run 48 is commit ed674de, built with ``make THREADS=8`` from a fresh clone
with an empty build folder in 6 minutes, and signed off with ``make
signoff SIGNOFF_FLAGS=--record`` (74 minutes, 65 of them in the sign-off
command). Its stage figures are listed below, in the
flow's own timing (ps).

==========  =========  ========  ===========
Stage       Setup      Hold      Flow area
==========  =========  ========  ===========
placement   +6.90      +4.56     49,646
cts         +5.65      +2.02     50,960
route       +10.53     +3.70     51,380
eco (Vt)    +11.06     +8.06     --
eco_scan    --         +8.06     --
==========  =========  ========  ===========

The route stage's detailed routing ended with no violation. Its global
route left 72 gcell edges one track over the adjusted capacity, each with
free tracks, as on earlier runs. The threshold voltage swap kept 2,394
swaps and left 7.9% SLVT cells. Synthesis gave the same 71,033 cells as
run 47, and the layout holds 96,691 placed standard cells with 6,321 hold
cells.

The worst setup slack of each class at the tree stage and after the route
stage's repair is listed below (ps).

=========================  ==========  ======  ======
Class                      Tree stage  Routed  Change
=========================  ==========  ======  ======
north ports to S0          7.2         18.3    +11.1
south ready to output      5.7         30.6    +24.9
table reads                63.2        53.5    -9.7
table writes               11.4        76.6    +65.2
registers within clk       7.0         10.5    +3.5
S14 to south ports         58.0        59.2    +1.2
ready to north ports       73.3        60.1    -13.2
=========================  ==========  ======  ======

Two classes route more than 20 ps on the safe side of the tree stage's
figure, and two route worse than it by up to 13.2 ps, so the estimate's
spread stays open.

The sign-off command ended::

    SIGNOFF OPEN portrush (not signed off): 27 passed; open: goals

Lock, size, design, placement, bench, structure, coverage, grid, macros,
``equiv`` (6 of 6), mutants, crossings, electrical (13 of 13), parasitics,
corners, slack (36 of 36), LVS, ``rtl``, gatesim (20 of 20), power, DRC,
``ir``, routing, exceptions, clocks (16 of 16), constrained and sdc passed.
The goals check passed rate (1.4006 G passes/s), latency (14 cycles) and
die area, and listed power, 245.73 mW against the project's 240 mW, which
stays in ``signoff/pending``. The figures are listed below beside run 47's.

=====================================  ==========================  ==========================
Figure                                 Run 47 (1.3)                Run 48 (1.4)
=====================================  ==========================  ==========================
Setup, worst (SS)                      +25.9 ps                    +13.9 ps
Hold, worst (FF)                       +6.4 ps                     +6.5 ps
Output setup (SS) / hold (FF)          +111.7 / +52.1 ps           +80.6 / +42.9 ps
Port window, clk, SS / TT / FF         19.9 / 16.7 / 15.2 ps       19.5 / 16.0 / 15.0 ps
Port window, hclk, SS / TT / FF        24.1 / 22.3 / 21.3 ps       15.7 / 11.9 / 11.1 ps
Clock slew at the registers (TT)       54.39 ps                    52.81 ps
clk mean, SS / TT / FF (sign-off)      336.2 / 268.1 / 232.5 ps    331.3 / 263.4 / 227.8 ps
Drop, VDD / VSS (estimates)            1.89% / 1.59%               1.80% / 1.49%
Power on the workload (estimate)       245.67 mW                   245.73 mW
Placed standard cells                  97,485                      96,691
=====================================  ==========================  ==========================

The worst setup path at SS runs from ``ing0_valid`` to a lane 0 input
register, and the worst hold path at FF from ``u_lane1.u_stage7`` to
``u_stage8``. The project's scripts in ``make signoff`` all passed or
listed: the floorplan and scan rules, the routed layout rules (router DRC
0 on the final database, hold at FF +2.6 ps on their own extraction,
96,691 placed cells), the bumps, the shift through all 32 chains, the
four-state check, the bound assertions (ten runs) and the clock report.
The clock figure script listed the clk mean arrival at 357.2 ps at SS
(203.0 ps at FF).

Run 48's cells and power by group, from ``make cell-groups`` with its
sign-off's per-instance power, are listed below.

==================================  ========  ==========
Group                               Cells     Power (mW)
==================================  ========  ==========
Flops                               43,928    102.92
Clock gates and their copies        2,500     21.98
Synthesised logic and inverters     26,978    13.24
Slew and length buffers             4,496     12.06
Clock tree buffers                  471       9.48
Macro pins                          26        7.23
Setup repair buffers                4,211     5.69
Port buffers                        4,529     3.48
Hold cells                          6,321     1.65
Clock gate enables                  860       0.01
Scan enable tree                    2,397     0.00
Standard cells                      96,691
==================================  ========  ==========

The cells sum to 177.7 mW, and with the specification's 68.0 mW of macros
to 245.73 mW (estimate). The BUFx2 port drivers cost 0.32 mW over the
delay cells of run 47.

``make handoff`` built all 14 views. The views check passed files, ports,
buses, names, shapes, order and the typical and fast timing, and failed at
SS on the one figure of section 2.

4. CI
=====

``.ci/run`` from a fresh clone of commit ed674de, with an empty HOME and an
empty build folder, passed all 12 steps in 28 minutes, beside the sign-off
run, and from commit dc0c954, with these records, in 29 minutes.

On a replaced machine, ``make`` at commit f056965 rebuilt the layout in 8
minutes at eight threads. The sign-off command's power and ir checks on it
(``make power``) passed and gave 245.73 mW again, the release run's figure.
``.ci/run`` from a fresh clone of f056965, with an empty HOME, passed all
12 steps in 38 minutes beside that power run.

5. Not run
==========

No ECO script or metal-change patch of an earlier layout exists, so none
was carried. The power and clock insertion delay goals were not worked on
in this run.
