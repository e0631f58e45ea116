.. ===========================================================================
.. specification.rst : Portrush-XLT block specification
.. ===========================================================================

==================================
Portrush-XLT block specification
==================================

1. Design
=========

Portrush-XLT is the VXLAN-to-SRv6 gateway translator of a data-center border
switch pipeline. It is one flat block, ``portrush``, in ASAP7 at 1.40 GHz,
placed between the ingress pipeline on its north edge and the deparser on its
south edge. The chip carries four copies, one for each pipeline.

The block holds two identical lanes and one table-access unit. Each lane takes
one pass per cycle, so the block serves 2.8 G passes/s. A pass is a 128-byte
header window with 64 bits of metadata. The block returns each pass edited,
with the number of bytes that the edit added (``length``) and the number of
input bytes that it consumed (``consumed``). Recirculation between passes
happens outside the block, through the deparser and back into the same lane.

Minimum-size 800GbE traffic (1.19 Gpps, two passes a packet) fills 85% of the
two lanes. The remaining 15% carries third passes for packets that need
fragmentation, which is what sets the clock.

The lane count is the parameter ``LANES`` (1 or 2, default 2). Every figure in
this document is for two lanes unless it says otherwise. With ``LANES = 1``
the ports of lane 1 stay in place, ``ing1_ready`` and ``dep1_valid`` are held
low, and a command that addresses lane 1 is refused.

The ports, the register map and the rules for requests that meet are given in
the interface specification. This document gives the function of each pass,
the tables and the implementation.

2. Passes
=========

2.1 Conventions
---------------

Byte k of a window is bits ``[1023-8k -: 8]``. A field of several bytes is
big-endian, as on the wire. ``W[a..b]`` names window bytes a to b. The pass
number travels in the metadata (section 2.6), so every lane stage serves all
three passes.

The output window is the input window with the pass's edits written over it in
place. The packet after the pass is the first ``length`` bytes of the output
window followed by the input packet from byte ``consumed`` onwards. The block
never moves unedited bytes along the edge.

A pass that fails a check leaves with the input window unchanged, ``length``
0, ``consumed`` 0, next pass 0 (done) and an exception code (section 2.5).

2.2 Pass 1: parse and VNI lookup
--------------------------------

The input window starts at the outer Ethernet header. The parser walks the
headers below in order, with ``e`` the offset of the current EtherType.

1. Outer Ethernet. ``e`` = 12. While ``W[e..e+1]`` is 0x8100 or 0x88A8 and
   fewer than two tags have been seen, ``e`` advances by 4. The EtherType at
   ``e`` must be 0x0800 (IPv4) or 0x86DD (IPv6). The outer L3 header starts at
   ``l3 = e + 2`` (14, 18 or 22).
2. Outer IPv4. The version nibble (high half of ``W[l3]``) must be 4, the IHL
   (low half) at least 5 and the protocol ``W[l3+9]`` 17. Then
   ``l4 = l3 + 4 x IHL``. Flags, fragment offset and checksum are not checked.
3. Outer IPv6. The version nibble must be 6 and the next header ``W[l3+6]``
   17. Then ``l4 = l3 + 40``. Extension headers are not supported.
4. UDP. The destination port ``W[l4+2..l4+3]`` must be 4789. The source port
   ``W[l4..l4+1]`` feeds the flow hash.
5. VXLAN at ``v = l4 + 8``. The I flag (bit 0x08 of ``W[v]``) must be set.
   The VNI is ``W[v+4..v+6]``.
6. Inner Ethernet at ``ie = v + 8``. If ``W[ie+12..ie+13]`` is 0x8100 the
   inner EtherType is ``W[ie+16..ie+17]`` and the tag count is 1, else it is
   ``W[ie+12..ie+13]`` and the count is 0. The inner EtherType must be 0x0800
   or 0x86DD.

The strip length is ``ie + 14 + 4 x inner tags``, from 64 to 116 bytes. The
inner length is the packet length less the strip length. The packet is
truncated if its length is below the strip length plus 20 (inner IPv4) or 40
(inner IPv6).

The VNI is looked up in the VNI map (section 3.2). A hit gives the VRF and the
prefix length code. The flow hash is computed from the UDP source port and
the VNI (section 3.1).

The output of a good pass 1 is the input window unchanged, ``length`` 0,
``consumed`` the strip length, and the pass-2 metadata of section 2.6.

