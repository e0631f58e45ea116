.. ===========================================================================
.. release.rst : release note of Portrush-XLT 1.3
.. ===========================================================================

=========================
Portrush-XLT release 1.3
=========================

1. Contents
===========

Release 1.3 is the layout of commit 6ddd836, built by run 47 from a fresh
clone and put through a whole sign-off (``runs/r14_release_1_3.rst``). The
release holds the RTL of the two-lane block and its testbench, the
constraints of modes ``func`` and ``shift``, the synthesis, floorplan,
grid, placement, clock tree, routing and ECO scripts, the sign-off
configuration, and the make targets that build the hand-off views. ``make
handoff`` builds the GDS, the routed database and its DEF, the LEF
abstract, the final netlist, SDC for each mode, SPEF and Liberty at the
slow, typical and fast corners, and the drop report at peak load.

Every check of the specification's locked limits passed on run 47. The
project's own power goal (240 mW) is not met and stays listed in
``signoff/pending`` after three attempts, so the sign-off command ended
SIGNOFF OPEN rather than SIGNOFF PASS (section 4). Release 1.1 (run 24,
commit 20d1e9e), the last SIGNOFF PASS, stays buildable from its commit.

2. What changed
===============

Release 1.3 mends two defects of the RTL and one of CI. The constraints,
the floorplan, the grid, the pin order and the flow's stages are those of
release 1.2.

* Code 9 (length overflow) applies at new lengths above 16,375, at pass 2
  and at pass 3, so that the pass-3 total length (new length + 8) always
  fits its 14-bit field. Release 1.2 sent a pass 2 with a new length of
  16,376 to 16,383 above its MTU to a pass 3 whose total length wrapped.
* The fragment identification counts have no reset and carry on through
  core and fabric resets. Release 1.2 restarted them at 0 on a core reset,
  so a lane repeated identifications it had just sent.
* CI reads the router's DRC of the final database, after the last ECO
  routing, and its self-test plants a short in a copy of that database.
* The testbench and the reference model follow both rules, with two new
  runs (``length_overflow`` and ``identification``). The documents state
  both rules and correct the statements on resets, stalls, token slots,
  read-back and power-up listed in the interface specification.

3. Figures
==========

The figures of run 47 are listed below beside those of releases 1.1 and
1.2. Those that rest on the fakeram macros' typical-only views or on the
specification's macro power are estimates.

====================================  ==================  ==================  ==================
Figure                                Run 24 (1.1)        Run 46 (1.2)        Run 47 (1.3)
====================================  ==================  ==================  ==================
Sign-off                              SIGNOFF PASS,       26 passed; power    SIGNOFF OPEN,
                                      28 passed           goal open           27 passed; power
                                                                              goal open
Setup, worst (SS, 5% OCV)             +12.7 ps            +14.9 ps            +25.9 ps
Hold, worst (FF)                      +2.4 ps             +7.9 ps             +6.4 ps
Port registers from the mean arrival  31.1 ps             23.7 ps             19.9 ps
Clock slew at the registers (TT)      met                 50.37 ps            54.39 ps
clk mean arrival, SS / FF             369.8 / 237.6 ps    357.7 / 203.3 ps    362.4 / 207.1 ps
Static drop, VDD / VSS (estimates)    1.73% / 1.55%       1.77% / 1.55%       1.89% / 1.59%
Power on the workload (estimate)      254.0 mW            244.6 mW            245.67 mW
SLVT share                            4.0%                5.1%                8.1%
Pass latency, slower lane's rate      14 cycles,          14 cycles,          14 cycles,
                                      1.4006 G passes/s   1.4006 G passes/s   1.4006 G passes/s
Die area                              80,831.5 um2        80,831.5 um2        80,831.5 um2
Cells synthesised / placed            71,399 / 113,208    71,399 / 102,930    71,033 / 97,485
Clock tree buffers / hold cells       1,651 / 19,173      469 / 11,213        470 / 6,700
Views against the block (SS)          within 1.8 ps       one figure 3.96 ps  one figure 3.92 ps
====================================  ==================  ==================  ==================

The clk mean arrival is the project's clock figure script's mean over the
registers. Sign-off's means over the port registers of run 47 were 336.2 ps
at SS, 268.1 ps at TT and 232.5 ps at FF for ``clk``, and 214.6, 169.3 and
145.3 ps for ``hclk`` (integration notes, section 3).

4. Open items
=============

Listed in ``signoff/pending``, each after three attempts, with its best
figure and cause: the project's power goal of 240 mW (best 244.6 mW, run
46; 245.67 mW on run 47) and its clk insertion delay goal of 280 ps at SS
(best 339.6 ps, run 44; 362.4 ps on run 47). The slow Liberty view gives
``dep0_valid``'s late fall 3.92 ps short of the block, over the views
check's 3 ps bound (``views_timing``; integration notes, section 1.2).
Mutants 104 and 13 survive sign-off's mutant check, above its bars, and
the project's bound assertions kill both. The integration notes, section
8, list what else is open for the chip.
