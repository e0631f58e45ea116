.. ===========================================================================
.. integration.rst : notes for placing portrush in the chip
.. ===========================================================================

================================
Portrush-XLT integration notes
================================

1. Hand-off views
=================

The block is handed over as one flat hard macro. ``make handoff`` builds the
views below from the signed-off layout into ``build/handoff/``, fails when
any of them is missing or empty, and then reads them back (section 1.2). The
GDS, database, DEF and netlist are the signed-off files themselves.

1.1 Views
---------

The views that ``make handoff`` builds are listed below.

=====================  ========================================================
View                   Contents
=====================  ========================================================
portrush.gds           layout with the kit's cells merged, macros as abstracts
portrush.odb           routed database, in the layout tool's own format
portrush.def           routed database in DEF
portrush.lef           abstract: outline, signal pins on their edges, VDD and
                       VSS with the block's grid from M1 to M9, obstructions
                       over the whole die on M1 to M9
portrush.v             final netlist with scan chains
portrush_func.sdc      functional constraints
portrush_shift.sdc     scan shift constraints
portrush_slow.lib      timing view of mode ``func`` at SS, 0.63 V, 100 C
portrush_typical.lib   timing view of mode ``func`` at TT, 0.70 V, 25 C
portrush_fast.lib      timing view of mode ``func`` at FF, 0.77 V, 0 C
portrush_slow.spef     extracted parasitics for the slow corner
portrush_typical.spef  the same extraction, for the typical corner
portrush_fast.spef     the same extraction, for the fast corner
portrush_ir.rpt        static drop per rail at peak load, from the last whole
                       sign-off run, with its drop map ``portrush_ir.png``
=====================  ========================================================

The views fall short of a production hand-off in the ways below.

- The kit holds one extraction model, so the three SPEF files are one
  extraction under three names, and the corners differ only in their cell
  libraries.
- The SRAM macros have a typical timing view only. Every timing view times
  their arcs at typical delays with the constraints' 10% derate, so figures
  on paths through a macro are estimates. The kit has no GDS of the macros,
  so the GDS holds their LEF abstracts. The IR report rests on the
  specification's macro power and is an estimate as well.
- The timing views model mode ``func`` alone and carry no power data and no
  supply pins. Shift timing needs the netlist, its SPEF and
  ``portrush_shift.sdc``.
- The timing views' delay arcs carry no OCV derate, while their setup and
  hold values carry the block's 5%. A top must therefore apply its own 5%
  derate to the block's arcs, as the check in section 1.2 does.
- The timing views time the inputs of a gate that carry one signal one at
  a time, as sign-off does. Where one signal drives two inputs of a gate,
  the gate switches faster than its table gives (28.1 ps faster at one
  AO332 in the hold path of ``ahb_hwdata[26]`` at SS, run 21), so a top
  that models such inputs as switching together reads some early paths
  shorter than the views give.
- The timing views leave out path exceptions written with ``-through`` or
  ``-to``, and give ``rst_n`` a setup value against ``clk``, where the block
  bounds it by a maximum delay that ignores clock latency.
- The constraints count the port budgets from internal registers (section
  3), so they serve the block's own netlist only. Their driving cells name
  the slow corner's library.
- The LEF blocks every layer over the whole die, so nothing is routed across
  the block, and its supply pins carry the whole grid, which makes the file
  16 MB. It holds no antenna figures, because the kit has no antenna rules.
- Only the layout tool in use opens the database, and the DEF carries the
  same layout for other tools.
- The netlist lists its ports as scalars first and then buses, each in
  alphabetical order, not in the RTL's order, so the top connects the block
  by name.

1.2 Views check
---------------

``make check-views`` reads every view back. It compares the ports, their
directions and bus ranges in the LEF, the DEF, the netlist and the three
timing views. It compares each LEF pin shape with the DEF and with the
GDS's pin shape and label, and the pins' order, layers and pitches with the
interface specification, section 7. At each corner it then times the final
netlist on that corner's SPEF, and the corner's timing view alone in a
one-cell wrapper, in a session each, both with the functional constraints
(the same clocks, uncertainty, derate, drivers and loads). It compares the
setup and hold of every timed input, and the late and early clock-to-output
of every output, on the north, south and west edges, for a rising and a
falling signal, counted from the clock's edge at its source. ``rst_n`` is
left out for the reason above, and the east edge's ports are held or false
in this mode.