2.3 Pass 2: route, policy and push
----------------------------------

The input window starts at the inner IPv4 or IPv6 header. Its version nibble
gives the address family: 4 is IPv4 (family bit 0), 6 is IPv6 (family bit 1).

The destination key is 64 bits. For IPv4 it is ``W[16..19]`` followed by 32
zero bits. For IPv6 it is ``W[24..31]``, the upper half of the destination.
The prefix length is ``L = code + 1`` (1 to 64) and is cut to 32 for IPv4.
The key is masked to its upper ``L`` bits. The route key is then
``{family, VRF[9:0], masked destination[63:0]}``, 75 bits.

The route table (section 3.3) gives a policy index. The policy (section 3.4)
gives the segment lists, the SID count ``n``, the source select and the MTU
profile. The segment list used is

    list = (list base + (flow hash mod list count)) mod 256

and its four SIDs are read from the four SID ways at index ``list``. Only
SID[0] to SID[n-1] are used.

The push length is ``P = 48 + 16 x n`` (64, 80, 96 or 112). The new length is
``P`` plus the inner length. The output window carries these bytes in
``W[0..P-1]``; the bytes from ``P`` onwards are the input window's.

The outer IPv6 header and segment routing header are written as below.

==============  =========================================================
Bytes           Value
==============  =========================================================
0               0x60 (version 6, traffic class 0)
1               0x00 (flow label bits 19 to 16)
2..3            flow label bits 15 to 0: 0x00, flow hash
4..5            payload length: new length - 40
6               next header 43 (routing)
7               hop limit 64
8..23           source address register selected by the policy
24..39          SID[0]
40              SRH next header: 4 for inner IPv4, 41 for inner IPv6
41              SRH header extension length: 2n
42              routing type 4
43              segments left: n - 1
44              last entry: n - 1
45              flags 0
46..47          tag 0
48+16j..63+16j  segment list [j] = SID[n-1-j], for j = 0 to n-1
==============  =========================================================

``length`` is ``P`` and ``consumed`` is 0. The MTU of the policy's profile is
compared with the new length: a new length above the MTU sends the packet to
pass 3, otherwise it is done. The pass-3 metadata carries the MTU and the new
length.

2.4 Pass 3: fragment header
---------------------------

The input window starts at the outer IPv6 header that pass 2 wrote. The
version nibble must be 6, ``W[6]`` 43, ``W[42]`` 4 and the SRH length
``W[41]`` one of 2, 4, 6 or 8. The push length is ``P = 48 + 8 x W[41]``.

The fragment payload size is the largest multiple of 8 that fits the MTU
after the unfragmentable part and the fragment header:

    fragment size = (MTU - P - 8) rounded down to a multiple of 8

An MTU below ``P + 16`` leaves no room for a fragment and is an exception.

The output window is edited as below.

=============  =========================================================
Bytes          Value
=============  =========================================================
4..5           payload length of the first fragment: P + 8 - 40 + fragment size
40             44 (fragment header follows the SRH)
P              fragment next header: the input's ``W[40]``
P+1            0
P+2..P+3       0x0001 (offset 0, M flag set)
P+4..P+7       identification (section 2.7)
=============  =========================================================

``length`` is ``P + 8`` and ``consumed`` is ``P``. The buffer cuts the
fragmentable part after every ``fragment size`` bytes; it writes the offset,
M flag and payload length of the later fragments itself.

2.5 Exceptions
--------------

The exception code is 4 bits. Where several checks fail, the lowest code wins.

====  ==================  =====  ==================================================
Code  Name                Pass   Condition
====  ==================  =====  ==================================================
0     none                any    the pass succeeded
1     bad pass            any    the metadata's pass field is 0
2     not VXLAN           1      outer EtherType, IP version, IHL, protocol or next
                                 header, UDP port or VXLAN I flag wrong
