.. ===========================================================================
.. integration.rst : notes for placing portrush in the chip
.. ===========================================================================

================================
Portrush-XLT integration notes
================================

1. Hand-off views
=================

The block is handed over as one flat hard macro. The views are built by
``make handoff`` from the routed database and land in ``build/handoff/``.

==================  ============================================================
View                Contents
==================  ============================================================
portrush.gds        layout, kit cells and macros merged
portrush.lef        abstract: outline, pins on their edges, obstructions M1 to M7
portrush.def        placed and routed database in DEF
portrush.v          final netlist with scan chains
portrush_*.lib      timing views, one corner a file, written from an SDC without
                    driving cells
portrush_*.spef     extracted parasitics, one corner a file
portrush_func.sdc   functional constraints
portrush_shift.sdc  scan shift constraints
portrush_ir.rpt     static drop at peak load
==================  ============================================================

2. Placement and pins
=====================

The block sits between the ingress pipeline (north) and the deparser (south).
Lane 0 takes the west half of both long edges and lane 1 the east half. Each
lane's window pins run with byte 0 nearest the centre line, and each output
pin lies at the x of the input pin of the same byte, so the neighbours can
route the windows straight. The AHB-Lite port and ``hclk`` are on the west
edge, the scan ports and ``test_mode`` on the east edge, and ``clk`` and
``rst_n`` at the centre of the north edge.

Signals use M1 to M7 inside the block. M8 and M9 carry only the power mesh,
and the chip's bumps land on M9 straps (section 4).

3. Clocks, resets and timing
============================

``clk`` (1.40 GHz) and ``hclk`` (500 MHz) are asynchronous, and every path
between them is bounded inside the block. The port budgets assume the window
inputs arrive 285 ps and the deparser outputs are needed 320 ps after the
mean arrival of ``clk`` at the block's registers; the AHB ports have 1.0 ns
each way against ``hclk``. Every register on a port path is clocked within
5% of the period of that mean (35.7 ps for ``clk``), so the chip can take the
mean as the block's insertion delay. On the signed-off layout (run 12) the
widest is 21.1 ps, at the slow corner, where the mean is 318.1 ps; the
hand-off timing views carry the latencies of each corner.

``rst_n`` may change at any time and is synchronised inside the block.
``ahb_hresetn`` must be released synchronously to ``hclk``, as the AHB-Lite
bus reset normally is, and is timed as an ``hclk`` input. The chip must hold
``scan_en`` and ``test_mode`` at 0 in functional operation.

4. Power
========

The block expects bumps at 50 um pitch over its area, VDD and VSS
alternating. Each bump lands on the M9 straps of its own net. The drop
budget inside the block is 2.4% at peak load, so a chip-level grid adds its
own drop on top of that and must keep the sum within the chip's budget.

5. Scan
=======

The 32 chains shift on the rising edge of their clock with ``scan_en`` and
``test_mode`` at 1. Chains 0 to 30 are on ``clk`` and chain 31 on ``hclk``;
the chip's tester interface must clock both at 100 MHz in shift.