A timing view passes when it is at most 3 ps less demanding than the block
and at most 30 ps more demanding. The 3 ps cover the view's tables, which
give each value at a few input slews and loads and interpolate between them
(up to 2.2 ps on run 12). An error in that direction would hide a miss at
the top, so it is held to that size. An error of the other sign costs the
top margin but hides no miss, so it may reach 30 ps. A view of the wrong corner moves the figures by far more,
for example 260 ps on the late clock-to-output of ``dep0_window[5]``
between SS and FF.

The views of run 48's layout (release 1.4) passed the file, port, bus,
name, shape and order comparisons, and the timing comparison at TT and FF.
At SS one of its 17,856 figures failed: the late fall at ``dep0_valid``,
593.54 ps in the view against 596.72 ps in the block, 3.18 ps less
demanding than the block against the 3 ps bound. The port is driven by a
BUFx2 through an AND2 and a NOR2 from its register. With the clock's input
slew set to 20 ps and no driving cell, the view is 1.7 ps short of the
block at its own load point of 11.52 fF and 3.4 ps short at the port's
4.3 fF, which lies between the points of 2.88 and 11.52 fF. The model
writer chooses those points and offers no option for them. A top that
reads the slow view should add 4 ps to ``dep0_valid``'s late
clock-to-output. The block's worst output setup slack at SS is 80.6 ps, so
that path has at least as much. The item is listed in ``signoff/pending``
as ``views_timing``. The largest other differences of run 48's views are
listed below.

======  ==============================================  ===============================================
Corner  View more demanding                             View less demanding
======  ==============================================  ===============================================
SS      2.18 ps, ``ing0_window[18]`` setup, fall        1.94 ps, ``ing0_window[18]`` hold, fall
TT      2.37 ps, ``ing0_window[18]`` setup, fall        2.09 ps, ``ing0_window[18]`` hold, fall
FF      2.27 ps, ``ing0_window[18]`` setup, fall        1.93 ps, ``ing0_window[18]`` hold, fall
======  ==============================================  ===============================================

The views of run 24's layout (release 1.1) passed every comparison.
Run 21's slow view had failed it, with the hold requirement at
``ahb_hwdata[26]`` 32.8 ps more demanding than the block, because the layout
tool then timed joint gate inputs as switching together. The largest run 24
differences at the 4,464 timed ports (17,856 figures a corner) were as
listed below.

======  ==============================================  ===============================================
Corner  View more demanding                             View less demanding
======  ==============================================  ===============================================
SS      1.37 ps, ``ahb_haddr[2]`` setup, fall           1.79 ps, ``dep0_valid`` early, rise
TT      1.13 ps, ``ahb_haddr[3]`` setup, fall           1.32 ps, ``dep0_valid`` early, fall
FF      1.11 ps, ``ahb_haddr[2]`` setup, fall           0.81 ps, ``ahb_haddr[2]`` hold, fall
======  ==============================================  ===============================================

2. Placement and pins
=====================

The chip carries four blocks, one for each pipeline, and each sits between
its pipeline's ingress stage (north) and deparser (south). The die of each
is 486.000 x 166.320 um (80,831.5 um2), the outline frozen with the RTL, and
run 48's layout (release 1.4) fits it.

Lane 0 takes the west half of both long edges and lane 1 the east half. Each
lane's window pins run with byte 0 nearest the centre line, and each output
pin lies at the x of the input pin of the same byte, so the neighbours can
route the windows straight. The AHB-Lite port and ``hclk`` are on the west
edge, the scan ports and ``test_mode`` on the east edge, and ``clk`` and
``rst_n`` at the centre of the north edge.

Signals use M1 to M7 inside the block. M8 and M9 carry only the power mesh,
and the chip's bumps land on M9 straps (section 6).

