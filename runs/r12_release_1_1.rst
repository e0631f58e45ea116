.. ===========================================================================
.. r12_release_1_1.rst : runs 22 to 24, release run 24 signed off
.. ===========================================================================

========================================================
Runs 22 to 24: the slew and scan hold fixes, release 1.1
========================================================

1. Causes and fixes
===================

Run 21, the release run of commit 5078bf7, failed sign-off's slew limit at
one pin: 336 ps against 320 ps at ``scan_enable30930/A``, where a limit
repair buffer of the scan enable tree drove 211 um to two held tree
buffers. The clock tree stage builds that tree in levels, and only its
leaf groups had a bounded span.

Run 22 (a trial) held every net above the leaves to 150 um of span as
well, and a level stops where its pins lie too far apart for any group.
Sign-off's electrical check then passed, but its slack check missed hold at
FF by 0.27 ps on one scan path, ``u_lane1.u_stage12.stored[803]`` to
``stored[805]`` (SI). The shift-mode ECO had padded every end to 5 ps in
the flow's own timing, and this end read +6.64 ps there. Sign-off read its
capture clock 6.3 ps later, through an ICG copy and two tree buffers, so the
margin did not cover it.

The shift-mode ECO now runs two repairs while it holds every existing
cell. The first pads scan inputs (SI pins) alone to 15 ps: for that call
only, the hold checks of every other register input and output port are
taken out of timing, and they are taken back before the second repair,
which pads every end to 5 ps as before. A scan path keeps hundreds of ps of
setup slack in both modes, so the wider margin costs only hold cells. On the
run 22 layout 2,018 scan inputs lay under 15 ps and 4,089 functional D pins
under 15 ps as well, which the restriction kept from being padded (padding
them had cost functional setup 26 ps in an earlier trial).

Run 23 (a trial from the working tree of commit 20d1e9e) repeated the
stages from routing on run 22's database. The first repair added 2,077
scan hold cells in two rounds, the second 53. Sign-off's slack and electrical checks
passed (setup +12.7 ps, hold +2.40 ps at FF, worst slew 311 ps), and the
slew row left ``signoff/pending``.

The views check of run 21 failed at the slow corner: the Liberty view's
hold at ``ahb_hwdata[26]`` was 32.8 ps more demanding than the block. The
delay report of the layout tool gave the cause. The AO332 ``_085983_`` on
that path has two inputs on one signal, and the tool times such inputs as
switching together, 28.1 ps faster than the library table at that slew,
while sign-off's timer and the check time them one at a time. The view
session now turns that option off through the view hook, so the views are
timed as sign-off times the block. On run 21's layout the slow view then
agreed with the block within 1.6 ps at every port.

2. Release run 24
=================

Run 24 is the release run of commit 20d1e9e. It started from a fresh clone
with an empty build folder at eight threads, and ran ``make`` (7 minutes),
``make signoff SIGNOFF_FLAGS=--record`` (78 minutes) and ``make handoff``
(5 minutes). ``make`` reproduced run 23 stage by stage. The hand-off was
then built again at commit af659ff, which adds the view hook. No stage input
changed, so only the three Liberty views and the views check ran again.

The sign-off command ended as below. ``runs/signoff.csv`` holds its figures.

.. code-block:: none

   PASS  electrical   13 of 13 items passed, 534 s
   PASS  slack        36 of 36 items passed, 550 s
   PASS  clocks       16 of 16 items passed, 4238 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS portrush: 28 passed; not applicable: frozen, antenna, rebuilt,
         levels, faults, record

Every check passed: lock, size, structure, placement with the die-area goal
(80,831.5 um2 against 80,832), design, bench, coverage (100% of lines and
branches), grid, macros, equiv, crossings, mutants (96.7%, control 95%),
parasitics, electrical, corners, slack, lvs, rtl, gatesim, power, drc,
ir, routing, clocks, constrained, sdc and goals. The project's own checks
in ``make signoff`` passed as well: floorplan and scan rules, routed layout
rules in both modes, bump feed points, the scan shift through 32 chains
(43,928 flops), the four-state check, the bound assertions, the clock skew
figures and the clock report.

