.. ===========================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ===========================================================================

==========================
Portrush-XLT design review
==========================

1. Scope
========

The plan was reviewed against the block specification before any design
work, by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. A second reading of the plan added the
cases S1 to S4. Each case that held is listed with its fix and the test or
run that covers it.

2. Findings
===========

The findings are listed below. A covering item named as a bench run is a
``+test=`` run of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Eleven columns and six channels a lane made the macro band 487.8 um
       long against a 474 um core. The area behind the core also counted
       30,000 flops where 15 window stages and three skid entries a lane
       hold about 40,000.
     - high
     - Both policy macros stand stacked in one centre column, channels are 8
       to 10 um, and the band is 439 to 461 um. Cell area is derived from the
       flop count, and the core width is checked against the band as well as
       the area.
     - Floorplan run with all 26 macros legal; floorplan check script
   * - R2
     - Shifting the window by the strip and push lengths moved each kept byte
       110 to 200 um along the edge, and 512 to 1,664 wires crossed the byte
       63/64 cut of one lane against about 1,350 tracks.
     - high
     - The output carries ``length`` and ``consumed``. Pass 1 leaves the
       window unchanged, pass 2 writes the new headers over bytes 0 to P-1,
       pass 3 writes the fragment header at P. Only the SID placement is a
       shift.
     - Bench runs ``random`` and ``review`` check window, ``length`` and
       ``consumed`` of every pass; global-route overflow at placement
   * - R3
     - With one outer VLAN tag and an IPv6 outer header the strip is 88 bytes,
       and the inner TCP ports fall outside the 128-byte window, so a hash of
       the inner 5-tuple cannot be taken.
     - high
     - The flow hash is the CRC-8 of the outer UDP source port and the VNI.
     - Bench run ``review``: two outer tags, IPv6 outer, inner IPv6 TCP
   * - R4
     - The command word and the request loaded on one ``hclk`` edge, so a
       command bit could arrive after the core sampled it, and a data write
       just after the command could land while the core read it.
     - high
     - The request rises one ``hclk`` cycle after the command loads. Crossing
       paths are bounded at the destination period. DATA and CMD writes
       while busy receive ERROR.
     - Sign-off timing of the crossing bounds; bench run ``commands`` (data
       write right after a command)
   * - R5
     - A synchronised fabric reset released the slave two cycles after the
       master, whose first write then completed OKAY and was lost.
     - high
     - ``ahb_hresetn`` is used directly as an ``hclk`` input.
     - Bench run ``fabric_reset``: access in the first cycle after release
   * - R6
     - Nothing carried the core's reset state to ``hclk``, so a command
       issued just after ``rst_n`` fell received OKAY.
     - medium
     - The core reset state crosses through a two-flop synchroniser; a
       command near a core-reset edge either receives ERROR or runs after
       the reset, and every command acts at least once.
     - Bench run ``core_reset``
   * - R7
     - The route key had no address family, so IPv4 32.1.9.9 and IPv6
       2001:4860::8888 in one VRF with a /16 prefix shared one route.
     - medium
     - The family bit is part of the route key, its hashes and the entry.
     - Bench run ``review``
   * - R8
     - A bubble for every command took the pass rate under the goal.
     - medium
     - A token takes the next empty slot and forces a bubble only after 64
       cycles. The measured workload window carries no commands.
     - Bench runs ``commands`` and ``workload`` (``lane_pass_rate_gps``)
   * - R9
     - Choosing the lane count by the nearer count to 86,000 cells picked one
       lane at 107,500 cells, which the machine still fits, and one lane can
       never meet a two-lane rate.
     - medium
     - Two lanes stay unless synthesis exceeds 110,000 cells. The throughput
       goal is per lane.
     - Cell count of the first synthesis in the run table
   * - R10
     - About 300 ``hclk`` flops against 1,200 in each ``clk`` chain cannot be
       balanced to 5% without padding.
     - medium
     - Chains 0 to 30 are balanced; chain 31 carries every ``hclk`` flop.
     - Scan shift simulation; floorplan and scan check script
   * - R11
     - The cell ceiling of 172,000 lets synthesis reach 258,000 cells.
     - medium
     - Not adopted. The ceiling is twice the estimate because synthesis
       settings alone move the count by half; the 110,000-cell capacity binds
       first.
     - Cell count of the first synthesis
   * - S1
     - A fabric reset in the middle of a command cleared the request and busy
       while the core still ran the command. New data could then overwrite
       the held registers under it, and its late acknowledge could close the
       next command.
     - high
     - The core's active level and the acknowledge cross to ``hclk`` through
       synchronisers that a fabric reset sets to 1, so STATUS reads busy
       until the real core state has crossed, and writes are refused until
       then.
     - Bench run ``fabric_reset`` (reset during a command)
   * - S2
     - The fragment header's identification had no source, and two lanes or
       two blocks counting from 0 gave equal values for packets with the same
       addresses.
     - high
     - The identification is the software block number, the lane number and
       a per-lane count that has no reset, so it carries on through resets.
     - Bench runs ``random``, ``review`` and ``identification``
   * - S3
     - One shared copy of the MTU profiles and source addresses could not
       follow the token ordering rule in two lanes whose tokens act at
       different times.
     - medium
     - Each lane keeps its own copy, written by its own token at the stage
       that reads it.
     - Bench run ``commands`` (MTU change under traffic in both lanes)
   * - S4
     - A command with lane mask 00 raised a request that no lane answered, so
       busy never cleared; a read of both lanes had no single result.
     - medium
     - Such commands, and any that name a lane not built, receive ERROR
       without a request.
     - Bench runs ``commands`` and ``review``
