.. ===========================================================================
.. r11_release.rst : release run 21 from a fresh clone
.. ===========================================================================

=======================================
Run 21: release run from a fresh clone
=======================================

1. The run
==========

Run 21 is the release run of commit 5078bf7. It started from a fresh clone
with an empty build folder at eight threads, and ran ``make``, ``make
signoff SIGNOFF_FLAGS=--record`` and ``make handoff`` in turn. ``make`` took
6 minutes and reproduced run 20 stage by stage (routed +27.18 ps before the
ECO, final +10.26 ps, hold +5.07 ps, SLVT 4.6%, port registers within
18.6 ps at the tree stage). The sign-off part took 72 minutes and the
hand-off 6.

2. Sign-off
===========

The sign-off command ended as below. ``runs/signoff.csv`` holds its figures.

.. code-block:: none

   FAIL  electrical   11 of 13 items passed, 379 s
         fail slew/func/SS: 1 pins over; worst scan_enable30930/A 0.3361 ns (at most 0.32)
         fail slew/shift/SS: 1 pins over; worst scan_enable30930/A 0.3361 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 393 s
   PASS  clocks       16 of 16 items passed
   SIGNOFF FAIL portrush (not signed off): 27 passed; failed: electrical;
         not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: lock, size, placement with the die-area goal
(80,831.5 um2 against 80,832), design, structure, bench, coverage (100% of
lines and branches), grid, macros, equiv, crossings, mutants (96.7%, control
95%), parasitics, corners, slack, lvs, rtl, gatesim, power, drc, routing,
ir, clocks, constrained, sdc, exceptions and goals. The figures are listed
below.

============================================  ==============================
Figure                                        Run 21
============================================  ==============================
Setup, worst (func, SS)                       +10.5 ps
Hold, worst (func and shift, FF)              +2.1 ps
Port registers from the mean arrival          33.2 ps (limit 35.7)
Mean clk arrival, SS / TT / FF                315.3 / 243.9 / 205.5 ps
Static drop, VDD / VSS                        1.75% / 1.81% (estimates)
Power on the workload, TT                     256.0 mW (estimate)
Cells placed / synthesised                    109,903 / 71,399
SLVT share (flow count)                       4.6% (5,077 cells)
============================================  ==============================

The one miss is a slew of 336 ps against 320 ps at the input of a scan
enable buffer in lane 0. A buffer that the clock tree stage's limit repair
put on the scan enable tree drives 211 um to two held tree buffers. The
ECO's limit repair, with its tighter 288 ps limit, found the pin and could
not mend it. The fix is to build the scan enable tree with nets of bounded
span, and it was not made in this release. It is listed in
``signoff/pending``.

3. Own checks and hand-off
==========================

The project's checks in ``make signoff`` all passed: floorplan and scan
rules, routed layout rules in both modes, bump feed points, the scan shift
through 32 chains, the four-state check, the bound assertions in all eight
bench runs, the clock skew figures (north inputs within 33.7 ps of the mean
at SS, south outputs 24.4 ps) and the clock report.

``make handoff`` built all 14 views. The views check passed files, ports,
buses, names, pin shapes and the pin order, and the interface timing at the
typical and fast corners. At the slow corner the view's hold requirement at
``ahb_hwdata[26]`` reads 32.8 ps more demanding than the block's own timing,
over the 30 ps tolerance, so the check failed and the item is listed.

.. code-block:: none

   FAIL timing (slow): ahb_hwdata[26] hold rise: block -71.79 ps, view -38.97 ps
   PASS timing (typical): view up to 23.52 ps more demanding, 1.03 ps less
   PASS timing (fast): view up to 18.39 ps more demanding, 0.94 ps less

4. Clock terms
==============

The clock report of run 21 (``make clock-report``) gives the clock terms of
the worst path of each class below, in ps.

======================  =====  ======  =======  =========  =====
Class                   Check  Launch  Capture  Pessimism  Slack
======================  =====  ======  =======  =========  =====
table reads             setup  263.5   326.9    16.5       24.4
table reads             hold   119.7   251.5    -12.6      93.9
table writes            setup  360.5   214.3    10.1       31.3
table writes            hold   212.1   192.7    -10.7      23.3
registers within clk    setup  334.2   275.9    14.7       10.3
registers within clk    hold   215.3   258.6    -15.8      5.1
======================  =====  ======  =======  =========  =====

5. After the release
====================

Run 22 tried the fix of the slew miss from the working tree: the scan enable
tree's nets above the leaves were held to 150 um of span. Sign-off's
electrical check then passed, with nothing left under the pending slew row.
Its slack check found one hold miss at FF, -0.27 ps on a scan path
(``u_lane1.u_stage12.stored[803]`` to ``stored[805]``, SI). The shift-mode
hold repair pads only the ends that miss in the flow's own timing, and this
end met there by less than sign-off's extra pessimism. Run 22's clock check
and the rest of sign-off were not run, and the change was not committed, so
the release stays as run 21 built it. The next step is a shift-mode repair
that pads the ends under its margin while it still holds every cell.