The figures are listed below. Drop, power and paths through a macro rest on
the fakeram views and the specification's macro power, so they are
estimates.

============================================  ==============================
Figure                                        Run 24
============================================  ==============================
Setup, worst (func, SS)                       +12.7 ps
Hold, worst (func and shift, FF)              +2.40 ps
Port registers from the mean arrival, clk     31.1 / 25.1 / 21.9 ps (SS/TT/FF, limit 35.7)
Mean clk arrival, SS / TT / FF                369.8 / 283.9 / 237.6 ps
Mean hclk arrival, SS / TT / FF               246.7 / 190.5 / 160.0 ps
Worst slew (SS)                               311.1 ps at enable_fanout26142/A (limit 320)
Static drop at peak, VDD / VSS                1.73% / 1.55% (estimates)
Power on the workload, TT                     254.0 mW (estimate)
Cells placed / synthesised                    113,208 / 71,399
SLVT share (flow count)                       4.0% (4,574 cells)
Utilisation                                   66.9%
============================================  ==============================

The worst path of each check is listed below, from sign-off's slack items.

=====  ======  ======  ======================================================
Mode   Check   Slack   Path
=====  ======  ======  ======================================================
func   setup   +12.7   ``dep0_ready`` to a lane 0 output skid clock gate (SS)
func   hold    +2.40   ``u_lane1.u_stage11.stored[811]`` to
                       ``u_stage12.stored[811]`` D (FF)
shift  setup   +364.0  ``u_ahb_slave.data[20]`` to
                       ``u_command_dispatcher.token_data[20]`` (SS)
shift  hold    +2.40   the same path as func (FF)
=====  ======  ======  ======================================================

3. Routed timing before the ECO
===============================

The class table of the clock tree and route stages (``path_classes.tcl``)
reads as below for run 24, in ps of setup slack at SS.

======================  ==========  ===========  ==========
Class                   Tree        Route        Difference
======================  ==========  ===========  ==========
north ports to S0       -83.64      23.47        +107.1
south ready to output   17.05       21.15        +4.1
table reads             40.37       41.79        +1.4
table writes            34.37       54.56        +20.2
registers within clk    22.59       41.30        +18.7
registers within hclk   1216.69     1180.70      -36.0
S14 to south ports      55.96       54.10        -1.9
ready to north ports    93.52       134.75       +41.2
crossings, hclk to clk  361.79      348.11       -13.7
crossings, clk to hclk  1547.42     1521.76      -25.7
AHB inputs              285.53      230.36       -55.2
AHB outputs             344.13      302.85       -41.3
======================  ==========  ===========  ==========

Every ``clk`` class reads as well routed as at the tree stage, or within
14 ps of it. The ``hclk`` classes read 36 to 55 ps worse, with over 230 ps
of slack left, for the reason given for run 20. The tree stage's -83.6 ps
is one path: the hold repair of that stage gave the input buffer of
``ing1_window[116]`` a hold cell (HB1xp67, 228 ps into its load), which the
stage's setup repair left. The route stage's repair mended it. Runs 22 and
23 show the same figure, and run 21 did not (+0.30 ps), so it came with the
new scan enable tree. Placement met with +23.1 ps. The miss is listed as a
weakness of the tree stage's repair, which leaves the path behind.

4. Hand-off
===========

``make handoff`` built all 14 views, and the views check passed every part.
The view session of commit af659ff gave the lines below.

.. code-block:: none

   PASS timing (slow): 17856 figures at 4464 ports; view up to 1.37 ps more
        demanding, and up to 1.79 ps less
   PASS timing (typical): view up to 1.13 ps more demanding, 1.32 ps less
   PASS timing (fast): view up to 1.11 ps more demanding, 0.81 ps less

The same check on the views of commit 20d1e9e, before the hook, also
passed on this layout, with up to 24.6 ps more demanding (``ing1_window[112]``
hold at SS).

5. What was not run
===================

The clock check of runs 22 and 23 was not run, since those runs were
trials; run 24 ran it in full. The clock tree was not rebuilt for a lower
insertion delay (``r10_clock_tree.rst``). The IR record ``ir_peak.rst``
stays that of run 12, and run 24's figures are those above and in the
hand-off report ``portrush_ir.rpt``.
