.. ===========================================================================
.. interface.rst : Portrush-XLT ports, registers and ordering rules
.. ===========================================================================

=====================================
Portrush-XLT interface specification
=====================================

1. Ports
========

The block has one window link in and one out for each lane, an AHB-Lite slave
for table access, and scan ports. Every output is driven from a flop or a
multiplexer of flops. With ``test_mode`` at 0, no output depends
combinationally on an input.

The ports are listed by edge below. Lane 1's ports mirror lane 0's and are
shown once with ``N`` for the lane number.

=======================  =====  ====  ====================================================
Port                     Dir    Edge  Function
=======================  =====  ====  ====================================================
clk                      in     N     core clock, 1.40 GHz
rst_n                    in     N     core reset, active low, asynchronous to clk
ingN_valid               in     N     a pass is offered
ingN_window[1023:0]      in     N     input window, byte k in bits [1023-8k -: 8]
ingN_meta[63:0]          in     N     input metadata
ingN_ready               out    N     the lane accepts a pass in this cycle (registered)
depN_valid               out    S     an edited pass is offered
depN_window[1023:0]      out    S     output window
depN_length[7:0]         out    S     bytes of the output window that lead the packet
depN_consumed[7:0]       out    S     input bytes that the edit replaced
depN_meta[63:0]          out    S     output metadata
depN_ready               in     S     the deparser takes the pass in this cycle
hclk                     in     W     fabric clock, 500 MHz
ahb_hresetn              in     W     fabric reset, active low, synchronous to hclk
ahb_hsel                 in     W     AHB-Lite slave select
ahb_haddr[11:0]          in     W     byte address
ahb_htrans[1:0]          in     W     transfer type
ahb_hwrite               in     W     write
ahb_hsize[2:0]           in     W     transfer size; only 2 (32 bits) is supported
ahb_hburst[2:0]          in     W     ignored; bursts run as single transfers
ahb_hprot[3:0]           in     W     ignored
ahb_hwdata[31:0]         in     W     write data
ahb_hready               in     W     the previous transfer has ended
ahb_hreadyout            out    W     this slave ends the transfer
ahb_hresp                out    W     1 for an ERROR response
ahb_hrdata[31:0]         out    W     read data
scan_en                  in     E     scan shift enable
test_mode                in     E     test mode: reset synchroniser bypassed
scan_in[31:0]            in     E     scan chain inputs
scan_out[31:0]           out    E     scan chain outputs
=======================  =====  ====  ====================================================

2. Window links
===============

2.1 Input
---------

A pass is taken at a rising edge of ``clk`` where ``ingN_valid`` and
``ingN_ready`` are both 1. ``ingN_ready`` comes from a flop. It is 0 during a
core reset, while a lane makes room for a command token (interface section
4.4), and while the lane's input skid is full. After a deparser stall
``ingN_ready`` is 1 again from the fourth cycle in which ``depN_ready`` is 1,
except in a token's slot. The window and metadata are only read when a pass
is taken.

The input metadata layouts are those of the block specification (Passes,
Metadata). A pass with pass number 0 is taken and returned with exception 1.

2.2 Output
----------

A pass leaves at a rising edge where ``depN_valid`` and ``depN_ready`` are
both 1. While ``depN_valid`` is 1 and ``depN_ready`` is 0, every ``depN``
output holds its value. Passes leave each lane in the order they entered it.
The lanes are independent, and their relative order is free.

``depN_length`` and ``depN_consumed`` follow the pass as below.

=======================  ==========  =============  =================
Outcome                  length      consumed       next pass
=======================  ==========  =============  =================
pass 1 good              0           strip length   2
pass 2 good              P           0              3 or 0
pass 3 good              P + 8       P              0
any exception            0           0              0
=======================  ==========  =============  =================

With the deparser ready, a lane returns one pass a cycle, and each pass
reaches the output register 14 cycles after it is taken. A deparser stall
adds its stalled cycles and up to two more to each pass in the lane while it
lasts and to each pass taken within three cycles after it ends, because the
stall is registered and takes a cycle to start and to end.

3. Registers
============

3.1 Access
----------

The slave answers 32-bit single transfers. A burst runs as a sequence of
single transfers, and ``ahb_hburst`` and ``ahb_hprot`` are ignored. A transfer
starts where ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are 1 at a
rising edge of ``hclk``.