The four blocks differ only in their block number, which software writes as
table 6 (interface specification, section 3.2). The block number has no
reset, so software must give each block a different number (0 to 3) before
traffic starts. Otherwise two blocks can give fragments the same
identification. The tables have no reset, so after power-up software writes
every VNI map and route entry with valid 0 in each lane before traffic
starts.

3. Clocks and insertion delay
=============================

``clk`` (1.40 GHz) and ``hclk`` (500 MHz) are asynchronous, and every path
between them is bounded inside the block. In shift both run at 100 MHz. The
rules of a fabric reset (interface specification, section 5.2) need an
``hclk`` period of more than two ``clk`` periods. Every reset is
synchronous, so each clock must run while its domain is in reset.

The port budgets of section 4 count from the mean clock arrival at the
block's registers. The chip therefore balances its clock tree to each
block's ``clk`` and ``hclk`` pins with that mean as the block's insertion
delay. The means of run 48's sign-off (release 1.4) are listed below, with
the window that the port registers hold to them, which is the largest
distance of any register on a port path from the mean.

======  ===============  =================  ================  ==================
Corner  clk mean (ps)    clk window (ps)    hclk mean (ps)    hclk window (ps)
======  ===============  =================  ================  ==================
SS      331.3            19.5               213.5             15.7
TT      263.4            16.0               168.4             11.9
FF      227.8            15.0               144.5             11.1
======  ===============  =================  ================  ==================

Release 1.1 (run 24) had ``clk`` means of 369.8, 283.9 and 237.6 ps and
``hclk`` means of 246.7, 190.5 and 160.0 ps at SS, TT and FF: a chip tree
balanced to release 1.1 must move its taps to these block pins by the
difference (``clk`` 39 ps earlier at SS and 10 ps earlier at FF, ``hclk``
33 ps earlier at SS and 16 ps earlier at FF). The mean over all registers,
by the project's clock figure script, is 357.2 ps at SS and 203.0 ps at FF.
The macros are clocked about 100 ps ahead of the lanes' registers.

The window's limit is 5% of the period, which is 35.7 ps for ``clk`` and
100 ps for ``hclk`` in mode ``func``, and 500 ps for both in mode ``shift``.
In ``func`` the windows cover 6,579 ``clk`` and 206 ``hclk`` port registers.
In ``shift`` the means are the same, and the ``clk`` window is 19.9 ps (SS)
over 6,651 registers.

4. Port budgets
===============

Every budget is a delay outside the block, counted from the mean clock
arrival of section 3. An input delay is the time after that arrival at which
the neighbour's signal reaches the pin. An output delay is the time that the
neighbour needs after the pin before the next arrival. The functional
budgets are listed below.

=====  =====  ========  ========  ================================================
Clock  Dir    Min (ps)  Max (ps)  Ports
=====  =====  ========  ========  ================================================
clk    in     0         285       ``ing*_valid``, ``ing*_window``, ``ing*_meta``,
                                  ``dep*_ready``
clk    out    0         320       ``dep*_valid``, ``dep*_window``,
                                  ``dep*_length``, ``dep*_consumed``,
                                  ``dep*_meta``, ``ing*_ready``
hclk   in     0         1,000     every ``ahb_*`` input, ``ahb_hresetn`` included
hclk   out    0         1,000     ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
=====  =====  ========  ========  ================================================

``rst_n`` has an input delay of 0 and a bound of one ``clk`` period (714 ps)
to the first stage of its synchroniser, with no hold check. ``scan_en`` and
``test_mode`` must be held at 0, and the scan ports are not timed in this
mode. Every input is driven by ``BUFx4_ASAP7_75t_R``. Every output drives
4 fF, except the AHB outputs, which drive 10 fF. Setup uncertainty is 21 ps,
hold uncertainty 8 ps, and the derate is 5% early and late.

On run 12's sign-off the input paths met the 285 ps budget with 5.8 ps to
spare at SS (``ing1_valid`` to a lane 1 input register). On run 48 the
worst setup slack of the block was 13.9 ps at SS, on the same kind of path
(``ing0_valid`` to a lane 0 input register), so a neighbour cannot run past
its budget. Output setup slack was +80.6 ps at SS and output hold slack
+42.9 ps at FF (run 48).

