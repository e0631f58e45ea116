.. ===========================================================================
.. release.rst : release note of Portrush-XLT 1.2
.. ===========================================================================

=========================
Portrush-XLT release 1.2
=========================

1. Contents
===========

Release 1.2 is the layout of commit 2f533c7, built by run 46 from a fresh
clone and put through a whole sign-off (``runs/r13_release_1_2.rst``,
section 8). The release holds the RTL of the two-lane block and its
testbench, the constraints of modes ``func`` and ``shift``, the synthesis,
floorplan, grid, placement, clock tree, routing and ECO scripts, the
sign-off configuration, and the make targets that build the hand-off
views. ``make handoff`` builds the GDS, the routed database and its DEF,
the LEF abstract, the final netlist, SDC for each mode, SPEF and Liberty at
the slow, typical and fast corners, and the drop report at peak load.

Every check of the specification's locked limits passed on run 46. The
project's own power goal (240 mW) is not met and stays listed in
``signoff/pending`` after three attempts, so by the sign-off command's
verdict rules the release reads SIGNOFF OPEN rather than SIGNOFF PASS
(section 4). Release 1.1 (run 24, commit 20d1e9e), the last SIGNOFF PASS,
stays buildable from its commit.

2. What changed
===============

The RTL, the testbench and its reference model, the constraints, the
floorplan, the grid and the pin order are those of release 1.1. The layout
changed as listed below.

* The clock tree is built by the flow over tiles of the core, with every
  branch of the same depth: a repeater beside the pin, the root, a repeater,
  four tile levels, a leaf and the clock gate copy, nine cells from the
  port to a register. Each clock gate copy drives at most 48 registers,
  within 40 um (width plus height), without a buffer behind it. The tree
  has 469 buffers where release 1.1 had 1,651.
* The scan chains are stitched again along the tree's leaf nets once the
  tree stands, with the same balance, domains and ends. The scan enable
  tree starts at a strong buffer beside its pin, and its nets are repaired
  on layer values and then held.
* The estimates at placement and at the tree stage follow the extraction
  rules, with the routing layers set before each estimate.
* Timing-driven placement keeps none of its trial buffers, setup repair
  trades the slack beyond its target for power, and the routed repair
  recovers area.
* At the tree stage, a port buffer steps up the delay cells for hold only
  while its setup slack stays above 25 ps, and the port buffers are kept
  from there on.
* The routed repair pads hold to 8 ps; the shift-mode hold pass runs once
  more after the functional ECO.
* The threshold voltage swap takes every swap back where its rounds leave
  its floor missed.

3. Figures
==========

The figures of run 46 are listed below beside those of release 1.1. Those
that rest on the fakeram macros' typical-only views or on the
specification's macro power are estimates.

====================================  =====================  =======================
Figure                                Run 24 (1.1)           Run 46 (1.2)
====================================  =====================  =======================
Sign-off                              SIGNOFF PASS,          26 passed; every locked
                                      28 passed              limit met; power goal
                                                             open (listed)
Setup, worst (SS, 5% OCV)             +12.7 ps               +14.9 ps
Hold, worst (FF)                      +2.4 ps                +7.9 ps
Port registers from the mean arrival  31.1 ps (limit 35.7)   23.7 ps (limit 35.7)
Clock slew at the registers (TT)      met                    50.37 ps (limit 60)
clk mean arrival, SS / FF             369.8 / 237.6 ps       357.7 / 203.3 ps
Static drop, VDD / VSS                1.73% / 1.55%          1.77% / 1.55%
                                      (estimates)            (estimates)
Power on the workload                 254.0 mW (estimate)    244.6 mW (estimate)
SLVT share                            4.0%                   5.1%
Pass latency, slower lane's rate      14 cycles,             14 cycles,
                                      1.4006 G passes/s      1.4006 G passes/s
Die area                              80,831.5 um2           80,831.5 um2
Cells synthesised / placed            71,399 / 113,208       71,399 / 102,930
Clock tree buffers / hold cells       1,651 / 19,173         469 / 11,213
Views against the block               within 1.8 ps          within 2.22 ps but one
                                                             figure: 3.96 ps (listed)
====================================  =====================  =======================

The clk mean arrival is the project's clock figure script's mean over the
registers. Sign-off's means over the port registers of run 46 were 331.7 ps
at SS, 263.8 ps at TT and 228.4 ps at FF for ``clk``, and 279.5, 223.7 and
194.1 ps for ``hclk`` (integration notes, section 3).

4. Open items
=============

Listed in ``signoff/pending``, each after three attempts, with its best
figure and cause: the project's power goal of 240 mW (best 244.6 mW, run
46), its clk insertion delay goal of 280 ps at SS (best 339.6 ps, run 44;
357.7 ps on run 46) and its limit of 100,000 placed cells (best 98,852,
runs 36 and 38; 102,930 on run 46). The slow Liberty view gives
``dep0_valid``'s late fall 3.96 ps short of the block, over the views
check's 3 ps bound (``views_timing``; integration notes, section 1.2).
Mutants 104 and 13 survive sign-off's
mutant check, above its bars, and the project's bound assertions kill
both. The integration notes, section 8, list what else is open for the
chip.
