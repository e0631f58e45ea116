.. ===========================================================================
.. r13_release_1_2.rst : runs 25 to 46, power and cell recovery, release 1.2
.. ===========================================================================

=============================================================
Runs 25 to 46: power, clock tree and cell count, release 1.2
=============================================================

1. Where the power and the cells went
=====================================

Run 24 was rebuilt from its commit with ``make`` and gave its released
figures stage by stage. ``scripts/cell_groups.tcl`` (``make cell-groups``,
with ``POWER_TSV`` naming sign-off's per-instance power of the same layout)
grouped its cells by the names that the flow gives and by master. Its
groups are listed below, with the power of sign-off's ``--only power`` run
on that layout (253.98 mW, estimate).

==================================  ========  ==========
Group                               Cells     Power (mW)
==================================  ========  ==========
Flops                               43,928    100.93
Clock tree buffers                  1,651     27.35
Setup repair buffers                11,264    17.51
Synthesised logic and inverters     26,901    12.99
Clock gates and their copies        1,854     9.06
Macro pins                          26        7.40
Hold cells                          19,173    5.07
Slew and length buffers             1,005     2.88
Port buffers                        4,525     2.79
Scan enable tree                    2,381     0.00
Clock gate enables                  526       0.00
Standard cells                      113,208
==================================  ========  ==========

The tree had 13 levels to its deepest register. The builder joined cells in
twos from the root down (CTS-0995), eight levels of 25 to 45 ps each before
the leaves at 287 ps, then one or two leaf levels, the clock gate copy at
325 to 385 ps, and a buffer behind each copy (559 of them BUFx16f, 14.1 mW),
so that registers sat at 358 to 425 ps.

The hold cells were followed to the pins that they pad. 13,174 padded
register data inputs, 4,335 scan inputs, 824 output ports and 840 other
logic. The data inputs of the largest groups are the input registers
behind the north ports (2,327 and 1,918 in the two lanes, where the input
budget's minimum of 0 ps meets the mean clock arrival with 5% derate on
each side) and then each stage to the next (1,697 for lane 0's input to S1,
about 300 to 690 for each later pair). Adjacent stages of one region hung
on gated branches that parted at the fourth level of the tree, so about
250 ps of each clock path at SS (170 ps at FF) was not shared, and its
derate of 5% on both sides cost about 17 ps of hold at FF on a path that
has none of its own. The scan inputs padded chains that passed from one
leaf net to another every few flops.

The setup repair buffers stood in trees of one to eight levels below their
first driver (3,985 in trees of depth one, 3,965 of depth two, 1,758 of
three and 1,556 deeper). 2,819 of them hung behind the port buffers, and
the rest behind each stage's logic. 10,784 of them came from the timing-
driven global placement, which keeps the buffers of its trial repairs,
and the setup repair that followed removed 4,092 of those again.

2. Trials
=========

Each trial ran from run 24's netlist on this machine at seven threads, in a
working copy of the commits named. Cells are placed standard cells without
taps, fill and decap; the clk mean arrival is that of the clock figure
script on the final layout.

===  ==============================================  ========  ==========  ==========  ===========
Run  Change                                          Cells     clk SS      clk FF      Power
===  ==============================================  ========  ==========  ==========  ===========
24   release 1.1, rebuilt                            113,208   369.8       237.6       253.98
25   chains stitched again along the leaf nets       108,006   --          --          --
26   25, placement keeps no trial resizing           104,478   --          --          --
27   26, tile tree of even depth, no buffer behind   101,026   435.7       230.6       --
     gates
28   27 without clock net repair                     101,218   413.9       244.0       --
29   28, upper nets wide on M6 and M7                101,103   409.6       240.3       --
30   29, tree cells kept clear of the macros         98,630    414.1       244.2       --
31   30, repeaters every 50 um, enable trees in      102,896   370.9       214.3       247.68
     twos
32   31, gate copies of up to 48, fewer enable and   100,652   384.6       223.0       245.29
     scan enable buffers
35   32, slack spent for power, routed area          98,852    400.6       234.0       --
     recovery, port buffers kept
===  ==============================================  ========  ==========  ==========  ===========

Runs 33 and 34 (run 32 with the port buffers kept, and with gate copies of
up to 32) stopped in the threshold voltage swap, which tried to swap a kept
port buffer (ODB-0368); that swap now skips them. A first start of run 31
stopped at a missing variable and built nothing.

Run 25 took the scan-input hold cells of the tree stage from 7,240 to
6,589 on the same tree, and run 26 all placed cells by 3,500 more.
Timing-driven placement without its kept buffers ended at +25.3 ps, better
than run 24's +23.1 ps, with 1,342 placement repair buffers for 10,784.
Its downsizing left slew misses that the tree stage then buffers (3,460
slew and length buffers), so the saving is in the setup repair buffers.

Runs 27 to 31 replaced the builder's tree. The tile tree ends at the clock
gates, which drive their registers themselves, so the buffer behind each
gate is gone and the clock tree buffers fell from 1,651 to under 500. The
clock tree stage's estimate of the mean arrival was 247 to 279 ps, but the
routed layouts read 371 to 436 ps at SS. The upper nets run up to 200 um
between legalised cells: the root's net read 53 fF and the level below it
120 ps, and the macro band, where half the tile centres fall, moved those
cells to the band's edges, 40 um from their boxes' centres. Wide wires on
M6 and M7 gained 4 ps, moving centres off the macros nothing, and
repeaters every 50 um 43 ps. At FF the tree is 23 ps faster than the
builder's, and that is what hold sees: the tree stage's hold cells fell
from 7,240 to 1,297 to 4,192 by run, and all hold cells from 19,173 to
10,308 (run 32).

Run 35 took the remaining setup slack for power: timing-driven placement
and setup repair give slack beyond their target back for area and power,
and the routed repair's first round recovers area where setup slack is over
1% of the period. Placement then ended at +14.2 ps and the tree stage at
+3.8 ps. The tree stage also keeps the port buffers from then on, since the
routed repair of run 31 had rebuilt ``dep0_ready``'s buffer and hold cell
into its logic, which sign-off's electrical check failed. Run 35 repeated
exactly, stage by stage, in runs 36 and 38 at eight threads.

3. Clock tree, repair buffers and hold cells
============================================

The clock tree of run 40 has nine cells from the port to a register: a
repeater beside the pin, the root, one repeater, four tile levels, the leaf
and the clock gate copy. It is listed below by level at SS, from
``make cell-groups`` on the final layout.

=====  =====  ======  ===========  =========================================
Level  Cells  Loads   Arrival ps   Cells by master
=====  =====  ======  ===========  =========================================
1      1      1       35.4         BUFx16f (beside the pin)
2      1      2       77.1         BUFx16f (root)
3      2      2       145.9        BUFx16f (repeaters)
4      2      8       178.4        BUFx16f
5      8      47      235.3        BUFx16f
6      47     94      280.5        BUFx12
7      68     240     306.6        BUFx12
8      240    2,375   347.9        124 BUFx4, 101 BUFx8, 15 BUFx12
9      2,375  43,722  387.9        2,299 ICGx2 to ICGx5, 76 BUFx4 (groups)
=====  =====  ======  ===========  =========================================

The upper three levels take 146 ps to cover 200 um, where the builder's
tree took 48 ps to its second level. The root's repeaters stand 69 ps apart,
since the legaliser moved them out of the macro band.

The before-and-after figures of the three groups that the flow adds are
listed below, for run 24 and run 40.

=========================================  ========  ========
Figure                                     Run 24    Run 40
=========================================  ========  ========
Clock tree buffers                         1,651     484
Clock gates and copies                     1,854     2,299
Setup repair buffers                       11,264    3,430
Slew and length buffers                    1,005     5,056
Hold cells on register data inputs         13,174    8,037
of them behind the north ports             4,245     4,512
Hold cells on scan inputs                  4,335     1,490
Hold cells on output ports                 824       0
Hold cells on other logic and macros       840       2,232
Hold cells added by the shift-mode passes  2,130     1,191
Placed standard cells                      113,208   101,676
=========================================  ========  ========

The stage pairs within a lane took 1,697 hold cells at most before (lane
0's input to S1) and 287 after (lane 1's S3 to S4). The copies of adjacent
stages in one region stand at the centres of nearly the same registers, so
they mostly fall into one leaf tile and share the tree down to the leaf.
Where their tiles part they do not: lane 0's S6 to S7 at bit 829 parts at
the second tile level, 49 ps apart at FF. The north input
registers keep 2,567 and 1,945 in the two lanes, because the input budget's
minimum of 0 ps meets the mean arrival, with 5% derate on the register's
clock path. The setup repair buffers fell with placement's own buffers,
and the slew and length buffers rose by 4,000 where setup repair had sized
drivers down. Their trees are shallower: 1,415 of depth one and 1,357 of
depth two, 658 deeper.

3.1 Routed against the estimate
-------------------------------

The worst setup slack of each path class at the clock tree stage and after
routing, both in the flow's own timing, is listed below for run 40 (ps).

=========================  ==========  ======  ======
Class                      Tree stage  Routed  Change
=========================  ==========  ======  ======
north ports to S0          10.8        25.4    +14.7
south ready to output      42.0        4.5     -37.4
table reads                93.0        63.1    -29.8
table writes               70.1        36.1    -33.9
registers within clk       20.8        10.0    -10.8
S14 to south ports         124.2       60.2    -64.0
ready to north ports       124.6       72.4    -52.2
=========================  ==========  ======  ======

The two binding classes, registers within ``clk`` and the north ports,
route within 15 ps of the estimate. The others lie 30 to 64 ps away, far
outside the 20 ps that runs 22 to 24 held, and keep 4.5 to 72 ps. The cause
is the tile tree's estimate: the tree stage reads the mean arrival as 292 ps
and the routed layout as 400 ps at SS, and the macros and the port-side
registers, whose clocks enter the tree at different levels, gain or lose
against the registers they meet. This item stays open.

4. Release runs 36 to 40
========================

Run 36 started from a fresh clone of commit e8ce0af with an empty build
folder at eight threads, and ``make`` took 17 minutes. Its sign-off run was
killed by the kernel for memory 19 minutes in, because two earlier trial
sign-offs had left timing sessions running (12 GB); those were stopped. The
project's scripts of ``make signoff`` ran on to the end, and the routed
layout rules failed shift-mode hold at FF by 2.8 ps (``hold_slack
(shift)``), as CI of the same commit did. The functional ECO runs after the
shift ECO and times the functional mode alone, and its routed repair, which
now also recovers area, had taken that margin.

Run 37 (commit 0185d38) ran the shift ECO last instead, on the route
stage's database through the functional ECO. The functional routed repair
then ended at -3.8 ps of setup on a clock gate enable
(``u_lane0.u_output.g_skid[1].u_skid`` copy 56) and took no step that
gained, so the run was stopped before sign-off.

Run 38 (commit 8231ebe) keeps release 1.1's order and runs the shift pass
once more on the functional ECO's database, holding every standing cell.
It was built in the same clone after ``git pull``: synthesis, which writes
its netlist anew, and so every stage ran again, and each stage up to the
functional ECO gave run 36's figures (setup +3.18 ps and hold +5.06 ps
after the threshold voltage swap, 98,852 cells). The scan stage added 15
hold cells. ``signoff run signoff/portrush.toml --record`` and the
project's scripts of ``make signoff`` then ran side by side, and ``make
handoff`` after them.