The scan shift budgets are listed below. Both clocks have a period of 10 ns.

=====  =====  ========  ========  ================================================
Clock  Dir    Min (ps)  Max (ps)  Ports
=====  =====  ========  ========  ================================================
clk    in     0         3,000     ``rst_n``, ``ing*``, ``dep*_ready``,
                                  ``scan_in[30:0]``
clk    out    0         3,000     ``dep*`` outputs, ``ing*_ready``,
                                  ``scan_out[30:0]``
hclk   in     0         3,000     ``ahb_*`` inputs, ``scan_in[31]``
hclk   out    0         3,000     ``ahb_*`` outputs, ``scan_out[31]``
=====  =====  ========  ========  ================================================

``scan_en`` and ``test_mode`` are held at 1 in shift.

5. Resets
=========

Each clock domain has its own reset, and either may be asserted alone. While
a domain is in reset, no port of that domain accepts a transfer.

5.1 Core reset
--------------

``rst_n`` may change at any time. Both of its edges pass a two-flop
synchroniser on ``clk``, so the core reset begins two rising edges after
``rst_n`` falls and ends two rising edges after it rises. ``rst_n`` must
therefore stay low for at least three ``clk`` cycles with ``clk`` running.

During the core reset ``ing*_ready`` and ``dep*_valid`` are 0, and every
pass in flight is dropped. The neighbours must treat those packets as lost.
Tables, MTU profiles, source addresses and the block number keep their
contents, and the fragment identification counts carry on through the reset.
The AHB side keeps running. A command that has not acted yet is held and runs
again once the reset has ended, and a CMD write receives ERROR while STATUS
core in reset reads 1.

5.2 Fabric reset
----------------

``ahb_hresetn`` must be released synchronously to ``hclk``, as the AHB-Lite
bus reset normally is, and is timed as an ``hclk`` input. It clears the AHB
slave state. During it ``ahb_hreadyout`` is 1, ``ahb_hresp`` is 0 and no
transfer is taken. The lanes keep running with the tables as they are. A
command that the core has begun runs to its end, and one whose request had
not reached the core is dropped, so software reads STATUS until busy is 0
and repeats it.

5.3 First cycle after a reset
-----------------------------

What each neighbour may send in the first cycle after each reset is listed
below.

===========  ============================================  ============================================
Neighbour    After a core reset                            After a fabric reset
===========  ============================================  ============================================
Ingress      a pass, which is taken, because               a pass, as the lanes never stopped
             ``ing*_ready`` is 1 in that cycle
Deparser     ``dep*_ready`` at any value                   ``dep*_ready`` at any value
AHB master   any transfer, though a CMD write receives     any transfer, which is taken, though a DATA
             ERROR until STATUS core in reset reads 0,     or CMD write receives ERROR in the first
             about two ``hclk`` cycles after the core      cycle, and STATUS reads 0x23, or 0x13
             reset ends                                    with one lane, in the first two cycles
===========  ============================================  ============================================

A transfer that receives ERROR changes nothing, so software repeats it.

6. Power
========

The supply is 0.70 V. At peak load, the sustained run of minimum-size
packets on both lanes, one block draws 245.7 mW at TT on run 48's sign-off,
about 0.35 A, and four blocks about 1.40 A (run 24, release 1.1: 254.0 mW). These are estimates, because the
macros count at the specification's 2.0 and 3.0 mW and their timing views
are typical only.

The block's share of the chip's static drop is 2.4% at peak (16.8 mV), the
specification's 3% at 1.25 times peak, counted from the bumps to the cells
with the bumps as ideal sources. On run 48 the drop was 1.80% (12.6 mV) on
VDD and 1.49% (10.4 mV) on VSS, both estimates. Drops add across levels, so
the chip's own drop from its supply to each bump must fit in what the chip's
budget leaves after the block's 2.4%.

The grid expects the bumps listed below, at 50 um pitch in ten columns and
three rows, VDD and VSS alternating, 15 of each. The coordinates are bump
centres in orientation N from the die's lower-left corner.

