.. ===========================================================================
.. r03_gate_regions.rst : clock gates cloned by region, trimmed skids
.. ===========================================================================

=========================================================
Run 3: clock gates cloned by region, trimmed skid entries
=========================================================

1. Setting
==========

Run 3 took the RTL of commit ccc4ff1 (skid and configuration entries behind
clock gates, 71,215 synthesised cells against 82,376) through the flow of
commit 42e4a93 at 8 threads. Figures are the flow's own, at SS with 5% OCV
for setup and at FF for hold. The structure and crossing checks of the
sign-off command ran on its final layout (section 4).

2. Cause
========

In run 1 about 23,000 hold buffers sat on the window's stage-to-stage paths.
Each stage's clock gate drove about 1,100 registers spread over both strips,
with 3 to 4 levels of tree below it, so two registers side by side in
adjacent stages shared only the top of the tree. At the fast corner the 5%
derate on the unshared 250 ps costs about 25 ps, which is the whole hold
budget of a direct QN-to-D wire. The tree builder's skew and useful-skew
options left 88 to 115 ps of skew and 18,500 to 19,500 hold buffers in every
setting tried.

3. Fix and result
=================

Each gate is now copied once for every region of about 200 of its registers
(1,956 gates), placed at the centroid of its registers, with buffered
enables. Regions of 100, 400 and 800 registers gave more hold misses. The
SRAM clock buffers move up the tree until each macro is clocked 60 ps ahead
of the registers that capture its data, and input-port hold buffers are
upsized while setup allows. The figures before and after, on the same
placement, are listed below.

============================  ===============  ==============
Item                          Tree of run 1    Region gates
============================  ===============  ==============
Hold buffers at CTS           10,939           6,701
CTS setup WNS / TNS (ps)      -68.8 / -1,077   +3.67 / 0
Hold buffers at route         7,017            5,838
Routed setup WNS (ps)         -39.7            +18.7
HB cells in the netlist       22,834           17,608
Router DRC                    0                0
============================  ===============  ==============

The Vt recovery stage then moved 4,421 cells with slack from SLVT and RVT to
slower flavours: SLVT fell from 6.6% to 3.9% of cells, setup from +31.2 to
+10.1 ps with extraction, and hold stayed at +6.18 ps.

4. Open after this run
======================

Placed setup with ideal clocks is -42.3 ps, 6 ps beyond the -36 ps allowed
before layout goes on. The worst path is the route table read in S5: 240 ps
of macro, then the way compare and a select whose hit signal is buffered
through four inverters to a wide fan-out. The tree's 60 ps of useful skew on
the macros clears it after CTS, but the RTL should narrow that fan-out. The
route stage's second hold repair still adds about 5,600 buffers for about
445 failing endpoints. Sign-off on this layout: structure passed, and
crossings passed apart from a pending row that no longer had a failure.
