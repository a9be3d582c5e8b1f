Band read select
================

The congestion maps of r19 and r21 (runs/congestion_r19.png,
runs/congestion_r21.png) put the global route's remaining overflow at phase
B's band read select, which gathered the read data of all eight band memories,
2,048 wires, into one 256-bit register, and along the pin edges of the third
and fourth band pairs. That report is the reason for the RTL change of commit
1f9758d: one registered select stage at each bank's pair of halves, chained
from bank 0 to bank 3 towards phase B (Band buffers in the plan). A review of
the change found a one-cycle wait at every second strip and four smaller
points (B1 to B5 in the design review), fixed in commit 60a486f.

Bench
-----

=====================================  ==========  ==========  ==========
figure                                 before      1f9758d     60a486f
=====================================  ==========  ==========  ==========
two lanes, 12 runs                     pass        pass        pass
workload, cycles in all                34,318      34,342      34,321
cycles a tile, two lanes               2,560       2,560       2,560
cycles a tile, one lane                5,120       5,120       5,120
cycles a tile, three lanes             2,048       2,055       2,048
=====================================  ==========  ==========  ==========

The lane runs at one and three lanes (``LANES=N tb/run.sh``, 7 runs each)
pass on both commits. Synthesis gives 99,312 cells at two lanes (96,611 at
release 1.0).

Placement of the stages
-----------------------

Each run below went from synthesis to global route with the same netlist
at 4 threads, and differs only in where the floorplan holds the four select
stages. r24 used the RTL of 1f9758d and the flow of release 1.0; r25 and its
variants the RTL of 60a486f and the flow with the setup repair after
placement (runs/placed_repair.rst).

======  ==================================================  ================
run     stage held                                          overflow
======  ==================================================  ================
r21     (single 8:1 select, release 1.0)                    164 tracks
r24     region over the whole channel                       stopped: the
                                                            write data's hold
                                                            buffers were kept
                                                            out, -205 ps
                                                            after the tree
r24a    region over the read-data pins, with the halves'    166
        read registers
r24b    the same and the foot below                         106
r24c    region over the read-data pins, stage alone         781
r24d    no region                                           113
r25     region over the read-data pins, with the halves'    202
        read registers
r25b    the same and the foot below                         92
r25d    no region                                           8, but -73 ps
                                                            at global route
                                                            and the stages
                                                            up to 45 µm from
                                                            their pairs
r25e    the read-data pins and the foot, two channel        88
        widths to each side
r25f/g  foot alone, under the soft blockage                 placement
                                                            stopped: no free
                                                            row in the region
r25h    foot opened under each channel, one channel width   10
        to each side
r25i    the same, half a channel width                      15
r25l    the same, one and a half channel widths             17
r25k    the same, two channel widths                        3
r25m    r25k, four rows kept clear under the memories       19
r25n    r25k, with the halves' read registers in the        166
        region
======  ==================================================  ================

The congestion report of r24a and r25b names the stage registers' own scan
and chain nets: the chained word left each channel over the next two
memories, where only M6 runs horizontally, 2 to 3 tracks a gcell. With the
stages held in the foot (r25h on), the chain runs along the foot on M2 to M7,
and the overflow drops to a few gcells at the channels' mouths, where the
halves' read registers in the channel reach the selects below. Between r25h,
r25i, r25k, r25l and r25m the figure moves by up to 16 tracks with no trend
in the reach, so we take it as placement noise at this level. r25k is the
floorplan of the layout of record.

Layout of record
----------------

r26 is r25k's floorplan from commit 46bfa4d, built by `make eco` at the
flow's 8 threads, and it repeats r25k's figures to global route exactly. Its
global route ends 3 tracks over the adjusted capacity (164 on r21), in the
three gcells at the mouth of the first band channel and one beside the west
reorder banks (runs/congestion_r26.png)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M3             1976907        434404           21.97%             0 /  1 /  2
    M5             2901889        283876            9.78%             0 /  1 /  2
    M6             1954404        346422           17.73%             1 /  0 /  1
    M7             1982756        221265           11.16%             0 /  0 /  0
    Total         11687098       1779330           15.22%             1 /  2 /  5
    violation type: Vertical congestion
        comment: capacity:27 usage:28 congestion:1
        bbox = (44.4600, 218.3100) - (45.0300, 218.8800) on Layer -

