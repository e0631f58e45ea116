.. ===========================================================================
.. README.rst : table of layout and sign-off runs
.. ===========================================================================

=================
Portrush-XLT runs
=================

Each run that decided something has a record in this folder. The file
``signoff.csv`` is written by the sign-off command (``signoff run
signoff/portrush.toml --record``) and holds the main figures of run 48, the
release run of 1.4, which ended SIGNOFF OPEN on the project's power goal
alone (r15_release_1_4; run 47, release 1.3, is recorded in
r14_release_1_3; run 46, release 1.2, in r13_release_1_2; run 24, the
release run of 1.1, ended SIGNOFF PASS and is recorded in r12_release_1_1;
run 21, release 1.0, ended SIGNOFF FAIL on one slew item and is recorded in
r11_release). The table
lists every run in order. WNS and TNS are setup at SS, hold is the worst
hold slack at FF (at a flow stage, in the flow's own timing), and overflow
is global-route overflow. Flow area is the flow's own report of cell and
macro area at that stage, and cell area is sign-off's ``cell_area_um2``,
standard cells alone. A run marked trial ran from the working tree on
the way to the commits that its record names. The sign-off rows of runs 22
and 23 come from the slack and electrical checks alone. The sign-off rows
of runs 38 to 42 give the slack check's verdict (setup and hold at every
corner in both modes); their other checks are in r13_release_1_2. The
sign-off rows of runs 44, 46, 47 and 48 give the figures of their whole
sign-offs (run 44: SIGNOFF FAIL on clock slew; run 46: every check passed
but the stale clock slew row, r13_release_1_2; runs 47 and 48: SIGNOFF OPEN
on the power goal, r14_release_1_3 and r15_release_1_4).