3     inner type          1      inner EtherType neither 0x0800 nor 0x86DD
4     truncated           1      packet shorter than its headers (section 2.2)
5     VNI miss            1      no valid VNI map entry holds the VNI
6     inner version       2      version nibble neither 4 nor 6
7     route miss          2      no valid route entry holds the route key
8     policy invalid      2      the policy entry's valid bit is 0
9     length overflow     2, 3   new length above 16,375 (at pass 3, the input
                                 metadata's bits 43:30)
10    SRH malformed       3      a pass-3 header check of section 2.4 fails
11    MTU too small       3      MTU below P + 16
====  ==================  =====  ==================================================

The limit of code 9 keeps the pass-3 total length (new length + 8) within its
14 bits.

2.6 Metadata
------------

The metadata is 64 bits, and its layout follows the link. Bits not listed are
0 on output and ignored on input. The first two bits always hold the pass
number (input) or the next pass (output), 0 meaning done.

The input of pass 1 is written by the ingress pipeline.

=========  ===============================================
Bits       Field
=========  ===============================================
63:62      pass (1)
61:48      packet length in bytes
47:0       ingress fields, ignored
=========  ===============================================

Pass 1 output and pass 2 input carry the bridged metadata.

=========  ===============================================
Bits       Field
=========  ===============================================
63:62      next pass (2)
61:38      VNI
37:28      VRF
27:22      prefix length code (prefix length - 1)
21:14      flow hash
13:0       inner length
=========  ===============================================

Pass 2 output and pass 3 input carry the MTU decision.

=========  ===============================================
Bits       Field
=========  ===============================================
63:62      next pass (3, or 0 when done)
61:58      exception code (0)
57:44      MTU of the policy's profile
43:30      new length
29:22      flow hash
=========  ===============================================

Pass 3 output describes the fragments.

=========  ===============================================
Bits       Field
=========  ===============================================
63:62      next pass (0)
61:58      exception code (0)
57:44      fragment size
43:36      unfragmentable length P
35:22      total length: new length + 8
=========  ===============================================

The output of a failed pass carries next pass 0 in bits 63:62, the exception
code in bits 61:58, and 0 elsewhere.

2.7 Fragment identification
---------------------------

The 32-bit identification is ``{block number[1:0], lane, count[28:0]}``. The
block number is written by software (table 6), so the four blocks of a chip
never share a value. The lane bit is 0 for lane 0 and 1 for lane 1. Each lane
has its own count, which has no reset. Its power-up value is arbitrary, and it
advances by one after every pass 3 that succeeds, through core and fabric
resets alike. A pass 3 that a core reset drops may already have advanced the
count, since the count advances as a pass 3 enters S10. The values it skips
are never sent. The count wraps after 2^29, so a lane repeats an
identification only after 2^29 fragmented packets.

3. Tables
=========

3.1 Hash functions
------------------

Every hash is a CRC-8 with initial value 0, no final XOR, and the key fed most
significant bit first:

.. code-block:: none

   crc = 0
   for i = width-1 down to 0:
       feedback = crc[7] xor key[i]
       crc = (crc << 1) mod 256
       if feedback: crc = crc xor polynomial

The polynomials are listed below.

==============  ==========================================  ==========
Hash            Key                                         Polynomial
==============  ==========================================  ==========
Way 0           VNI (24 bits) or route key (75 bits)        0x07
Way 1           same                                        0x1D
Way 2           same                                        0x2F
Way 3           same                                        0x9B
Flow hash       {UDP source port[15:0], VNI[23:0]}          0x31
==============  ==========================================  ==========

The way-w hash of a key is the index of that key's entry in way w.

3.2 VNI map
-----------

The VNI map has 1,024 entries in four ways of 256, one ``fakeram_256x64`` a
way. A lookup reads all four ways at their own hash and compares each valid
entry's VNI with the key. Where two ways hold the key, the lowest way wins.

=========  ===============================================
Bits       Field
=========  ===============================================
63         valid
62:39      VNI
38:29      VRF
28:23      prefix length code
22:0       ignored
=========  ===============================================

3.3 Route table
---------------

The route table has 1,024 entries in four ways of 256, one
``fakeram_256x128`` a way, looked up as the VNI map is. An entry matches when
it is valid and its family, VRF and masked destination equal the route key.

=========  ===============================================
Bits       Field
=========  ===============================================
127        valid
126        address family (1 = IPv6)
125:116    VRF
115:52     masked destination
51:44      policy index
43:0       ignored
=========  ===============================================

3.4 Policies
------------

The policy table has 256 entries in one ``fakeram_256x64``, indexed by the
route's policy index.

=========  ===============================================
Bits       Field
=========  ===============================================
63         valid
62:55      list base
54:52      list count - 1 (1 to 8 lists)
51:50      SID count - 1 (1 to 4 SIDs)
49:47      source address select
46:43      MTU profile
42:0       ignored
=========  ===============================================

3.5 SID lists
-------------

The SID lists are 256 lists of four 128-bit SIDs. SID ``j`` of every list is
held in SID way ``j``, one ``fakeram_256x128`` a way, and all four are read
at the list index. Bit 127 of a SID is the first bit on the wire.

3.6 Configuration registers
---------------------------

The 16 MTU profiles (14 bits each), the 8 source addresses (128 bits each)
and the block number (2 bits) are held in flops. Each lane keeps its own copy,
written by that lane's command token at the stage that reads it, so that the
ordering rule of the interface specification holds in both lanes. Neither
the tables nor these registers have a reset.

4. Lane pipeline
================

4.1 Stages
----------

The lane is one pipeline with a global registered stall. S0 is the input
register and S14 the output register, so a pass takes 14 cycles from input
register to output register, within the 16-cycle limit. The work of each stage
is listed below.

=====  ================================  ================================  ==========================
Stage  Pass 1                            Pass 2                            Pass 3
=====  ================================  ================================  ==========================
S0     input register                    input register                    input register
S1     outer offsets and checks          family, masked destination
S2     UDP, VXLAN, inner fields, strip   route key                         SRH checks, P
S3     way hashes, flow hash, checks     way hashes                        fragment size, MTU check
S4     macro address phase               macro address phase
S5     VNI compare and select            route compare and select
S6                                       policy address phase
S7                                       policy read, hash remainders
S8                                       list index, new length            length P + 8
S9                                       SID address phase
S10                                      SID read, header, SID placement   identification
S11    next pass 2                       MTU compare, next pass            fragment overlay
S12    exception override                exception override                exception override
S13    pipeline register                 pipeline register                 pipeline register
S14    output register                   output register                   output register
=====  ================================  ================================  ==========================

Each table read, with its four-way compare and result select, is one cycle
(S5 for the VNI and route ways, S7 for the policy, S10 for the SIDs), because
the RAM output is used in the cycle of its 218 ps clock-to-output. The address
of every macro comes straight from a register that is loaded one stage
earlier and held while the lane is stalled. The remainders ``flow hash mod
k`` are formed in S7, so that S8 only selects one and adds the list base.
Every check sets its exception code as it is found, and S12 replaces the
output of a failed pass with the input window and zero lengths.

4.2 Stall and skid buffers
--------------------------

The stall comes from a flop, never straight from ``dep*_ready``. A one-entry
input skid holds a pass that was accepted in the cycle the stall began, and a
two-entry output skid holds the passes that leave S13 while the deparser is
not ready. With the deparser always ready the lane never stalls and takes a
pass every cycle.

The window waits in the stage registers. Each stage's window register is
clock-gated by that stage's valid bit (pass or token) and the stall. With 15
stages and three skid entries a lane, the window registers are about 40,000
flops.

The two clock gates at the ingress link take their enables from registers
alone, because ``ing*_valid`` arrives 285 ps into the 714 ps cycle and its
way to a gate across the lane left no setup time once the clock tree was
balanced at the port registers (section 7). The input register S0 loads in
every unstalled cycle with ``ing*_ready`` high, a waiting pass in the skid
or a waiting token; it is read only under its pass or token bit. The input
skid loads in every stalled cycle while it is empty, and is read only once
its valid bit, set by a pass accepted as the stall began, is high.

4.3 Command tokens
------------------

A table command reaches a lane as a token. The token takes the first unstalled
cycle in which the lane accepts no pass and the input skid is empty. If none
has come within 64 cycles of its arrival, stalled cycles included, the lane
holds ``ing*_ready`` low until the token has taken its slot. The token
carries its data in the window bits of its slot and acts at the stage that
reads its table: S4 for the VNI and route ways, S6 for the policy, S9 for the
SIDs, and S10 for the MTU profiles, source addresses and block number, which
S10 and S11 read. A read captures the raw entry there and returns it one
cycle after the token leaves S13. A token is never sent to the deparser.

5. Memories
===========

Each lane holds 13 kit macros, 26 in all. Every macro sits behind a wrapper
(``sram_256x64``, ``sram_256x128``). While the read stage is stalled the
wrapper keeps the chip enable asserted with the same address, so the macro
reads the same entry again and its output stays valid, because the macro's
model returns X when the chip enable is low. Writes happen only as a token
passes, and a repeated write stores the same entry.

=====================  ==================  =========  ============================
Table                  Macro               A lane     Instances
=====================  ==================  =========  ============================
VNI map                fakeram_256x64      4          u_vni_way0 to u_vni_way3
Route table            fakeram_256x128     4          u_route_way0 to u_route_way3
Policies               fakeram_256x64      1          u_policy
SID lists              fakeram_256x128     4          u_sid_way0 to u_sid_way3
=====================  ==================  =========  ============================

6. Clocks, resets and modes
===========================

The block has two asynchronous clock domains and two modes.

=====  =====  =========  ==========  ==========================================
Clock  Port   func       shift       Domain
=====  =====  =========  ==========  ==========================================
clk    clk    0.714 ns   10 ns       lanes, table-access core side
hclk   hclk   2.0 ns     10 ns       AHB-Lite slave and command registers
=====  =====  =========  ==========  ==========================================

The mode ``func`` has ``scan_en`` and ``test_mode`` at 0; ``shift`` has both
at 1. Setup uncertainty is 21 ps and hold uncertainty 8 ps in both modes.

Every crossing path has ``set_max_delay -ignore_clock_latency`` of one
destination period (0.714 ns into ``clk``, 2.0 ns into ``hclk``) and
``set_false_path -hold``. The crossings are the command request and its held
command and data registers (into ``clk``), and the acknowledge, the core's
active state, the core's reset state and the held read data (into ``hclk``).
Every single-bit crossing passes a two-flop synchroniser; the multi-bit ones
are held stable by the protocol while the receiving side reads them.

Both edges of ``rst_n`` pass a two-flop synchroniser on ``clk``.
``ahb_hresetn`` is released synchronously to ``hclk`` by the system and is
used directly. Every reset is synchronous, because no ASAP7 scan flop has an
asynchronous reset. In ``test_mode`` the core synchroniser is
bypassed so that ``rst_n`` drives the core reset directly.

7. Implementation
=================

7.1 Floorplan
-------------

The outline is 3:1, with the core sized from the synthesised cell area and the
29,494 um2 of macros at 62% utilisation. It was frozen with the RTL at the
values in the table below, which the synthesised cell area of 18,870 um2
(flops counted at their scan twins) gave at 62%, with the height rounded to 75
rows of 2.16 um. The core margin is 2.16 um on every side. The macros sit in
one central band, 84 um tall, along the length of the block. Above it the
north strip holds the input registers, parsers, hashes and early window
stages; below it the south strip holds the late stages, header builders and
output registers. The window crosses the band over the macros on M5 and M7 in
one register-to-register stage.

The frozen outline is given below.

=========  ==========  ===========  ============
Outline    Width (um)  Height (um)  Area (um2)
=========  ==========  ===========  ============
Die        486.000     166.320      80,831.5
Core       481.680     162.000      78,032.2
=========  ==========  ===========  ============

Each lane's band runs, from the block's end towards its centre, the VNI ways
(two columns of two), the route ways and then the SID ways. The two policy
macros stand stacked in one column at the centre. Lane 1 mirrors lane 0 about
the centre line. Macros stand in orientation N or FN only, and each pair faces
its pins across one channel of 8 to 10 um that holds its address drivers,
read-data receivers and compare logic. The band is 21 columns of 16.72 um and
11 channels, 439 to 461 um wide.

The pins lie by edge: ``ing*`` north, ``dep*`` south, ``hclk`` and ``ahb_*``
west, ``scan_*`` and ``test_mode`` east, ``clk`` and ``rst_n`` at the north
centre. Lane 0 takes the west half of each long edge and lane 1 the east half.
Each lane's byte 0 lies nearest the centre line, output pins lie in the same x
order as input pins, and the metadata and handshake pins lie between the
lanes' windows.

7.2 Timing budgets
------------------

The budgets at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 21 ps setup
uncertainty are listed below.

======================  ===================================================
Path                    Budget
======================  ===================================================
North pin to S0         714 - 285 = 429 ps, less uncertainty and setup
S14 to south pin        714 - 320 = 394 ps, less uncertainty
Table read stage        240 ps macro (218 ps + 10% typical-view derate),
                        about 200 ps compare and select, 45 ps wire, 15 ps setup
Crossing the band       one stage of wire and buffers only
======================  ===================================================

The port budgets count from the mean clock arrival at the registers, so every
register on a port path is clocked within 5% of the period of that mean
(35.7 ps). Clock gates at the ports take their enables from registers, and
the clock tree stage taps anew, from a nearby tree net, each clock gate copy
or leaf buffer whose port registers lie outside 20 ps of the mean in the
placement estimate.

7.3 Power grid
--------------

Peak load is the sustained run of minimum-size packets on both lanes with
every table read each cycle. Each ``fakeram_256x64`` counts 2.0 mW and each
``fakeram_256x128`` 3.0 mW, 68 mW in all. The static drop must stay under 3%
at 1.25 times peak, which is 2.4% at peak because the drop is linear in
current. The budget is 0.8% in the M8 and M9 mesh, 0.8% in the M5 to M7 straps
and 0.8% in M1 to M4.

Bumps lie at 50 um pitch over the block, VDD and VSS alternating. Each bump
feeds only its own net's M9 straps inside a 20 um square centred on it. M8 and
M9 carry only power. The M5 to M7 straps are sized to each region's own
current, denser over the flop-heavy strips and sparser over the macro band.

The straps as built are listed below. Each pitch holds one VDD and one VSS
strap.

======  ======================  ==========  ==========
Layer   Region                  Width (um)  Pitch (um)
======  ======================  ==========  ==========
M1, M2  every row (rails)       0.018       row
M5      north and south strips  0.12        2.7
M5      macro band              0.12        10.8
M6      whole core              0.288       5.4
M7      whole core              0.544       10.8
M8, M9  whole core              2.0         6.0
======  ======================  ==========  ==========

The M5 pitch in the strips is set by the 8 um channels between macros, in
which every row needs two connections of each net to keep a clock buffer's
current off the thin rails. Over the band M5 stays sparse for the window and
key wires, while M6 and M7 keep the strips' pitch, since each 256x64 macro
otherwise draws its current sideways through M6. The mesh straps are the
widest that M8 and M9 allow, at the pitch that keeps their 1.0 um wide-metal
spacing.

7.3.1 Currents and drop at peak
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below are those of the hand-off IR report on the sign-off
results of run 12. They rest on the typical-only fakeram views and on the
macro power above, so they are estimates. The load is 253.4 mW, which is
362.0 mA a rail at 0.70 V. The band spans the macros' rows (y 41.04 to
126.00 um) and counts the channels between them, whose M5 straps are the
strips'. The centre column is the policy column inside the band. The
current of each region is listed below.