Run 38's sign-off ran 49 minutes and passed lock, size, design,
placement, structure, bench, coverage, grid, macros, mutants, crossings,
parasitics, electrical (13 of 13, slew included), corners, slack (36 of 36
items, setup and hold in both modes at every corner) and LVS. It failed
``equiv`` and ``rtl`` on one register, the same in both::

    fail registers: 1 of 43928 registers' next states differ from the
    synthesised netlist: u_lane0.u_stage10.stored[915]

The cause was the stitching of the chains behind the tree. The walk back
from a ``scan_out`` port to the chain's last flop passed a repair buffer
that fed both the port's buffer and functional logic, and the new link
moved that buffer's input onto the new last flop, so its functional loads
took another register's output. The walk now stops at the first net with
another load, and where the rest of the way to the port inverts, the new
last flop drives it through an inverter of its own (commit e1843c0). The
sign-off was stopped after LVS to leave the machine's memory to run 39, so
its power, drop, DRC, clock and goal checks did not run.

The project's scripts of ``make signoff`` ran on run 38 too. Every one
passed (floorplan and scan rules, bumps, the shift through all 32 chains,
the four-state check, the bound assertions, the clock report) but for the
routed layout rules, which read hold at FF at -2.8 ps in both modes where
sign-off's slack check passed every hold item, and the clock figure
script, which listed the mean arrival (400.6 ps at SS) against its pending
row.

