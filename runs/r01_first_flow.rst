.. ===========================================================================
.. r01_first_flow.rst : first full-size run from RTL to GDS
.. ===========================================================================

==========================================
Run 1: first full-size run from RTL to GDS
==========================================

1. Setting
==========

The first run took the full two-lane RTL (commit 6398c7e) through the flow of
commit 283cc28 at 8 threads: synthesis at 714 ps, the designed floorplan,
grid, scan swap and stitching, placement, clock tree, routing on M1 to M7 and
the GDS merge. Figures are the flow's own, at SS with 5% OCV and 21 ps setup
uncertainty, and at FF for hold; they are not sign-off figures.

2. What failed on the way
=========================

Four faults were found and fixed before the run completed. Each is listed with
its cause.

==============================  ==============================================  ===============================
Symptom                         Cause                                           Fix
==============================  ==============================================  ===============================
WNS -12 ps became -701 ps       legalising the global placement moved cells     each repair runs on a legal
after legalisation              4 um on average and up to 74 um                 placement, then legalises
SRAMs clocked 230 ps late       25 fF clock pins hung on tree leaves            each SRAM gets its own BUFx12,
                                                                                fed two levels above its leaf
11 M4 shorts, extraction        stacked 256x64 macros abutted, and the lower    0.96 um gap between stacked
refused (RCX-0577)              one's obstruction hems in the upper rd_out[0]   macros
31,000 hold buffers             chain links crossed clock-gate branches         chains visit one gate's flops
                                                                                at a time
==============================  ==============================================  ===============================

3. Result
=========

The run reached GDS with no router DRC or antenna violation. Its figures are
listed below.

=====================  ======================================================
Item                   Figure
=====================  ======================================================
Synthesis              82,376 cells, 43,924 registers
Core                   489.0 x 162.0 um, band 439.65 um in 21 columns
Placement              100,102 cells, utilisation 63.8%, WNS +23.8 ps, TNS 0
Clock tree             latency 411 to 500 ps, skew 88.6 ps, WNS +0.41 ps
Routing                0 DRC, setup +4.07 ps, hold -0.50 ps, TNS 0
Hold buffers           about 23,300 (28,180 HB cells counted in the DEF)
=====================  ======================================================

4. Open after this run
======================

The hold buffers add 23% to the placed cells. They sit on the window's
flop-to-flop paths between stages whose clock gates end 40 to 90 ps apart,
although the tree builder was asked for 30 ps of skew. About 11,000 of the
14,600 inverters left after synthesis come from the output skid, the input
skid and the configuration registers, whose enable muxes feed back the
registers' true value. IR drop, power and sign-off timing were not run.