A read ends with no wait state. Every write takes one wait state, because the
slave judges the write data before it answers. An ERROR response takes the
usual two cycles: ``ahb_hreadyout`` 0 with ``ahb_hresp`` 1, then both 1. A
transfer that receives ERROR changes nothing.

A transfer receives ERROR when its size is not 2, its address is not a
multiple of 4, its address is not in the map, or it writes a read-only
register. A write receives ERROR in the further cases of section 3.3.

3.2 Register map
----------------

The register map is listed below. The data and command registers have no
reset. Reads of the read-data registers return the last read command's result
while STATUS busy is 0, and 0 while it is 1. A read of CMD returns all 32 bits
of the last command word taken, ignored bits included. ``ahb_hrdata`` is 0
outside the data phase of an OKAY read.

=======  ========  ====  ==========================================================
Address  Name      Type  Contents
=======  ========  ====  ==========================================================
0x000    DATA0     RW    entry bits 31:0
0x004    DATA1     RW    entry bits 63:32
0x008    DATA2     RW    entry bits 95:64
0x00C    DATA3     RW    entry bits 127:96
0x010    CMD       RW    command; a write starts it, a read returns the last one
0x014    STATUS    RO    bit 0 busy, bit 1 core in reset, bits 5:4 lane count
0x020    RDATA0    RO    read result bits 31:0
0x024    RDATA1    RO    read result bits 63:32
0x028    RDATA2    RO    read result bits 95:64
0x02C    RDATA3    RO    read result bits 127:96
=======  ========  ====  ==========================================================

The command word is laid out as below. Bits not listed are ignored.

=======  ===========  ==========================================================
Bits     Field        Meaning
=======  ===========  ==========================================================
31       write        1 writes DATA0 to DATA3 into the entry, 0 reads it
29:28    lane mask    bit 28 lane 0, bit 29 lane 1
26:24    table        0 VNI, 1 route, 2 policy, 3 SID, 4 MTU profile,
                      5 source address, 6 block number, 7 reserved
17:16    way          way of the VNI or route table, SID position of table 3
7:0      index        entry, list, profile (0 to 15) or source (0 to 7)
=======  ===========  ==========================================================

The entry layouts are those of the block specification (Tables). A 64-bit
entry takes DATA0 and DATA1, an MTU profile DATA0 bits 13:0, a block number
DATA0 bits 1:0. A read returns the entry as written, ignored bits included,
and bits beyond the entry read 0. The tables have no reset, so after power-up
software writes every VNI map and route entry with valid 0 in each lane
before traffic starts.

3.3 Refused writes
------------------

A write receives ERROR, and nothing changes, in these cases:

- a write of DATA0 to DATA3 or CMD while STATUS busy is 1;
- a write of CMD while STATUS core in reset is 1;
- a command whose lane mask is 0 or names a lane that is not built;
- a read command whose lane mask names two lanes;
- a command for table 7, for an MTU profile above 15, a source address above
  7 or a block number index other than 0.

4. Table commands
=================

4.1 Sequence
------------

Software writes DATA0 to DATA3 (for a write) and then CMD. STATUS busy reads
1 for every STATUS read behind the CMD write, the one directly behind it
included, until the command has acted in every addressed lane and the
handshake has closed. Software then reads the result of a read command from
RDATA0 to RDATA3.

The command crosses to ``clk`` by a four-phase request and acknowledge. The
request rises one ``hclk`` cycle after the command register loads, so the
command and data registers have settled before the core can see them. They
stay stable until the acknowledge, because writes are refused while busy.

4.2 Ordering against passes
---------------------------

In each addressed lane the command acts at one point of that lane's pass
order. Every pass taken by the lane before the token sees the old entry and
every pass taken after it sees the new one. This holds for the tables and for
the MTU profiles, source addresses and block number alike, because each lane
writes its own copy at the stage that reads it. Where both lanes are
addressed, the two lanes' points are independent: a pass in lane 0 and a pass
in lane 1 taken in the same cycle may see different entries while the command
is under way.

A command and a lookup of the same entry never meet in the macro, because the
token uses the macro in its own slot. Two ways holding the same key are
allowed; the lowest way wins. Two commands never overlap, because the second
CMD write receives ERROR while the first is busy.