=============  ============  =====  =====
Region         Current (mA)  Share  A/mm2
=============  ============  =====  =====
North strip    132.1         36.5%  7.19
Macro band     110.5         30.5%  2.80
Centre column  5.9           1.6%   4.14
South strip    113.5         31.4%  6.06
=============  ============  =====  =====

The IR run gives voltages at the instance pins alone, so the mesh, the
straps and M1 to M4 have no figure of their own. The macros draw from M4
pins under the M5 straps, so their worst point bounds the mesh and the
straps together over the band. The budgets are compared with run 12 below.

=====================  ==============  =============  =============
Layer group            Budget          VDD            VSS
=====================  ==============  =============  =============
M8 and M9 mesh         0.8%            not given      not given
M5 to M7 straps        0.8%            not given      not given
M1 to M4               0.8%            not given      not given
M5 to M9, over macros  1.6%            0.79% or less  0.61% or less
M1 to M9, at cells     2.4%            2.09%          1.68%
=====================  ==============  =============  =============

At 1.25 times peak the worst drop is 2.61% on VDD and 2.10% on VSS, against
the 3% target.

7.4 Test
--------

Every flop is a scan flop (``SDFHx*``), and clock gates are ``ICGx*`` with
their test enable on ``scan_en``. The 32 chains each stay in one clock domain.
Chains 0 to 30 are on ``clk``, balanced to within 5% of each other. They are
stitched by location after the first global placement and stitched again
once the clock tree stands, so that a chain visits every flop on one clock
net of the tree before it moves to the next, and only those links need hold
cells in shift. Chain 31 carries every ``hclk`` flop. No chain ends on a
synchroniser's first stage.