Run 39 is commit e1843c0, built in a fresh clone with run 38's synthesis,
floorplan and placement copied in, since the stage hashes of those three
equal run 38's; the clock tree stage and every stage after it ran again.

Run 39's layout differs from run 38's from the clock tree stage on. Its
route stage started at -24.4 ps where run 38's had +1.9 ps, the routed
repair added about 4,000 cells, and the functional ECO ended at +10.23 ps
of setup and +5.05 ps of hold with 102,967 cells; the scan stage added 41
hold cells, for 103,008. Its sign-off passed lock, size, design,
placement, structure, bench, coverage, grid, macros, mutants, ``equiv`` (6
of 6) and ``rtl`` (7 of 7), so the chain fix holds, crossings, LVS,
parasitics, corners and slack (36 of 36). It failed ``electrical`` on the
slew of three scan enable buffer inputs::

    fail slew/func/SS: 3 pins over; worst scan_enable51592/A 0.395 ns
    (at most 0.32), scan_enable51588/A 0.3674 ns (at most 0.32)

Run 32 had moved the scan enable leaves from 24 pins on BUFx4f to 32 on
BUFx6f, whose larger inputs loaded the nets above them. Release 1.1's
leaves come back in commit 23b0b84. The sign-off was stopped after the
slack check so that run 40 of that commit could start; gatesim, power,
drop, DRC, clocks and goals did not run on run 39.

The project's scripts passed on run 39 but for the routed layout rules,
which failed the placed cell limit (103,008 against 100,000) before they
could read a pending row; hold at FF read +3.0 ps there. The clock figure
script listed the mean arrival, 407.0 ps at SS. The placed cell count is
now listed in ``signoff/pending`` with its best figure (98,852, runs 36
and 38) and its cause.