4.3 Stalls
----------

A token moves with the lane's pipeline. A deparser stall stops it with the
passes around it, and its order against them does not change.

4.4 Slots
---------

A token waiting for a lane takes the first unstalled cycle in which the lane
takes no pass and its input skid is empty. If none comes within 64 cycles of
its arrival, stalled cycles included, the lane holds ``ingN_ready`` low until
the token has taken its slot, which is one cycle unless the lane stalls.

5. Resets
=========

5.1 Core reset
--------------

``rst_n`` at 0 resets the lanes and the core side of table access, and leaves
the AHB side running. Both edges of ``rst_n`` pass a two-flop synchroniser on
``clk``, so the core reset begins two rising edges after ``rst_n`` falls and
ends two rising edges after it rises. ``ingN_ready`` and ``depN_valid`` are 0
for the whole core reset, from its first cycle, so no pass is taken or offered
while the lanes are in reset. Every pass in flight is dropped. ``ingN_ready``
rises in the first cycle after the core reset ends, and a pass offered in that
cycle is taken. Tables, MTU profiles, source addresses and the block number
keep their contents, and the fragment identification counts carry on through
the reset.

A command token that has not acted when the reset arrives is cancelled. The
command keeps its request and runs again once the reset has ended, so every
command acts at least once, and a repeated write leaves the same entry. A
command that has already finished in every lane and raised its acknowledge
keeps the acknowledge through the reset and does not run again. STATUS
core in reset follows the core reset through a two-flop synchroniser on
``hclk``. A CMD write while it reads 1 receives ERROR. A command written
within that synchroniser's delay of a core reset either receives ERROR or
runs after the reset.

5.2 Fabric reset
----------------

``ahb_hresetn`` at 0 clears the AHB slave state and leaves the core running.
During the reset ``ahb_hreadyout`` is 1 and ``ahb_hresp`` 0, and no transfer
is taken. The first transfer after ``ahb_hresetn`` rises is taken.

A command that the core has begun runs to its end. STATUS busy and core in
reset both read 1 from the reset until the core's state has crossed back
through their synchronisers (STATUS reads 0x23, or 0x13 with one lane, in the
first two cycles after a fabric reset). The first transfer after the reset is
always taken: a read is answered normally, and a DATA or CMD write in the
first cycle receives ERROR and changes nothing. Busy stays 1 until the core
has finished, so new DATA and CMD writes are refused until then and the held
registers cannot change under a running command. A command whose request had
not reached the core is dropped. Software that resets the fabric in the middle
of a command reads STATUS until busy is 0 and repeats the command.

6. Scan
=======

In mode ``shift`` (``scan_en`` and ``test_mode`` at 1) the 32 chains shift
from ``scan_in[i]`` to ``scan_out[i]`` on the rising edge of their clock.
Chains 0 to 30 are on ``clk`` and chain 31 on ``hclk``. The flops' outputs
are inverting, so a chain of an odd length returns the complement of its
input. ``scan_out`` is 0 in the RTL, which holds no chains.

7. Pin order
============

The floorplan places every signal pin on the die edge, and the hand-off
views carry the same pin shapes in the DEF, the GDS and the LEF abstract.
The die is 486.000 x 166.320 um. Positions below are pin centres along the
edge, in um from the die's lower-left corner.

7.1 Edges
---------

Each edge carries its pins on one layer, as listed below. A pin shape is
given as its width along the edge by its depth into the die.

=====  =====  =====  ===============  ==============
Edge   Layer  Pins   Pitch (um)       Pin shape (um)
=====  =====  =====  ===============  ==============
North  M5     2,182  0.192 or 0.240   0.024 x 0.084
South  M5     2,212  0.192 or 0.240   0.024 x 0.084
West   M4     95     0.960            0.024 x 0.084
East   M4     66     0.960            0.024 x 0.084
=====  =====  =====  ===============  ==============

On the long edges each pin stands on its own M5 track (0.048 um), and
neighbours within a group are four or five tracks apart, 0.207 um on
average. Each lane's byte 0 (bits 1023 to 1016 of its window) lies nearest
the centre line, and lane 1 mirrors lane 0 about it. Bit b of a lane's
output window stands at the x of bit b of its input window, so a byte that a
pass leaves unedited runs straight across the block. The short edges hold
their pins at one pitch around the middle of the edge.