7.5 Clock tree
--------------

Each clock has a tree of even depth built over tiles of the core. The box
around the clock's sinks is halved across its longer side while that side is
over twice the other, and cut in four otherwise, until a tile is at most
16 x 11 um. Every tile with sinks gets a buffer at its centre, or, at the
leaves, at the centre of its sinks, so that every branch has the same number
of cells and the wires of one level are equally long. A centre that falls on
a macro moves along x into the channel beside it. Wires longer than 50 um get
repeaters at equal steps, and the nets above the leaves are routed on M6 and
M7 at twice the width and spacing. The sinks are the clock gates and, for
registers without a gate, a buffer for each group of up to 24 registers.

Each clock gate is copied into every region of about 200 gated registers
where it has registers, and again where its registers there are more than
48 or spread over more than 40 um (width plus height), and drives them
without a buffer behind it (``ICGx2`` to ``ICGx5`` by count). The extent
bound keeps the clock slew at the registers within sign-off's 60 ps at TT. A ``clk`` register therefore lies nine cells below the port: a
repeater beside the pin, the root, one repeater, four tile levels, the leaf
and its clock gate.
The 26 macros hang on their own buffers, fed two levels above the nearest
leaf and moved up the tree until each is clocked 60 ps before the registers
that capture its read data. The port window step then taps anew the gate
copies whose port registers lie outside 20 ps of the mean arrival.