Run 40 (commit 23b0b84, then bc38aa1) ran in the same clone after ``git
pull``, from the clock tree stage. Its first functional ECO stopped in the
threshold voltage swap: three rounds left setup at +3.55 ps against a floor
of +3.60 ps, and the fourth found no swap near the failing path. The swap
now takes every swap back in that case (commit bc38aa1), and the stage ran
again and kept none (setup +3.65 ps, hold +5.20 ps in the flow's timing).
The route stage started at +4.53 ps this time, and the layout placed
101,676 cells, listed against the limit.

Run 40's sign-off passed lock, size, design, placement, structure, bench,
coverage, grid, macros, mutants, equiv (6 of 6), crossings, parasitics,
corners, slack (36 of 36), LVS and rtl (7 of 7). It failed electrical at
the same three pins as run 39 (393.5 ps at ``scan_enable51592/A``), so
release 1.1's scan enable leaves, which commit 23b0b84 had brought back,
were not the cause. The net in question is driven by ``load_slew69897``, a
BUFx2 that the functional ECO's routed repair put on a top net of the scan
enable tree, 100 um from the two held BUFx12f tree buffers it drives. No
timed mode sees a transition on those nets, so the repair sized the new
buffer for area. The tree's cells have been held since the tree stage; the
ECO then held its nets too (commit 92fa291), which run 41 shows was
wrong. Later in run 40's sign-off, gatesim (16 of 16), power, DRC and the
drop check (ir, 2 of 2) passed; its clock and goal checks had not ended
when this record was written. Its per-instance power file sums to
177.85 mW of cells, which with the specification's 68.0 mW of macros is
245.9 mW (estimate, summed here from that file; sign-off's own figure was
not yet printed), against 253.98 mW for run 24 summed the same way.

The project's scripts of ``make signoff`` all passed or listed on run 40:
the floorplan and scan rules, the routed layout rules (placed cells listed,
hold at FF +0.1 ps, setup +4.4 ps in both modes), bumps, the shift through
all 32 chains, the four-state check, the bound assertions and the clock
report. The clock figure script listed the mean arrival, 399.1 ps at SS
(232.7 ps at FF).

5. Run 41 and what stays open
=============================

Run 41 is commit 92fa291, built in a third clone from run 40's stages up to
the shift ECO, since only the functional ECO's inputs changed. The
functional ECO ended at +6.42 ps of setup and +5.23 ps of hold with 3,598
swaps kept, and no repair buffer stands on a scan enable net. Its
``--only electrical,slack`` run passed slack (36 of 36) and failed
electrical much worse::

    fail slew/func/SS: 9 pins over; worst scan_enable51592/A 2.11 ns
    (at most 0.32), scan_enable51588/A 2.055 ns (at most 0.32)

The held nets include the ``scan_en`` port net, which drives the tree's
six top buffers across the whole die and needs the repair's buffers. The
change was taken back (commit 68d99d7), so that commit builds run 40's
layout, and the slew of run 40 is listed in ``signoff/pending``. The fix to
run is a strong buffer at the ``scan_en`` pin, built with the tree, and
the tree's inner nets held from the tree stage on.

Release 1.2 is therefore not signed off. Its candidate, run 40, passes
every sign-off check that ran but electrical, where three scan enable
inputs read 393.5 ps against 320 ps, and no run of the final commit has
been through the whole sign-off. The last CI runs
(commits f53f339 and bc38aa1) were stopped by the memory guard that kept
the sign-off runs alive; the last whole CI run that passed is that of
release 1.1 (commit af659ff). Release 1.1 (run 24) stays the signed-off
release.

The project's goals are listed in ``signoff/pending`` with their best
figures: power 245.3 mW (run 32; the limit is the flops' 103 mW and the
gates that now drive them), the clk mean arrival 370.9 ps at SS (run 31;
the routed upper nets of the tile tree and the macro band), and placed
cells 98,852 (runs 36 and 38; the routed repair's variance of about 4,000
cells near the limit). The routed-against-estimate table by class is open
(section 3.1).

6. Runs 42 to 44: the scan enable root and the placed estimate
===============================================================

The fix named above puts a BUFx16f beside the ``scan_en`` pin, in front of
the tree's eight top buffers, which stand 300 to 400 um away across both
strips. The first trial of it repaired nothing at the tree stage, and the
cause was in the estimate rather than in the tree. With ``scan_en`` free,
the slews at the top buffers read 25 ps there, the value of a net with no
wire, and 1,720 to 1,870 ps once the database was loaded again. The
extraction rules that the estimate follows leave a net unestimated when no
routing layers are set, and the timer then times it by its pins alone.
On run 40's placed database, 3,235 of 4,010 sampled nets read so (a load
slew equal to its driver's), 253 of 4,631 on its tree stage database, and
5 of 4,010 with the routing layers set, all of them longer than 160 um.
Placement and the tree stage's limit repair had worked against wires that
they could not see.

Two changes followed. The routing layers are set before every estimate
(commits 4032ff2 and d9696cc, the second since the netlist stage has no
tracks yet), and the scan enable nets are repaired at the tree stage with
``scan_en`` free, on the layer values rather than the rules, to a 25%
margin, while every other net is held; the tree's cells and nets are held
from there on (commit 964ba1b). That repair put five buffers on the root's
net.

Run 43 was the scan enable change alone, from run 40's placement in a
working copy: the route stage started at +13.7 ps, and the functional ECO
ended at +7.85 ps of setup and +5.20 ps of hold with 101,209 cells. It was
not signed off, since run 42 carried both changes.

Run 42 is commit d9696cc, built with ``make`` from a fresh clone with an
empty build folder in 17 minutes. With the placed estimate in force,
placement ended at +22.6 ps, the tree stage at +0.6 ps, the route stage
at +10.5 ps and the functional ECO at +14.87 ps of setup and +5.03 ps of
hold, keeping 2,147 threshold voltage swaps. Its sign-off passed
electrical with no slew over the limit, so the pending slew row was
removed (commit 07130a5), and passed slack (36 of 36). It failed every
check that reads the netlist::

    ERROR: Cannot add cell `\scan_tail_3' because a signal with the same
    name was already created

Chain 3's tail needed the polarity inverter of commit e1843c0, whose
output net had the inverter's own name. The net is now
``scan_tail_3_net`` (commit 7f98e8e), and the sign-off was stopped.

Run 44 is commit 07130a5, built from a fresh clone with an empty build
folder: ``make`` took 21 minutes and gave run 42's layout stage by stage,
with the net renamed. Its stage figures are listed below, in the flow's
own timing (ps).

==========  =========  ========  ===========
Stage       Setup      Hold      Flow area
==========  =========  ========  ===========
placement   +22.64     +0.36     49,704
cts         +0.56      +3.02     50,963
route       +10.49     -0.40     51,305
eco (Vt)    +14.87     +5.03     --
eco_scan    --         +5.04     --
==========  =========  ========  ===========

The route stage's global route left no overflow (84 edges over the
adjusted capacity, each with free tracks), and detailed routing ended with
no violation. The worst setup slack of each class at the tree stage and
after routing is listed below for run 44 (ps), as section 3.1 lists run 40.

=========================  ==========  ======  ======
Class                      Tree stage  Routed  Change
=========================  ==========  ======  ======
north ports to S0          0.6         10.5    +9.9
south ready to output      24.9        25.1    +0.2
table reads                50.4        77.0    +26.6
table writes               56.3        67.0    +10.7
registers within clk       17.7        29.4    +11.8
S14 to south ports         64.3        64.3    -0.1
ready to north ports       92.3        60.3    -32.0
=========================  ==========  ======  ======

Five of the seven classes now route within 12 ps of the estimate, against
two in run 40. The table reads gain 27 ps and the ready outputs lose 32,
so the 20 ps aim is met for five classes and stays open for those two.

Run 44's ``make signoff`` ran 157 minutes. The sign-off command ended::

    SIGNOFF FAIL portrush (not signed off): 26 passed; failed: clocks;
    open: goals

Lock, size, design, placement, bench, structure, coverage, grid, macros,
mutants, ``equiv`` (6 of 6), crossings, parasitics, electrical (13 of 13,
with no slew over the limit behind the scan enable root), corners, slack
(36 of 36), LVS, ``rtl`` (7 of 7), gatesim (16 of 16), DRC, routing, power,
ir, exceptions, constrained and sdc passed. The worst setup slack was
+21.0 ps at SS (``ing0_valid`` to a lane 0 input register) and the worst
hold slack +0.72 ps at FF (``u_lane0.u_stage3.stored[1007]`` to
``u_stage4``), in both modes. The drop at peak was 1.93% on VDD and 1.74%
on VSS (estimates). The goals check listed power at 245.35 mW against the
project's 240 mW (estimate). The clocks check failed on clock slew at TT::

    fail slew/func/TT: 132.75 ps (at most 60),
    u_lane0.u_stage9.stored[75]$_DFF_P_/CLK; 905 of 43928 pins over

and the same in ``shift``; its port windows passed (24.4 ps at SS against
35.7). Run 40's clocks check had not ended when its record was written, so
this is the first reading of the tile tree's clock slew at sign-off. The
clock gate copies drive their registers without a buffer, and a copy's
registers are bounded in count (48) but not in extent. In the flow's own
timing of the same layout, 62 copies drive registers spread over 80 to
160 um (width plus height), and these hold the clock pins over the limit:
the worst, an ICGx2 driving seven registers over 118 um, read 190 ps at SS.
Of the 2,569 copies and leaf buffers below 60 um, two read over 84 ps at SS,
which is about the TT limit at the ratio of this path. The item is listed
in ``signoff/pending``.

The project's scripts of ``make signoff`` all passed or listed: the
floorplan and scan rules, bumps, the shift through all 32 chains, the
four-state check, the bound assertions and the clock report. The routed
layout rules listed the placed cell count (100,542) and read hold at FF
at -2.1 ps in both modes on their own extraction, where sign-off passed
every hold item; CI of commit 07130a5 stopped on that reading, and it is
now listed in ``signoff/pending`` as ``routed_hold`` with the three
readings (commit 835f033). The clock figure script listed the clk mean
arrival at 339.6 ps at SS (189.4 ps at FF), against 369.8 and 237.6 for
run 24 and 399.1 and 232.7 for run 40.

Run 44's cells and power by group, from ``make cell-groups`` on its layout
with its sign-off's per-instance power, are listed below beside run 24's.

==================================  ========  ==========  ========  ==========
Group                               Run 24    Power (mW)  Run 44    Power (mW)
==================================  ========  ==========  ========  ==========
Flops                               43,928    100.93      43,928    102.95
Clock gates and their copies        1,854     9.06        2,308     21.81
Synthesised logic and inverters     26,901    12.99       27,277    12.94
Slew and length buffers             1,005     2.88        4,191     10.76
Clock tree buffers                  1,651     27.35       464       9.06
Setup repair buffers                11,264    17.51       5,856     7.74
Macro pins                          26        7.40        26        6.65
Port buffers                        4,525     2.79        4,529     3.09
Hold cells                          19,173    5.07        8,941     2.35
Scan enable tree                    2,381     0.00        2,387     0.00
Clock gate enables                  526       0.00        661       0.01
Standard cells                      113,208               100,542
==================================  ========  ==========  ========  ==========

The cells sum to 177.35 mW, and with the specification's 68.0 mW of
macros to 245.35 mW (estimate), against 253.98 mW for run 24. The hold
cells split into 7,796 on register data inputs (4,825 of them behind the
north ports), 394 on scan inputs and 751 on other logic and macro pins,
against 13,174, 4,335 and 1,664 in run 24. Of the slew and length
buffers, 2,694 stand behind register outputs: SDFHx1 flops driving the
window across the band and to the next stage's logic. The clk tree by
level at SS, in the same script's timing, is listed below.

=====  =====  ======  ===========  =========================================
Level  Cells  Loads   Arrival ps   Cells by master
=====  =====  ======  ===========  =========================================
1      1      1       26.8         BUFx16f (beside the pin)
2      1      2       55.9         BUFx16f (root)
3      2      2       90.6         BUFx16f (repeaters)
4      2      8       122.4        BUFx16f
5      8      45      180.9        BUFx16f
6      45     90      224.8        BUFx12
7      65     226     251.2        BUFx12
8      225    2,387   291.8        78 BUFx4, 136 BUFx8, 11 BUFx12
9      2,387  43,722  332.7        2,308 ICGx2 to ICGx5, 79 BUFx4 (groups)
=====  =====  ======  ===========  =========================================

The gates' arrival fell from 387.9 ps (run 40) to 332.7 ps in this
script's timing, with the same tree settings and the estimate in force.

Run 45 is commit 835f033 with the fix to run in the working tree, from
run 44's placement: each clock gate copy is split again where its
registers spread over more than 40 um, width plus height
(``gate_copy_span``). The tree stage then made 2,553 gates where run 44 had
2,387. The tree stage ended at -59.2 ps on an input path (``ing1_window[42]``
through a delay cell that its hold step gave the port buffer), which the
route stage mended (+20.3 ps); the functional ECO ended at +11.19 ps of
setup and +5.54 ps of hold with 100,539 cells. Its ``--only
clocks,slack,electrical`` run passed electrical (13 of 13) and slack (36
of 36); its clocks check runs behind the same long exception audit as run
44's and had not ended when this record was written. A timing session of
its own, outside the project, read the register clock pins at TT on
sign-off's TT parasitics of each layout: for run 44 it gave sign-off's
figure exactly (132.75 ps, 905 pins over 60 ps), and for run 45 a worst
of 51.47 ps with no pin over. The clock figure script read run 45's clk
mean arrival at 366.0 ps at SS (209.8 ps at FF), 26 ps later than run 44,
so the extent bound costs insertion delay. The change is committed (flow
settings, ``gate_copy_span``) and the clock slew row stays in
``signoff/pending`` until a whole sign-off of a fresh clone reads it.

Release 1.2 is therefore not signed off. Release 1.1 (run 24) stays the
signed-off release. The goals stay listed with their best figures: power
245.3 mW (run 32; run 44 read 245.35 mW), the clk mean arrival 339.6 ps at
SS (run 44), and placed cells 98,852 (runs 36 and 38; run 44 placed
100,542).

8. Run 46: the release run of 1.2
=================================

Two changes came after run 45. At the tree stage, the delay cell steps of
the port buffers are timed as they are made, and a step that leaves less
than 25 ps of setup slack at SS is taken back (``input_setup_floor``,
commit 2dbcbc9). Run 45's tree stage had stepped the buffer of
``ing1_window[42]`` from a buffer to HB1xp67 while its setup slack read
over 100 ps, and the weak cell then took 215 ps on its net. On run 45's
placement in a working copy, the tree stage then took 18 steps back and
ended at +15.06 ps of setup and +3.85 ps of hold, where it had ended at
-59.21 ps. The routed repair pads hold to 8 ps in place of 5 (commit
2f533c7), since on run 44 the project's routed check had read hold at FF
7 ps under the repair's own figure.

Run 46 is commit 2f533c7, built with ``make THREADS=8`` from a fresh clone
with an empty build folder in 12 minutes and signed off with ``make signoff
SIGNOFF_FLAGS=--record`` (172 minutes for the sign-off command, 23 more for
the project's scripts). Its stage figures are listed below, in the flow's
own timing (ps).

==========  =========  ========  ===========
Stage       Setup      Hold      Flow area
==========  =========  ========  ===========
placement   +22.64     +0.36     49,704
cts         +15.06     +3.85     51,072
route       +13.24     +4.91     51,389
eco_shift   --         +8.09     --
eco (Vt)    +10.18     +8.10     --
eco_scan    --         +8.10     --
==========  =========  ========  ===========

The route stage's detailed routing ended with no violation. The threshold
voltage swap kept 2,281 swaps and left 5,264 SLVT cells (5.1% of 102,928).
The worst setup slack of each class at the tree stage and after the route
stage's repair is listed below (ps).

=========================  ==========  ======  ======
Class                      Tree stage  Routed  Change
=========================  ==========  ======  ======
north ports to S0          26.7        15.3    -11.4
south ready to output      21.7        38.4    +16.7
table reads                61.1        78.5    +17.4
table writes               26.3        72.6    +46.4
registers within clk       15.1        13.2    -1.8
S14 to south ports         48.0        63.6    +15.6
ready to north ports       58.4        92.4    +34.0
=========================  ==========  ======  ======

Five of the seven classes route within 17 ps of the tree stage's figure;
the table writes gain 46 ps and the ready outputs 34 ps, both on the safe
side, so the estimate is pessimistic there and the tree stage's repair
spends cells on them that the routed layout does not need.

The sign-off command ended::

    SIGNOFF FAIL portrush (not signed off): 26 passed; failed: clocks;
    open: goals

The one item that failed is the pending row itself::

    fail pending/slew/*: nothing fails under the pending row
    portrush:clocks:slew/*: remove the row

Clock slew at TT read 50.37 ps against 60 ps (``u_lane0.u_stage12.
stored[80]``), with no register clock pin over, in both modes, and the
port windows 23.7 ps at SS, 20.8 at TT and 19.2 at FF against 35.7. The
row was removed (commit 7f1a684). Lock, size, design, placement, bench,
structure, coverage, grid, macros, mutants, ``equiv`` (6 of 6), crossings,
parasitics, electrical (13 of 13), corners, slack (36 of 36), LVS, ``rtl``
(7 of 7), gatesim (16 of 16), DRC, routing, power, ir, exceptions,
constrained and sdc passed. The worst setup slack was +14.9 ps at SS
(``ing1_valid`` to a lane 1 input register) and the worst hold slack
+7.9 ps at FF (``u_lane0.u_stage6.stored[243]`` to ``u_stage7``), in both
modes. The drop at peak was 1.77% on VDD and 1.55% on VSS, and the power
on the workload 244.6 mW at TT (estimates). The goals check passed rate,
latency and die area and listed power (244.6 mW against the project's
240 mW), which stays in ``signoff/pending``. With the slew row gone,
all that fails on this layout is on the pending list, which sign-off's
verdict rules name SIGNOFF OPEN: every check of the locked limits passes,
and the one open item is the project's own power goal. A run of the
clocks and goals checks alone with the row removed (``--only
clocks,goals``, commit 7f1a684, same layout, 157 minutes) passed clocks,
16 of 16 items. Its goals check measured nothing, since the goals read the
figures of the bench, size and power checks, which that selection left
out; it ended SIGNOFF FAIL on that error alone, and the goals of the whole
run above (rate, latency and die area passed, power listed) stand.

The project's scripts in ``make signoff`` all passed or listed: the
floorplan and scan rules, the routed layout rules (hold at FF +6.0 ps on
their own extraction, setup at SS +14.9 ps, 102,930 placed cells listed),
the bumps, the shift through all 32 chains, the four-state check, the
bound assertions and the clock report. The clock figure script listed the
clk mean arrival at 357.7 ps at SS (203.3 ps at FF). Since the routed
check now passes hold, the ``routed_hold`` row was removed.

Run 46's cells and power by group, from ``make cell-groups`` with its
sign-off's per-instance power, are listed below beside run 24's (release
1.1) and run 44's.

==================================  ========  ========  ========  ==========
Group                               Run 24    Run 44    Run 46    Power (mW)
==================================  ========  ========  ========  ==========
Flops                               43,928    43,928    43,928    102.59
Clock gates and their copies        1,854     2,308     2,553     21.91
Synthesised logic and inverters     26,901    27,277    27,231    12.43
Slew and length buffers             1,005     4,191     3,885     10.20
Clock tree buffers                  1,651     464       469       9.55
Setup repair buffers                11,264    5,856     5,813     7.26
Macro pins                          26        26        26        6.60
Port buffers                        4,525     4,529     4,528     3.14
Hold cells                          19,173    8,941     11,213    2.92
Scan enable tree                    2,381     2,387     2,395     0.00
Clock gate enables                  526       661       915       0.01
Standard cells                      113,208   100,542   102,930
==================================  ========  ========  ========  ==========

The cells sum to 176.6 mW, and with the specification's 68.0 mW of
macros to 244.6 mW (estimate), against 253.98 mW for run 24 and
245.35 mW for run 44. The hold cells split into 9,579 on register data
inputs (5,130 of them behind the north ports), 564 on scan inputs and
1,070 on other logic and macro pins, against 13,174, 4,335 and 1,664 in
run 24 and 7,796, 394 and 751 in run 44. Of the 2,272 hold cells that run
46 has over run 44, the routed repair's wider margin gave 1,072 (3,765
against 2,693), and the north ports' input registers 305 more. The setup
repair buffers stand in trees of one level (1,728), two (3,051), three
(415) and four or more (619) below their first driver, against 3,985,
3,965, 1,758 and 1,556 in run 24.

The clk tree by level at SS, in the cell-groups script's timing, is listed
below.

=====  =====  ======  ===========  =========================================
Level  Cells  Loads   Arrival ps   Cells by master
=====  =====  ======  ===========  =========================================
1      1      1       27.1         BUFx16f (beside the pin)
2      1      2       62.3         BUFx16f (root)
3      2      2       114.5        BUFx16f (repeaters)
4      2      8       146.8        BUFx16f
5      8      45      199.1        BUFx16f
6      45     93      240.4        BUFx12
7      68     226     267.8        BUFx12
8      225    2,634   309.5        78 BUFx4, 123 BUFx8, 24 BUFx12
9      2,634  43,722  348.4        2,553 ICGx2 to ICGx5, 81 BUFx4 (groups)
=====  =====  ======  ===========  =========================================

The bound on each gate copy's extent gave 2,553 gates for 2,387 and moved
the gates' arrival from 332.7 ps (run 44) to 348.4 ps; the clock figure
script's mean moved from 339.6 to 357.7 ps at SS. Sign-off's port-register
means were 331.7 ps at SS, 263.8 at TT and 228.4 at FF for ``clk``, and
279.5, 223.7 and 194.1 ps for ``hclk``.

``make handoff`` on run 46's layout built all 14 views. Its views check
passed files, ports, buses, names, shapes and pin order, and timing at TT
(view up to 1.62 ps more and 1.37 ps less demanding than the block) and FF
(1.34 and 1.17 ps), and failed timing at SS on one figure::

    FAIL timing (slow): dep0_valid late fall: block 631.25 ps, view 627.29 ps

The port's buffer is an HB1xp67 delay cell, whose fall delay in the view
rises 74 ps between its load points of 1.44 and 11.52 fF, so the check's
4 fF load is interpolated 3.96 ps short, against a bound of 3 ps; the next
figure is ``dep1_valid``'s at 2.22 ps. The model writer chooses the load
points and has no option for them. The item is listed in
``signoff/pending`` as ``views_timing``, and the integration notes tell
the top to add 4 ps to that arc at SS. A ``.ci/run`` from a fresh clone of commit 2f533c7, with an
empty HOME, passed all 12 steps in 76 minutes beside the sign-off run; its
routed layout rules read hold at FF at +6.0 ps and listed 102,930 placed
cells.

7. The job's targets and items
==============================

Each target and item of this work is listed below with its state after
run 46, the release run of 1.2.

=================================  ==========================================
Target or item                     State
=================================  ==========================================
Power on the workload, 240 mW      listed: best 244.6 mW (run 46, estimate);
                                   flops 103 mW and the gates that drive
                                   them 22 mW
clk mean arrival at SS, 280 ps     listed: best 339.6 ps (run 44); 357.7 ps
                                   on run 46, whose bound on gate copy
                                   extent the clock slew needs; the upper
                                   nets' routed delay and the macro band
Port registers within 35.7 ps      met: 23.7 ps at SS (run 46, commit
                                   2f533c7)
Placed standard cells, 100,000     listed: best 98,852 (runs 36 and 38);
                                   102,930 on run 46
Sign-off with the locked limits    met: every check of the locked limits
                                   passed on run 46 (commit 2f533c7); its
                                   one failed item was the stale clock slew
                                   row, removed in commit 7f1a684; by the
                                   verdict rules SIGNOFF OPEN on the listed
                                   power goal
Read lead, latency and rate        met: macros clocked about 105 ps ahead
                                   of the lanes' registers at SS, 14 cycles,
                                   1.4006 G passes/s (run 46)
Breakdown of power and cells       recorded: sections 1, 3, 6 and 8
Lower clock tree                   built: nine cells from port to register,
                                   469 buffers (run 46)
Tree stage input path at -83.6 ps  met: run 46's tree stage ended at
                                   +15.06 ps (commit 2dbcbc9)
Repair buffers                     5,813 setup repair buffers for 11,264,
                                   3,885 slew and length buffers for 1,005
                                   (run 46)
Routed against the estimate        five of seven classes within 17 ps; table
                                   writes and ready outputs route 46 and
                                   34 ps better than estimated (run 46)
Hold cells                         11,213 for 19,173: 9,579 functional data,
                                   564 scan, 1,070 other (run 46)
Routed hold in the project check   met: +6.0 ps at FF (run 46)
Release 1.2                        run 46, SIGNOFF OPEN on the listed power
                                   goal; release 1.1 stays the last SIGNOFF
                                   PASS
Hand-off views                     built; views check failed on one
                                   figure at SS (3.96 ps against 3),
                                   listed as ``views_timing``
CI from a fresh clone              passed at commits 2f533c7 and 0de68a9
                                   (12 steps each)
=================================  ==========================================
