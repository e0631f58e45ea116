.. ===========================================================================
.. r14_release_1_3.rst : run 47, the release run of 1.3
.. ===========================================================================

=====================================
Run 47: the release run of 1.3
=====================================

1. Defects mended
=================

Release 1.2 had two RTL defects and one CI check weaker than its purpose.
All three were mended before one new layout.

Pass 3 formed its total length, new length + 8, in the 14-bit metadata
field 35:22, while code 9 refused only new lengths above 16,383. A pass 2
with a new length of 16,376 to 16,383 above its MTU therefore went on to a
pass 3 whose total length wrapped: a new length of 16,380 gave a total of
4. Code 9 now applies at new lengths above 16,375, at pass 2 before the
push and at pass 3 on the input metadata's new length, where it wins over
codes 10 and 11 (commit 8464925). The other length sums were read and need
no limit: pass 1's inner length is guarded by the truncated check, and the
payload lengths of passes 2 and 3 stay below 16,337 in their 16-bit fields.

The fragment identification count was cleared by the core reset, so a lane
sent again the identifications of the packets just before the reset. The
count now has no reset, its power-up value is free, and it carries on
through core and fabric resets (commit 8464925). The bench takes each
lane's start from the first identification that the lane sends.

The CI check ``check-route`` read the router's DRC report of the detailed
routing stage, which the three routed ECO stages come after. It now reads
the router's DRC of the final database, ``reports/final_drc.rpt``, and the
self-test plants a short in a copy of that database (commit a7c69ff).

2. Tests before and after
=========================

The two new bench runs were run on the RTL before and after commit
8464925, in the bench as sign-off builds it. Their results are listed
below.

===============  ====================================================  ==========
Run              RTL before the mend                                   With it
===============  ====================================================  ==========
length_overflow  BENCH FAIL: pass 2 at new length 16,380 left with     BENCH PASS
                 next pass 3 (metadata c05dcffe3ec00000), and the
                 pass 3 behind it gave total length 4
identification   BENCH FAIL: the 21st identification, after the core   BENCH PASS
                 reset, was start + 0 (80000000) where start + 20
                 (80000014) was due
===============  ====================================================  ==========

The random runs and the two reset runs also failed on the old RTL, because
their traffic reaches new lengths of 16,376 to 16,383. With the mend all
ten runs passed in the bench, in the bound-assertion runs and, on run 47,
in sign-off's gate-level runs from three random starts and from all ones.

The router's DRC of run 47's final database read 0 violations (3 s). On a
copy in which the second routed signal net takes the first one's wiring it
read 19 (7 shorts, 6 cut shorts, 4 minimum areas, 2 end-of-line keep-outs),
and the routed layout rules failed ``router_drc`` on that report, in the
CI run below.

3. Layout and sign-off
======================