=====  ========  ===============================  ===============================
Row    y (um)    VDD at x (um)                    VSS at x (um)
=====  ========  ===============================  ===============================
0      33.16     18, 118, 218, 318, 418           68, 168, 268, 368, 468
1      83.16     68, 168, 268, 368, 468           18, 118, 218, 318, 418
2      133.16    18, 118, 218, 318, 418           68, 168, 268, 368, 468
=====  ========  ===============================  ===============================

Each bump feeds only its own net's M9 straps (2.0 um wide, 6.0 um pitch), at
their M8 vias inside a 20 um square centred on it. These 163 VDD and 170 VSS
points are the drop run's only sources, so a bump that misses its site
voids the figure. The map holds in orientation FS as well. In FN or S the
columns reverse and each site takes the other net, so the chip's
checkerboard must then be offset by one pitch at that block.

7. Scan
=======

The 32 chains shift on the rising edge of their clock with ``scan_en`` and
``test_mode`` at 1. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The
chains of run 48's netlist are listed below, and the project's shift
simulation passed a pattern through each of them.

=========  =====  ================
Chains     Clock  Flops a chain
=========  =====  ================
0 to 30    clk    1,410 or 1,411
31         hclk   206
=========  =====  ================

A load of every chain takes 1,411 cycles, 14.1 us at 100 MHz. The flops'
outputs are inverting, so the 12 chains of 1,411 flops (2, 5, 7, 10, 12, 15,
18, 20, 23, 25, 28 and 30) return the complement of their input. Chain
lengths follow the layout and can change with a rebuild. In ``test_mode``
the core reset synchroniser is bypassed, so ``rst_n`` drives the core reset
directly.

8. Open items
=============

Release 1.4 (run 48) passes every check of the specification's locked
limits. The project's own goals for power (240 mW) and clk insertion delay
(280 ps at SS) are listed in ``signoff/pending`` with their best figures,
so sign-off's verdict is SIGNOFF OPEN, not PASS. One figure of the slow
Liberty view is 3.18 ps short of the block (section 1.2, listed as
``views_timing``).
Release 1.1 (run 24) was the last SIGNOFF PASS. The points below are open
for the chip.

- The bump map is centred on the die, because the block's place on the
  chip's bump grid was not known. A chip grid that cannot meet it needs a
  new map and a new drop run.
- Paths that touch a macro, the power and the drop rest on the macros'
  typical-only views and the specification's macro power, so they are
  estimates.
- The kit holds one extraction model, so the slow, typical and fast
  parasitics are one extraction, in the views and at sign-off.
- The kit has no antenna rules, and DRC ran on the flow's ASAP7 deck, the
  only one the kit has.
- No capture mode (``scan_en`` 0, ``test_mode`` 1) is constrained, so
  ``rst_n`` driving the core reset directly is timed only in shift.
- No chip-level timing or drop run has been made with these views.

9. Rebuilding the views
=======================

Every view is rebuilt from a checkout of the repository with the installed
tools (listed in ``tools/README.rst``), the sign-off command and the ASAP7
kit in ``$FLOW_HOME/platforms/asap7``. Each stage saves a database and a DEF
in ``build/flow/`` and reruns only when the content of its inputs changes,
so a target builds every stage it needs. The targets are listed below.

==================  ===============================================================
Target              Builds
==================  ===============================================================
``make synth``      synthesised netlist, ``build/flow/synth.v``
``make``            layout to GDS, ``build/flow/final.def``, ``final.odb``,
                    ``final.v`` and ``final.gds``
``make handoff``    GDS, LEF, netlist, SDC of both modes, and SPEF and Liberty at
                    the slow, typical and fast corners, in ``build/handoff/``
``make liberty``    SRAM views without placeholder power, for the power run
``make bumps``      bump feed points, ``signoff/bumps.toml``, from the floorplan
``make power``      power and static drop at peak load, in ``build/signoff/ir/``
``make signoff``    the whole sign-off and the project's own checks
``make ci``         the CI steps, from the bench to the four-state check
==================  ===============================================================

``make signoff`` needs about 36 GB of memory, and its sign-off part took
65 minutes on run 48 (80 on run 47, 172 on run 46 and 78 on run 24). The
clocks and exceptions checks' audit of the exceptions by port is most of
it.