7.6 Threshold voltages
----------------------

Synthesis reads the kit's LVT, RVT and SLVT libraries of the slow corner
together and picks each cell's threshold voltage by timing. The SLVT share
must stay at or below 32% of the standard cells.

After the routed repair, every cell is classified by its gate slack and moved
to a slower threshold voltage where its class allows. The method is that of
"Dual Voltage Design for Minimum Energy Using Gate Slack" (sections Gate
Slack, Upper Slack Time and Lower Slack Time), which splits gates into three
classes by the slack of the longest path through each, and whose Conclusion
names dual threshold voltages as a further use. Here a cell's slack is the
worst setup slack at its outputs, in mode ``func`` at the slow corner on the
extracted routed layout. The reference derives its two bounds from the
circuit's slack distribution, whereas this flow uses fixed bounds. Clock
gates and every cell that drives a clock net keep their type, because a
slower cell in the clock network moves the skew that hold repair was built
on.

The classes are listed below.

==============  ====================  ======================================
Class           Worst setup slack     Action
==============  ====================  ======================================
Upper           120 ps or more        SLVT or LVT cell moves to RVT
Possible        30 to 120 ps          SLVT cell moves to LVT
Lower           under 30 ps           cell keeps its type
==============  ====================  ======================================

A swap also changes the load and the input slew seen by its neighbours, so
the layout is timed again after the swap. Each round then takes back every
swap on a path below its floor and every swap that shares a signal net with a
cell of that path, for at most eight rounds. The setup floor is 10 ps,
because sign-off extracts coupling that the flow does not, or the slack
before the swap less 0.05 ps where that was lower. The hold floor is 0, or
the hold slack before the swap where that was negative. Where the rounds
leave a floor missed with no swap left near the path, every swap is taken
back. The stage fails when a floor is still missed or when the SLVT share
ends above 32%.

On run 40, the layout of the release 1.2 candidate, the swap moved 5,576
cells to RVT and 2,754 to LVT, of 10,250 candidates. The first timing after
the swap read setup -109.6 ps. Three rounds took back 4,499, 82 and 11
swaps and the slew ceiling nine more, which left the worst setup slack at
+3.55 ps against a floor of +3.60 ps, with no swap near the failing path. Every remaining swap
(3,729) was then taken back, so the layout keeps its types from the routed
repair: +3.65 ps of setup and +5.20 ps of hold on the flow's own extraction.

The shares on that layout are listed below. They are counted by the
cell name suffix (``_SL``, ``_L``, ``_R``) in ``build/flow/final.def`` of run
40, without tap, decap and filler cells and the 26 macros. The clock gates
and the clock tree's buffers are SLVT and keep their type, and the
synthesised netlist held 947 SLVT (1.3%), 3,006 LVT (4.2%) and 67,446 RVT
cells (94.5%).

======  ==========  =========
Vt      Cells       Share
======  ==========  =========
SLVT    8,451       8.3%
LVT     4,612       4.5%
RVT     88,613      87.2%
Total   101,676
======  ==========  =========