===  ========  ==========  =========  ==========  ========  ========  =====  ===========  ===========  ================
Run  Commit    Stage       WNS (ps)   TNS (ps)    Hold      Overflow  DRC    Flow area    Cell area    Record
===  ========  ==========  =========  ==========  ========  ========  =====  ===========  ===========  ================
1    283cc28   placement   +23.8      0           +0.15     --        --     50,642       --           r01_first_flow
1    283cc28   route       +4.07      0           -0.50     0         0      52,910       --           r01_first_flow
2    283cc28   sign-off    -0.7       -0.8        -0.23     --        0      --           --           r02_signoff_first
3    42e4a93   placement   -42.3      -249        --        --        --     50,032       --           r03_gate_regions
3    42e4a93   cts         +3.67      0           +4.84     --        --     51,533       --           r03_gate_regions
3    42e4a93   route       +18.7      0           +5.30     0         0      51,905       --           r03_gate_regions
3    42e4a93   eco (Vt)    +10.1      0           +6.18     --        0      --           --           r03_gate_regions
4    42e4a93   sign-off    >= 0       0           -11.5     --        --     --           --           r04_signoff_partial
5    96eb84c   placement   +40.6      0           +0.30     --        --     --           --           r05_routed_eco
5    96eb84c   eco (Vt)    +6.77      0           +6.10     --        0      --           --           r05_routed_eco
5    96eb84c   sign-off    +6.46      0           +6.22     --        --     --           --           r05_routed_eco
6    a3fab83   eco (Vt)    +10.4      0           +6.59     --        0      --           --           r06_signoff_whole
6    a3fab83   sign-off    -1.73      -1.73       +6.32     --        0      --           22,601       r06_signoff_whole
7    a60a774   eco (Vt)    +4.45      0           +7.35     --        0      --           --           r07_grid_and_ports
7    a60a774   sign-off    +6.6       0           +6.9      --        0      --           --           r07_grid_and_ports
8    bd773fa   eco (Vt)    +6.44      0           +7.08     --        0      --           --           r07_grid_and_ports
8    bd773fa   sign-off    >= 0       0           >= 0      --        0      --           --           r07_grid_and_ports
9    3281da3   placement   +16.7      0           +0.45     --        --     --           --           r07_grid_and_ports
9    3281da3   route       +1.76      0           +5.02     0         0      52,121       --           r07_grid_and_ports
9    3281da3   eco (Vt)    +6.38      0           +7.08     --        0      --           --           r07_grid_and_ports
9    3281da3   sign-off    +4.8       0           +5.3      --        0      --           --           r07_grid_and_ports
10   d144b89   eco (Vt)    +9.48      0           +5.67     --        0      --           --           r07_grid_and_ports
10   d144b89   sign-off    >= 0       0           >= 0      --        --     --           --           r07_grid_and_ports
11   5705d89   route       +9.99      0           +6.69     0         0      --           --           r07_grid_and_ports
11   5705d89   eco (Vt)    +6.59      0           +5.68     --        0      --           --           r07_grid_and_ports
11   5705d89   sign-off    +7.80      0           +6.19     --        --     --           --           r07_grid_and_ports
12   0da8d38   cts         +5.09      0           +4.37     --        --     51,611       --           r08_port_window
12   0da8d38   route       -104.93    -1,335      +2.22     0         0      51,899       --           r08_port_window
12   0da8d38   eco (Vt)    +9.32      0           +5.07     --        0      --           --           r08_port_window
12   270ac8f   sign-off    +5.84      0           +5.26     --        0      --           22,470       r08_port_window
13   trial     route       +17.85     0           +3.64     0         0      52,100       --           r09_routed_estimate
13   trial     eco (Vt)    +6.57      0           +5.11     --        0      --           --           r09_routed_estimate
14   trial     route       +17.85     0           +3.64     0         0      52,100       --           r09_routed_estimate
14   trial     eco (Vt)    +10.49     0           +5.22     --        0      --           --           r09_routed_estimate
16   trial     route       -8.18      -8.18       -11.18    0         0      51,747       --           r09_routed_estimate
16   trial     eco (Vt)    +6.34      0           +5.01     --        0      --           --           r09_routed_estimate
17   trial     route       -8.75      -8.75       +0.67     0         0      52,143       --           r09_routed_estimate
18   0cc76ba   route       +13.09     0           +2.74     0         0      51,771       --           r09_routed_estimate
18   0cc76ba   eco (Vt)    +10.20     0           +5.24     --        0      --           --           r09_routed_estimate
19   trial     route       -2.81      -6.44       --        0         0      --           --           r09_routed_estimate
20   trial     route       +27.18     0           +5.11     0         0      51,773       --           r09_routed_estimate
20   trial     eco (Vt)    +10.26     0           +5.07     --        0      --           --           r09_routed_estimate
21   5078bf7   route       +27.18     0           +5.11     0         0      --           --           r11_release
21   5078bf7   eco (Vt)    +10.26     0           +5.07     --        0      --           --           r11_release
21   5078bf7   sign-off    +10.50     0           +2.08     --        0      --           22,240       r11_release
22   trial     route       +21.15     0           -0.49     0         0      51,794       --           r12_release_1_1
22   trial     eco (Vt)    +10.74     0           +5.06     --        0      --           --           r12_release_1_1
22   trial     sign-off    +11.82     0           -0.27     --        --     --           --           r12_release_1_1
23   trial     eco (Vt)    +10.46     0           +5.10     --        0      --           --           r12_release_1_1
23   trial     sign-off    +12.68     0           +2.40     --        --     --           --           r12_release_1_1
24   20d1e9e   route       +21.15     0           -0.49     0         0      51,794       --           r12_release_1_1
24   20d1e9e   eco (Vt)    +10.46     0           +5.10     --        0      --           --           r12_release_1_1
24   20d1e9e   sign-off    +12.68     0           +2.40     --        0      --           22,398       r12_release_1_1
25   trial     route       +6.10      0           -0.59     0         0      51,557       --           r13_release_1_2
26   trial     route       -49.38     -191        +3.01     0         0      51,616       --           r13_release_1_2
27   trial     route       +0.71      0           +6.06     0         0      51,432       --           r13_release_1_2
28   trial     route       +27.06     0           +5.90     0         0      51,345       --           r13_release_1_2
29   trial     route       +18.79     0           +3.41     0         0      51,311       --           r13_release_1_2
30   trial     route       +1.15      0           -9.10     0         0      51,358       --           r13_release_1_2
31   trial     route       +7.13      0           -7.02     0         0      51,294       --           r13_release_1_2
32   trial     route       +15.06     0           -1.53     0         0      51,493       --           r13_release_1_2
33   trial     route       +7.16      0           +2.93     0         0      51,540       --           r13_release_1_2
34   trial     route       +12.70     0           -5.23     0         0      51,527       --           r13_release_1_2
35   trial     route       +1.86      0           -2.70     0         0      51,349       --           r13_release_1_2
36   e8ce0af   placement   +14.19     0           -10.36    --        --     49,236       --           r13_release_1_2
36   e8ce0af   cts         +3.84      0           +2.62     --        --     51,075       --           r13_release_1_2
36   e8ce0af   route       +1.86      0           -2.70     0         0      51,349       --           r13_release_1_2
36   e8ce0af   eco (Vt)    +3.18      0           +5.06     --        0      --           --           r13_release_1_2
37   0185d38   eco (Vt)    -3.82      --          +5.09     --        0      --           --           r13_release_1_2
38   8231ebe   eco (Vt)    +3.18      0           +5.06     --        0      --           --           r13_release_1_2
38   8231ebe   sign-off    pass       0           pass      --        --     --           --           r13_release_1_2
39   e1843c0   route       -24.36     -45         +2.46     0         0      51,398       --           r13_release_1_2
39   e1843c0   eco (Vt)    +10.23     0           +5.05     --        0      --           --           r13_release_1_2
39   e1843c0   sign-off    pass       0           pass      --        --     --           --           r13_release_1_2
40   bc38aa1   cts         +10.76     0           +2.26     --        --     51,006       --           r13_release_1_2
40   bc38aa1   route       +4.53      0           +0.35     0         0      51,231       --           r13_release_1_2
40   bc38aa1   eco (Vt)    +3.65      0           +5.20     --        0      --           --           r13_release_1_2
40   bc38aa1   sign-off    pass       0           pass      --        --     --           --           r13_release_1_2
41   92fa291   eco (Vt)    +6.42      0           +5.23     --        0      --           --           r13_release_1_2
41   92fa291   sign-off    pass       0           pass      --        --     --           --           r13_release_1_2
42   d9696cc   placement   +22.64     0           +0.36     --        --     49,704       --           r13_release_1_2
42   d9696cc   cts         +0.56      0           +3.02     --        --     50,963       --           r13_release_1_2
42   d9696cc   route       +10.49     0           -0.40     0         0      51,305       --           r13_release_1_2
42   d9696cc   eco (Vt)    +14.87     0           +5.03     --        0      --           --           r13_release_1_2
42   d9696cc   sign-off    pass       0           pass      --        --     --           --           r13_release_1_2
43   964ba1b   cts         +8.63      0           +0.79     --        --     50,929       --           r13_release_1_2
43   964ba1b   route       +13.73     0           +0.02     0         0      51,233       --           r13_release_1_2
43   964ba1b   eco (Vt)    +7.85      0           +5.20     --        0      --           --           r13_release_1_2
44   07130a5   placement   +22.64     0           +0.36     --        --     49,704       --           r13_release_1_2
44   07130a5   cts         +0.56      0           +3.02     --        --     50,963       --           r13_release_1_2
44   07130a5   route       +10.49     0           -0.40     0         0      51,305       --           r13_release_1_2
44   07130a5   eco (Vt)    +14.87     0           +5.03     --        0      --           --           r13_release_1_2
44   07130a5   sign-off    +21.0      0           +0.72     --        0      --           21,646       r13_release_1_2
45   trial     cts         -59.21     -109        +3.85     --        --     51,070       --           r13_release_1_2
45   trial     route       +20.31     0           +4.62     0         0      51,328       --           r13_release_1_2
45   trial     eco (Vt)    +11.19     0           +5.54     --        0      --           --           r13_release_1_2
46   2f533c7   placement   +22.64     0           +0.36     --        --     49,704       --           r13_release_1_2
46   2f533c7   cts         +15.06     0           +3.85     --        --     51,072       --           r13_release_1_2
46   2f533c7   route       +13.24     0           +4.91     0         0      51,389       --           r13_release_1_2
46   2f533c7   eco (Vt)    +10.18     0           +8.10     --        0      --           --           r13_release_1_2
46   2f533c7   sign-off    +14.9      0           +7.9      --        0      --           21,793       r13_release_1_2
47   6ddd836   placement   +6.90      0           +4.56     --        --     49,614       --           r14_release_1_3
47   6ddd836   cts         +7.96      0           +2.61     --        --     50,985       --           r14_release_1_3
47   6ddd836   route       +36.13     0           +3.38     0         0      51,405       --           r14_release_1_3
47   6ddd836   eco (Vt)    +16.49     0           +7.97     --        0      --           --           r14_release_1_3
47   6ddd836   sign-off    +25.9      0           +6.4      --        0      --           21,588       r14_release_1_3
48   ed674de   placement   +6.90      0           +4.56     --        --     49,646       --           r15_release_1_4
48   ed674de   cts         +5.65      0           +2.02     --        --     50,960       --           r15_release_1_4
48   ed674de   route       +10.53     0           +3.70     0         0      51,380       --           r15_release_1_4
48   ed674de   eco (Vt)    +11.06     0           +8.06     --        0      --           --           r15_release_1_4
48   ed674de   sign-off    +13.9      0           +6.5      --        0      --           21,568       r15_release_1_4
===  ========  ==========  =========  ==========  ========  ========  =====  ===========  ===========  ================

The synthesised cell counts that decided the lane count are listed below.
Two lanes stay, because every count is well under the 110,000 cells that one
sign-off level fits on this machine.

=========  ==========  ==========  ==========  ===================================
Commit     LANES       Cells       Registers   Note
=========  ==========  ==========  ==========  ===================================
6398c7e    2           82,376      43,924      first synthesis, run 1
ccc4ff1    2           71,215      43,928      skid and configuration entries gated
ccc4ff1    1           37,277      22,205      the one-lane build, for comparison
ee71f0e    2           71,425      43,928      ingress gate enables from registers
8464925    2           71,033      43,928      length overflow and identification mends
=========  ==========  ==========  ==========  ===================================