The detailed route has no marker, and the ECO'd layout has +33.1 ps of setup
(SS) and +9.0 ps of hold (FF) in the flow. The row ``grt_overflow`` stays in
``signoff/pending`` with that figure. The remaining gcells carry the halves'
read registers' outputs from the channel down to the select stage, the same
512 wires a pair that went down to phase B's select before, so moving the
stages again shifts rather than removes them (r25m, r25n).

Wider band channels (release 1.1)
---------------------------------

Three of r26's four overflowing gcells lie at the mouth of the first band
channel. There the channel's vertical tracks carry the halves' read data
down, and the write data up, into the foot. Two global routes tested
whether the channel's width is the cause. Both used r27's netlist (commit
4ee2478), at 8 threads, with only ``band_channel`` changed in
``flow/macros.tcl``. The select stages' regions and the foot's openings
followed the channels, and the first pair's foot blockage was left out where
its width came to nothing. These were trial copies and were not committed:

========  ==============  =========================================
run       band channel    gcells over at global route
========  ==============  =========================================
r27       16.2 um         4 (3 tracks)
trial b   17.28 um        4
trial a   18.36 um        36
========  ==============  =========================================

The wider channel did not reduce the overflow, so the width is not the
cause, and the channels stay at 16.2 um. On r28 (port buffers at their
pins) the global route again ends 3 tracks over, in five gcells. Three lie
at the first channel's mouth, and one lies inside each of the second and
third channels (runs/congestion_r28.png).

Words across the channels' mouths (release 1.1)
-----------------------------------------------

``make channel-crossings`` (commit f134842) counts, for each band pair, the
signal nets that have pins in the channel and below its mouth, the line along
the memories' lower edge, and sets them against the vertical tracks of M3, M5
and M7 across the channel. On r28's routed placement (its DEF before the
ECO, ``make channel-crossings WORK=$PWD/build/r28``):

=======  ===========  ==========================  ========  ===============
channel  nets across  leaving the channel (from   entering  usable vertical
                      read registers)                       tracks
=======  ===========  ==========================  ========  ===============
0        616          514 (466)                   102       778 of 1,038
1        742          514 (488)                   228       777 of 1,037
2        661          540 (490)                   121       779 of 1,039
3        598          546 (503)                    52       777 of 1,037
=======  ===========  ==========================  ========  ===============

Usable tracks are those left after the global route's adjustment of 25%.
Each mouth thus runs at 77 to 95% of what the global route may use there,
averaged over the channel's width, and any local crowding puts a gcell over.
Over 500 of the nets are the two halves' read words. Both leave the channel,
because phase A's read takes one half (``a_rdata``, selected by ``a_half``)
and phase B's select stage the other (selected by the read's half), and the
synthesized netlist folds each stage's choice between the halves into one
gate with its choice against the word of the stage before (an OA332 or OAI22
cell a bit), which the floorplan holds in the foot. The memories' obstruction
covers M1 to M4 only, so a word could also cross the mouth line over a
memory on M5 or M7, but it gets there only on M6, which has 2 to 3 tracks a
gcell over the memories (above).

Four trial placements tested what moves the figure. Each went from the
floorplan to global route on r28's flow with one change, in a copy of the
repository that was not committed. r28a, r28c and r28d ran at the flow's 8
threads, r28b at 4:

=====  =================================================  ===========  ==========
run    change                                             overflow     setup
                                                          (tracks)     after the
                                                                       tree (ps)
=====  =================================================  ===========  ==========
r28    layout of record                                   3            -26.4
r28a   each stage's control registers (``half``,          7            +16.4
       ``hit``, ``valid`` and the stage's clock gate)
       held in the stage's foot region with it
r28b   r28a, and every output port's buffer made          11           +28.3
       BUFx4f_ASAP7_75t_SL before it is fixed
r28c   the pair's word kept by a ``keep`` attribute in    25           -9.8
       the RTL, and its select (250 gates a pair) held
       in the channel's lowest 16.2 um
r28d   r28c, with the pair's select held over the whole   1,228        -11.4
       channel
=====  =================================================  ===========  ==========