In the netlist and the Liberty views every bus is declared from its highest
bit down to bit 0, as in ``ing0_window[1023:0]``. In the tables below a
range such as ``ing0_window[0:1023]`` lists the bits in the order in which
they stand along the edge, the first one first.

7.2 North edge
--------------

The north edge is listed from west to east.

=====  =======================  =========  =====  =========  =========
Group  Pins                     Direction  Count  From (um)  To (um)
=====  =======================  =========  =====  =========  =========
1      ``ing0_window[0:1023]``  in         1,024  12.348     224.316
2      ``ing0_meta[0:63]``      in         64     228.684    241.740
3      ``ing0_valid``           in         1      241.932    241.932
4      ``ing0_ready``           out        1      242.172    242.172
5      ``clk``                  in         1      242.796    242.796
6      ``rst_n``                in         1      243.180    243.180
7      ``ing1_ready``           out        1      243.804    243.804
8      ``ing1_valid``           in         1      244.044    244.044
9      ``ing1_meta[63:0]``      in         64     244.236    257.292
10     ``ing1_window[1023:0]``  in         1,024  261.660    473.628
=====  =======================  =========  =====  =========  =========

7.3 South edge
--------------

The south edge is listed from west to east.

=====  =======================  =========  =====  =========  =========
Group  Pins                     Direction  Count  From (um)  To (um)
=====  =======================  =========  =====  =========  =========
1      ``dep0_window[0:1023]``  out        1,024  12.348     224.316
2      ``dep0_meta[0:63]``      out        64     225.372    238.428
3      ``dep0_consumed[0:7]``   out        8      238.620    240.108
4      ``dep0_length[0:7]``     out        8      240.300    241.740
5      ``dep0_valid``           out        1      241.932    241.932
6      ``dep0_ready``           in         1      242.172    242.172
7      ``dep1_ready``           in         1      243.804    243.804
8      ``dep1_valid``           out        1      244.044    244.044
9      ``dep1_length[7:0]``     out        8      244.236    245.676
10     ``dep1_consumed[7:0]``   out        8      245.868    247.356
11     ``dep1_meta[63:0]``      out        64     247.548    260.604
12     ``dep1_window[1023:0]``  out        1,024  261.660    473.628
=====  =======================  =========  =====  =========  =========

7.4 West edge
-------------

The west edge is listed from south to north. The AHB-Lite pins stand in the
order of their names, and ``hclk`` takes the middle of the edge.

=====  =====================  =========  =====  =========  =========
Group  Pins                   Direction  Count  From (um)  To (um)
=====  =====================  =========  =====  =========  =========
1      ``ahb_haddr[0:11]``    in         12     38.028     48.588
2      ``ahb_hburst[0:2]``    in         3      49.548     51.468
3      ``ahb_hprot[0:3]``     in         4      52.428     55.308
4      ``ahb_hrdata[0:27]``   out        28     56.268     82.188
5      ``hclk``               in         1      83.148     83.148
6      ``ahb_hrdata[28:31]``  out        4      84.108     86.988
7      ``ahb_hready``         in         1      87.948     87.948
8      ``ahb_hreadyout``      out        1      88.908     88.908
9      ``ahb_hresetn``        in         1      89.868     89.868
10     ``ahb_hresp``          out        1      90.828     90.828
11     ``ahb_hsel``           in         1      91.788     91.788
12     ``ahb_hsize[0:2]``     in         3      92.748     94.668
13     ``ahb_htrans[0:1]``    in         2      95.628     96.588
14     ``ahb_hwdata[0:31]``   in         32     97.548     127.308
15     ``ahb_hwrite``         in         1      128.268    128.268
=====  =====================  =========  =====  =========  =========

7.5 East edge
-------------

The east edge is listed from south to north. Each chain's input stands
next to its output, in chain order.

=====  =================================================  =========  =====  =========  =========
Group  Pins                                               Direction  Count  From (um)  To (um)
=====  =================================================  =========  =====  =========  =========
1      ``scan_en``                                        in         1      51.948     51.948
2      ``test_mode``                                      in         1      52.908     52.908
3      ``scan_in[0:31]``, ``scan_out[0:31]`` alternating  in, out    64     53.868     114.348
=====  =================================================  =========  =====  =========  =========
