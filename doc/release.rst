.. ===========================================================================
.. release.rst : release note of Portrush-XLT 1.1
.. ===========================================================================

=========================
Portrush-XLT release 1.1
=========================

1. Contents
===========

Release 1.1 is the layout of commit 20d1e9e, built by run 24 from a fresh
clone and signed off (``runs/r12_release_1_1.rst``), with its hand-off views
built at commit af659ff. That commit changes only how the Liberty views are
timed, so no stage of the layout ran again. The release holds the RTL of the
two-lane block and its testbench, the constraints of modes ``func`` and
``shift``, the synthesis, floorplan, grid, placement, clock tree, routing
and ECO scripts, the sign-off configuration, and the make targets that build
the hand-off views. ``make handoff`` builds the GDS, the routed database and
its DEF, the LEF abstract, the final netlist, SDC for each mode, SPEF and
Liberty at the slow, typical and fast corners, and the drop report at peak
load.

Release 1.0 (run 21, commit 5078bf7) was not signed off. It failed the
slew limit at one scan enable buffer, and its slow Liberty view failed the
views check. Release 1.1 mends both: the scan enable tree's nets above the
leaves span at most 150 um, the shift-mode hold repair pads scan inputs to
15 ps, and the views are timed as sign-off times the block.

2. Figures
==========

The figures of run 24 are listed below. Those that rest on the fakeram
macros' typical-only views or on the specification's macro power are
estimates.

====================================  ===================================
Figure                                Run 24
====================================  ===================================
Sign-off                              SIGNOFF PASS, 28 passed
Setup, worst (SS, 5% OCV)             +12.7 ps
Hold, worst (FF)                      +2.4 ps
Port registers from the mean arrival  31.1 ps (limit 35.7)
Static drop, VDD / VSS                1.73% / 1.55% (estimates)
Power on the workload                 254.0 mW (estimate)
SLVT share                            4.0%
Pass latency, slower lane's rate      14 cycles, 1.4006 G passes/s
Die area                              80,831.5 um2 (limit 80,832)
Cells synthesised / placed            71,399 / 113,208
Views against the block               within 1.8 ps at every corner
====================================  ===================================

3. Open items
=============

``signoff/pending`` is empty. Mutants 104 and 13 survive sign-off's mutant
check, above its bars, and the project's bound assertions kill both. The
clock tree stage leaves one input path at -83.6 ps, which the route stage
mends. The integration notes, section 8, list what else is open for the
chip.