Run 47 is commit 6ddd836, built with ``make THREADS=8`` from a fresh clone
with an empty build folder in 7 minutes, and signed off with ``make signoff
SIGNOFF_FLAGS=--record`` (90 minutes, with the project's scripts). Its
stage figures are listed below, in the flow's own timing (ps).

==========  =========  ========  ===========
Stage       Setup      Hold      Flow area
==========  =========  ========  ===========
placement   +6.90      +4.56     49,614
cts         +7.96      +2.61     50,985
route       +36.13     +3.38     51,405
eco (Vt)    +16.49     +7.97     --
eco_scan    --         +8.08     --
==========  =========  ========  ===========

The route stage's detailed routing ended with no violation and its global
route with no overflow. The threshold voltage swap kept 2,387 swaps and
left 8.1% SLVT cells. Synthesis gave 71,033 cells (sign-off's count), 340
fewer than run 46, and the routed repair placed 6,700 hold cells where run
46 placed 11,213, so the layout holds 97,485 placed standard cells against
run 46's 102,930.

The worst setup slack of each class at the tree stage and after the route
stage's repair is listed below (ps).

=========================  ==========  ======  ======
Class                      Tree stage  Routed  Change
=========================  ==========  ======  ======
north ports to S0          16.8        40.4    +23.5
south ready to output      8.2         44.3    +36.1
table reads                24.7        95.7    +71.0
table writes               33.5        74.7    +41.2
registers within clk       8.0         36.1    +28.2
S14 to south ports         43.8        65.1    +21.4
ready to north ports       91.9        103.8   +11.9
=========================  ==========  ======  ======

Every class routes on the safe side of the tree stage's figure, six of
seven by more than the 20 ps aim, so the estimate is pessimistic there and
the tree stage's repair spends cells that the routed layout does not need.
This stays open.

The sign-off command ended::

    SIGNOFF OPEN portrush (not signed off): 27 passed; open: goals

Lock, size, design, placement, bench, structure, coverage, grid, macros,
``equiv`` (6 of 6), mutants, crossings, electrical (13 of 13), parasitics,
corners, slack (36 of 36), LVS, ``rtl``, gatesim (20 of 20), power, DRC,
``ir``, routing, exceptions, clocks (16 of 16), constrained and sdc passed.
The goals check passed rate (1.4006 G passes/s), latency (14 cycles) and
die area, and listed power, 245.67 mW against the project's 240 mW, which
stays in ``signoff/pending``. The figures are listed below beside run 46's.

=====================================  ==========================  ==========================
Figure                                 Run 46 (1.2)                Run 47 (1.3)
=====================================  ==========================  ==========================
Setup, worst (SS)                      +14.9 ps                    +25.9 ps
Hold, worst (FF)                       +7.9 ps                     +6.4 ps
Port window, clk, SS / TT / FF         23.7 / 20.8 / 19.2 ps       19.9 / 16.7 / 15.2 ps
Clock slew at the registers (TT)       50.37 ps                    54.39 ps
clk mean, SS / TT / FF (sign-off)      331.7 / 263.8 / 228.4 ps    336.2 / 268.1 / 232.5 ps
Drop, VDD / VSS (estimates)            1.77% / 1.55%               1.89% / 1.59%
Power on the workload (estimate)       244.6 mW                    245.67 mW
Placed standard cells                  102,930                     97,485
=====================================  ==========================  ==========================

The worst setup path at SS is ``u_lane0.u_stage4`` to ``u_stage5`` and the
worst hold path at FF ``u_lane1.u_stage12`` to ``u_stage13``. The
project's scripts in ``make signoff`` all passed or listed: the floorplan
and scan rules, the routed layout rules (router DRC 0 on the final
database, hold at FF +5.1 ps on their own extraction, 97,485 placed cells
within the project's 100,000, so the ``placed_cells`` row was removed), the
bumps, the shift through all 32 chains, the four-state check, the bound
assertions and the clock report. The clock figure script listed the clk
mean arrival at 362.4 ps at SS (207.1 ps at FF).

Run 47's cells and power by group, from ``make cell-groups`` with its
sign-off's per-instance power, are listed below.

==================================  ========  ==========
Group                               Cells     Power (mW)
==================================  ========  ==========
Flops                               43,928    103.17
Clock gates and their copies        2,502     22.00
Synthesised logic and inverters     26,889    13.47
Slew and length buffers             3,635     9.78
Clock tree buffers                  470       9.52
Setup repair buffers                5,581     7.68
Macro pins                          26        7.13
Port buffers                        4,524     3.16
Hold cells                          6,700     1.76
Scan enable tree                    2,396     0.00
Clock gate enables                  860       0.01
Standard cells                      97,485
==================================  ========  ==========

The cells sum to 177.7 mW, and with the specification's 68.0 mW of macros
to 245.67 mW (estimate). The flops and the clock gates that drive them
remain the bulk, as on run 46.

``make handoff`` built all 14 views. The views check passed files, ports,
buses, names, shapes, order and the typical and fast timing, and failed at
SS on one figure, as on run 46: ``dep0_valid`` late fall, block 589.59 ps
and view 585.67 ps, 3.92 ps less demanding against a bound of 3 ps
(``views_timing``). Every other figure at SS lies within 3.21 ps.

4. CI
=====

``.ci/run`` from a fresh clone of commit 6ddd836, with an empty HOME and
an empty build folder, passed all 12 steps in 35 minutes, beside the
sign-off run, and from commit b3172e0, with these records, in 29 minutes.

5. Not run
==========

No ECO script or metal-change patch of an earlier layout exists, so none
was carried. The power goal was not worked on in this run.
