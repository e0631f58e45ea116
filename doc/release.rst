.. ===========================================================================
.. release.rst : release note of Portrush-XLT 1.0
.. ===========================================================================

=========================
Portrush-XLT release 1.0
=========================

1. Contents
===========

Release 1.0 is commit 5078bf7 with its records, built by run 21 from a fresh
clone (``runs/r11_release.rst``). It holds the RTL of the two-lane block
and its testbench, the constraints of modes ``func`` and ``shift``, the
synthesis, floorplan, grid, placement, clock tree, routing and ECO scripts,
the sign-off configuration, and the make targets that build the hand-off
views. ``make handoff`` builds the GDS, the routed database and its DEF, the
LEF abstract, the final netlist, SDC for each mode, SPEF and Liberty at the
slow, typical and fast corners, and the drop report at peak load.

2. Figures
==========

The figures of run 21 are listed below. Those that rest on the fakeram
macros' typical-only views or on the specification's macro power are
estimates.

====================================  ===================================
Figure                                Run 21
====================================  ===================================
Setup, worst (SS, 5% OCV)             +10.5 ps
Hold, worst (FF)                      +2.1 ps
Port registers from the mean arrival  33.2 ps (limit 35.7)
Static drop, VDD / VSS                1.75% / 1.81% (estimates)
Power on the workload                 256.0 mW (estimate)
SLVT share                            4.6%
Pass latency, slower lane's rate      14 cycles, 1.4006 G passes/s
Die area                              80,831.5 um2 (limit 80,832)
Cells synthesised / placed            71,399 / 109,903
====================================  ===================================

3. Open items
=============

The release is not signed off. Sign-off ended ``SIGNOFF FAIL`` on one
electrical item, a slew of 336 ps against 320 ps at one scan enable buffer,
and the views check failed on the slow Liberty view's hold requirement at
``ahb_hwdata[26]``, 32.8 ps more demanding than the block against a
tolerance of 30 ps. Both are listed in ``signoff/pending`` with their
causes. Mutants 104 and 13 survive sign-off's mutant check, and the
project's bound assertions kill both. The integration notes, section 8,
list what else is open for the chip.
