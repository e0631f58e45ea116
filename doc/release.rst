.. ===========================================================================
.. release.rst : release note of Portrush-XLT 1.4
.. ===========================================================================

=========================
Portrush-XLT release 1.4
=========================

1. Contents
===========

Release 1.4 is the layout of commit ed674de, built by run 48 from a fresh
clone and put through a whole sign-off (``runs/r15_release_1_4.rst``). The
release holds the RTL of the two-lane block and its testbench, the
constraints of modes ``func`` and ``shift``, the synthesis, floorplan,
grid, placement, clock tree, routing and ECO scripts, the sign-off
configuration, and the make targets that build the hand-off views. ``make
handoff`` builds the GDS, the routed database and its DEF, the LEF
abstract, the final netlist, SDC for each mode, SPEF and Liberty at the
slow, typical and fast corners, and the drop report at peak load.

Every check of the specification's locked limits passed on run 48. The
project's own power goal (240 mW) is not met and stays listed in
``signoff/pending`` after three attempts, so the sign-off command ended
SIGNOFF OPEN rather than SIGNOFF PASS (section 4). Release 1.1 (run 24,
commit 20d1e9e), the last SIGNOFF PASS, stays buildable from its commit.

2. What changed
===============

Release 1.4 changes the output port drivers. The RTL, the testbench, the
constraints, the floorplan, the grid, the pin order and the other stages
of the flow are those of release 1.3.

* Every output port is driven by a BUFx2, fixed from placement on.
  Release 1.3 drove them with HB1xp67 delay cells, to which the repair
  steps that trade slack for power had sized the port buffers down. The
  slow Liberty view's largest shortfall against the block fell from 3.92
  to 3.18 ps, and the port buffers draw 0.32 mW more.
* The specification, section 2.7, states that a pass 3 that a core reset
  drops may already have advanced the fragment identification count. The
  design behaves as in release 1.3.

3. Figures
==========

The figures of run 48 are listed below beside those of releases 1.1 and
1.3. Those that rest on the fakeram macros' typical-only views or on the
specification's macro power are estimates.

====================================  ==================  ==================  ==================
Figure                                Run 24 (1.1)        Run 47 (1.3)        Run 48 (1.4)
====================================  ==================  ==================  ==================
Sign-off                              SIGNOFF PASS,       SIGNOFF OPEN,       SIGNOFF OPEN,
                                      28 passed           27 passed; power    27 passed; power
                                                          goal open           goal open
Setup, worst (SS, 5% OCV)             +12.7 ps            +25.9 ps            +13.9 ps
Hold, worst (FF)                      +2.4 ps             +6.4 ps             +6.5 ps
Port registers from the mean arrival  31.1 ps             19.9 ps             19.5 ps
Clock slew at the registers (TT)      met                 54.39 ps            52.81 ps
clk mean arrival, SS / FF             369.8 / 237.6 ps    362.4 / 207.1 ps    357.2 / 203.0 ps
Static drop, VDD / VSS (estimates)    1.73% / 1.55%       1.89% / 1.59%       1.80% / 1.49%
Power on the workload (estimate)      254.0 mW            245.67 mW           245.73 mW
SLVT share                            4.0%                8.1%                7.9%
Pass latency, slower lane's rate      14 cycles,          14 cycles,          14 cycles,
                                      1.4006 G passes/s   1.4006 G passes/s   1.4006 G passes/s
Die area                              80,831.5 um2        80,831.5 um2        80,831.5 um2
Cells synthesised / placed            71,399 / 113,208    71,033 / 97,485     71,033 / 96,691
Clock tree buffers / hold cells       1,651 / 19,173      470 / 6,700         471 / 6,321
Views against the block (SS)          within 1.8 ps       one figure 3.92 ps  one figure 3.18 ps
====================================  ==================  ==================  ==================

The clk mean arrival is the project's clock figure script's mean over the
registers. Sign-off's means over the port registers of run 48 were 331.3 ps
at SS, 263.4 ps at TT and 227.8 ps at FF for ``clk``, and 213.5, 168.4 and
144.5 ps for ``hclk`` (integration notes, section 3).

4. Open items
=============

Listed in ``signoff/pending``, each after three attempts, with its best
figure and cause: the project's power goal of 240 mW (best 244.6 mW, run
46; 245.73 mW on run 48) and its clk insertion delay goal of 280 ps at SS
(best 339.6 ps, run 44; 357.2 ps on run 48). The slow Liberty view gives
``dep0_valid``'s late fall 3.18 ps short of the block, over the views
check's 3 ps bound, where the model writer's own table points fall short
(``views_timing``; integration notes, section 1.2). Mutants 104 and 13
survive sign-off's mutant check, above its bars, and the project's bound
assertions kill both. The integration notes, section 8, list what else is
open for the chip.