In r28 the control registers of the stages stood away from them (the
fourth stage's in the third channel, about 80 um off), and the repair's
buffers for the first stage's select lines, 256 loads each, stood at the
first channel's mouth, inside its overflowing gcells. Holding the registers
in the foot (r28a) did not reduce the overflow, which stayed at the mouths
of the first three channels. In r28c the words leaving each channel fell
to 269 to 306, as intended, but those entering rose to 107 to 362 (counted
on its global route's placement); the overflow moved to the top edge of the
select's region, 16 um up each channel, and stayed at the mouths of the
second and third channels. With the select spread over the whole channel
(r28d) the channel itself overflowed. None of these changes is taken, and
r28 stays the layout of record.

In every trial the overflow followed the words and did not fall below
r28's. The wider channels above, with 7% and 13% more tracks, did not lower
it either, so the count alone does not predict the figure: it leaves
little room, and where the words converge on the cells below decides which
gcells go over. We read the cause as the number of words that each mouth
has to pass. Ending the overflow there needs fewer words through each
mouth: for example phase A's read taken from the select chain
instead of from a half select of its own, or the band writer's
read-modify-write kept at the memories' pins so that only its new data
enters the channel. Either changes the architecture and needs the plan and
review that the band select had; neither was started.

Pair word and merge at the pins (release 1.1)
---------------------------------------------

The crossings report above is the reason for the RTL change of commit
6e2b7f2 (Band buffers in the plan). Phase B's choice of half is a kept pair
word formed before each stage, and the band writer sends its new rows, the
rows to keep and a load strobe, so that the write data register and the
merge stand at each bank. Cycles are unchanged: the twelve bench runs pass
with 34,321 workload cycles and 2,560 cycles a tile, and the lane runs pass
with 5,120 cycles a tile at one lane and 2,048 at three. An independent
review traced the band writes and phase B's words of the old and new RTL at
one, two and three lanes and found them identical. Its one finding, on the
floorplan script, is M1 in the design review (commit 9558cdf). The
floorplan's band select regions now stop at each pair word (commit
c7ecde0), so the pair select stands free at the halves' read registers.

r29 is that RTL built at the flow's 8 threads from synthesis, with the
floorplan, regions and settings of r28. Synthesis gives 100,459 cells
(99,282 on r28). ``make channel-crossings`` on its routed placement:

=======  ===========  ===========  ========  ===========  ========
channel  r28 across   r29 across   leaving   entering     tracks
=======  ===========  ===========  ========  ===========  ========
0        616          367          251       116          778
1        742          503          279       224          777
2        661          415          263       152          779
3        598          337          288       49           777
=======  ===========  ===========  ========  ===========  ========

One word leaves each channel, and no register output inside the channel
crosses the mouth beyond 4 to 28 scan and control nets. No gcell at a mouth
goes over. The global route after the repairs ends 7 tracks over (3 on
r28), one track in each of seven gcells, all on M6 and M7 over macros,
where the macros' supply connections leave 3 or 4 tracks a gcell
(runs/congestion_r29.png)::

    Horizontal  capacity:3 usage:4  (180.12, 6.27)   over warp bank 0 of lane 0, at the south edge
    Horizontal  capacity:3 usage:4  (49.02, 85.50)   over the east reorder column, at its seam
    Horizontal  capacity:4 usage:4  (49.02, 86.07)   (same)
    Horizontal  capacity:3 usage:4  (49.02, 86.64)   (same)
    Vertical    capacity:3 usage:4  (127.68, 76.38)  over the monitor's north-west corner
    Vertical    capacity:3 usage:4  (127.68, 76.95)  (same)
    Vertical    capacity:3 usage:4  (127.68, 77.52)  (same)

We read the nets in these gcells from the route guides. At the reorder
seam they are the west column's read registers, in the channel between the
two columns, driving the read select east of the east column, so the west
column's words must cross the east column. At the monitor they are nets of
lane 1's row filter, whose region reaches over the monitor's west part, so
its cells stand above and below the monitor and their nets cross it on M7.
Over warp bank 0 they are nets between lane 0's previous-pixel and fusion
registers in the warp channel and their loads west of the bank. None of the
three lies at the band row, and r28 had none of them over. We did not try
to remove them: each needs its own floorplan change (the reorder columns'
words, the row filter region around the monitor), and a trial of either
moves placement everywhere. The detailed route has no marker.

On the same run the setup after the tree's repair is met (+11.3 ps at SS,
-26.4 ps on r28), so the row ``cts_setup_slack`` goes. The routed and
ECO'd layout has +59.5 ps of setup (SS) and +6.0 ps of hold (FF) in the
flow. r29 is the layout of record of release 1.1 from here on; r28 stays
buildable from commit aa7940e.
