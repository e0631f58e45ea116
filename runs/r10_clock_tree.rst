.. ===========================================================================
.. r10_clock_tree.rst : clock arrivals, tree depth and their cost
.. ===========================================================================

=============================================
Run 12: clock arrivals, tree depth and cost
=============================================

1. Arrivals by register group
=============================

The project's clock figure script read ``clk`` arrivals from 192.9 to
402.6 ps around a mean of 341.9 ps on run 12's final layout at the slow
corner. That is a 210 ps spread on a 714 ps clock. ``scripts/clock_report.tcl``
(``make clock-report``) breaks it down by register group. It times the final
database on its own extraction, read back through SPEF, at the slow corner
with the 5% derate, and counts the cells between the clock port and each
clock pin as levels. The groups of run 12 are listed below, in ps.

======  ==========================  =========  =====  =====  =====  ======
Lane    Group                       Registers  Min    Mean   Max    Levels
======  ==========================  =========  =====  =====  =====  ======
0       input and skid              2,187      325.6  336.9  351.6  8 to 9
0       window stages S1 to S4      4,746      316.4  337.2  401.7  9
0       read capture (S5, S7, S10)  3,371      318.4  338.8  372.4  9 to 10
0       other window stages         6,634      315.2  339.3  366.5  9 to 10
0       output and skid             3,297      316.5  333.3  369.3  9
0       configuration               1,250      320.8  347.9  370.7  9 to 10
0       macros                      13         205.7  246.1  263.1  6 to 7
1       input and skid              2,187      313.7  337.2  358.0  8 to 10
1       window stages S1 to S4      4,746      327.7  350.6  381.1  9 to 10
1       read capture (S5, S7, S10)  3,371      321.0  349.4  394.4  9 to 10
1       other window stages         6,634      310.0  346.4  395.9  9 to 10
1       output and skid             3,297      317.4  335.5  361.2  9
1       configuration               1,250      320.9  349.8  394.6  9
1       macros                      13         190.9  243.3  261.8  5 to 7
--      command dispatcher          278        318.9  341.5  353.2  9
--      ``hclk``, AHB slave         206        185.7  188.8  203.3  5 to 6
======  ==========================  =========  =====  =====  =====  ======

The early tail is the 26 macros and nothing else: the 26 earliest ``clk``
clock pins are the macros (190.9 to 263.1 ps), and every register arrives
at 310 ps or later. The late tail is small. 177 registers arrive at 380 ps
or later, all but one of them in lane 1's late window stages and
configuration, on branches of 10 levels, and one register of lane 0's S3
reaches 401.7 ps. Without the macros the registers span 310.0 to 401.7 ps,
and 99.6% of them lie between 310 and 380 ps.

2. Structure
============

The tree has 9 levels to a typical register. Seven are the builder's
buffers from the root at the north centre pin down to a leaf, then the
clock gate copy and one buffer behind it. It holds 1,496 buffers (558
BUFx16f, 122 BUFx12, 193 BUFx8 and 623 BUFx4) and 1,832 clock gate copies.
Each macro hangs on a buffer of its own, lifted up the tree until it is
clocked ``sram_clock_lead`` (60 ps) before the earliest register that
captures its read data. That lift gives the macros their 6 levels.

3. What the spread costs
========================

The macros' lead is useful skew, taken on purpose. Each table read (S5, S7
and S9) uses the macro's 218 ps clock to output, a four-way compare and the
result select in one cycle, and the lead adds about 95 ps to that cycle.
The table writes and the address paths pay for it, since the data launches
at a register and is captured at the early macro. Run 12's sign-off clock
terms for the worst path of each class are listed below, in ps, with the
derate in.

======================  =====  ======  =======  ==========  =====
Class                   Check  Launch  Capture  Pessimism   Slack
======================  =====  ======  =======  ==========  =====
table reads             setup  254.7   287.5    12.8        12.1
table reads             hold   145.4   241.3    -4.6        103.3
table writes            setup  331.1   231.4    12.8        21.0
table writes            hold   181.2   166.3    -14.9       35.6
registers within clk    setup  355.4   282.4    12.8        10.6
registers within clk    hold   192.1   227.2    -8.1        5.1
======================  =====  ======  =======  ==========  =====

The table reads gain 33 ps from the lead on their worst path, and the writes
lose 100 ps and still keep 21 ps. The worst register path launches 73 ps
after its capture (41 ps of skew and 32 ps of derate), and 12.8 ps of
pessimism comes back on the shared part of the tree. The derate costs a path
5% of each side's latency beyond the shared part. With insertion near
340 ps and the branches splitting about 128 ps from the root, that is about
20 ps of every register path's setup margin and about 13 ps of its hold
margin.

4. Decision
===========

The tails were read for their cause before anything was changed. The early
tail is the useful skew that the read stages need, so it stays. The late
tail holds 0.4% of the registers and is 40 ps above the mean, on lane 1
branches one level deeper than the rest. It does not bind: every class
meets at sign-off, and the port registers, the only ones held to the mean,
lie within 21.1 ps of it. The tree was therefore not rebuilt, and the port
window step and the tree settings are unchanged.

A lower insertion delay is the next thing to try. The root already sits at
the north centre. Driving a trunk of BUFx16f along the middle of the band,
with taps every 60 um into each strip, would replace the builder's first four
levels (about 150 ps of the 340 ps) with two levels of about 45 ps each. The
expected figure is an insertion near 260 ps at the slow corner and about
6 ps less derate on every register path, at the cost of a hand-built
trunk, which the builder then no longer balances (an own trunk needs its
taps listed to the builder, and gated branches behind it are not balanced).
