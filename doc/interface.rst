havelock-tdr interface
======================

havelock-tdr has two clock domains. The streams, the registers and the
monitor controller run on ``core_clk`` (833 ps), and the register ring runs on
``ring_clk`` (5 ns), asynchronous to it. Every port has a register next to its
pin. The only paths from an input pin to an output pin start at the two reset
pins and ``test_mode`` (Resets).

Ports
-----

=============  ===  =====  ========  ===========================================
port           dir  width  clock     meaning
=============  ===  =====  ========  ===========================================
core_clk       in   1                core clock, 833 ps
core_rst_n     in   1      core_clk  core reset, active low, asserted
                                     asynchronously
ring_clk       in   1                register ring clock, 5 ns
ring_rst_n     in   1      ring_clk  ring reset, active low, asserted
                                     asynchronously
match_valid    in   1      core_clk  a match beat is on offer
match_ready    out  1      core_clk  the block takes the match beat
match_sof      in   1      core_clk  first beat of a frame
match_data     in   76     core_clk  4 match pixels
flow_valid     in   1      core_clk  a flow beat is on offer
flow_ready     out  1      core_clk  the block takes the flow beat
flow_sof       in   1      core_clk  first beat of a frame
flow_data      in   96     core_clk  4 flow pixels
prev_valid     in   1      core_clk  a previous-frame beat is on offer
prev_ready     out  1      core_clk  the block takes the previous-frame beat
prev_sof       in   1      core_clk  first beat of a frame
prev_data      in   76     core_clk  4 previous-frame pixels
out_valid      out  1      core_clk  a refined beat is on offer
out_ready      in   1      core_clk  the sink takes the refined beat
out_data       out  76     core_clk  4 refined pixels
out_tag        out  22     core_clk  {row[11:0], j[9:0]} of the refined beat
ring_in        in   8      ring_clk  symbol from the previous node
ring_out       out  8      ring_clk  symbol to the next node
scan_en        in   1      both      scan shift enable
test_mode      in   1      static    bypasses the reset synchronizers and
                                     holds the monitor's inputs at 0
scan_in        in   16     both      scan chain inputs
scan_out       out  16     both      scan chain outputs, tied to 0 in the RTL
                                     until the chains are stitched after
                                     placement
=============  ===  =====  ========  ===========================================

Streams
-------

Every stream carries 4 pixels a beat. A transfer happens at a rising edge of
``core_clk`` where valid and ready are both high. The block holds
``out_valid``, ``out_data`` and ``out_tag`` until the sink takes the beat, and
a source must do the same with its own valid and data. Any ready can fall at
any time inside a frame, because the block pushes back when its banks or its
window are full.

Pixel p of a beat sits at bits 19p+18:19p (24p+23:24p for flow). Pixel 0 is
the leftmost.

=========  ==========================================  ====
stream     pixel                                       bits
=========  ==========================================  ====
match      {confidence[6:0], disparity[11:0]}          19
flow       {luma[7:0], flow_y[6:0], flow_x[8:0]}       24
prev       {confidence[6:0], disparity[11:0]}          19
out        {confidence[6:0], disparity[11:0]}          19
=========  ==========================================  ====

``flow_x`` and ``flow_y`` are two's complement, in quarter pixels.
``out_tag`` is described under Output order.

With the stripe s = k div T and the tile t = k mod T of tile k, the beats of
a frame come in this order:

=========  ==================================================  ============
stream     order within a frame                                beats
=========  ==================================================  ============
match      tiles k = 0 to S·T-1, each as tile rows 0 to 19,    S·T·1280
           each row as 64 beats from tile column 0 to 255
flow       as match                                            S·T·1280
prev       stripes 0 to S-1, each as frame rows 0 to H-1,      S·H·80, or 0
           each row as 80 beats from frame column 224s-48      on the first
           to 224s+271                                         frame
out        see Output order                                    4·T·W
=========  ==================================================  ============

Tile row r of tile t is frame row 16t-2+r and tile column c of stripe s is
frame column 224s-16+c, so rows shared by two tiles are sent twice. Pixels
outside the frame are padded by the sources.

Starting a frame
~~~~~~~~~~~~~~~~

After a core reset every ready stays low until software sets START
(CONTROL bit 0). Before that it must bring all three sources to the first
beat of one frame, so that their frames stay paired.

While START is set and no frame is in flight, ``match_ready`` is high. A
match beat without ``match_sof`` is then taken and dropped, and the first
beat with ``match_sof`` starts a frame and is its first match beat. The
settings (GEOMETRY, FILTER and FIRST_FRAME) are sampled at that transfer, as
they stand just before its edge (Requests that meet). The frame start, where
the settings are loaded and STATUS bit 0 rises, is the second core cycle
after the transfer. While no frame is in flight the flow and previous-frame
readies are low, so their beats wait, and both stay low up to and including
the frame start cycle.

Inside a frame
~~~~~~~~~~~~~~

Within a frame the flow and previous-frame inputs each take and drop beats
until a beat with their own ``_sof``, which is their first beat of the frame.
Once an input has its first beat of the frame, a later ``_sof`` on it is
treated as data, on match as on the other two. When FIRST_FRAME is sampled
set, ``prev_ready`` stays low for the whole frame.

Each input stops once it has taken its frame's last beat. Match stays
stopped until the frame ends, and flow and the previous-frame input until the
next frame start.

Clearing START inside a frame pauses the match and flow inputs, and setting
it again resumes them where they stopped. The previous-frame input does not
look at START.

Dropped beats are counted in DROPPED, which saturates at 0xFFFF in each half
and is cleared only by a core reset:

- Bits 15:0 count the match beats dropped while no frame is in flight and
  the flow beats dropped before ``flow_sof``.
- Bits 31:16 count the previous-frame beats dropped before ``prev_sof``.

Ending a frame
~~~~~~~~~~~~~~

A frame ends when its last output beat has been taken. STATUS bit 0 falls
and the frame count in STATUS bits 31:16 increments at the second core edge
after that transfer. ``match_ready`` rises at the sixth core edge after the
transfer, so the next frame's first match beat can be taken at the seventh.

Output order
------------

Output beats leave tile by tile in tile order. Within a tile, the kept
columns 224s to 224s+223 form 56 strips of 4 columns, sent from left to
right. Each strip sends its 16 kept rows from the bottom up, one beat a row,
from tile row 17 (frame row 16t+15) to tile row 2 (frame row 16t). Pixel p of
a beat is frame column 4j+p, and ``out_tag`` = {row[11:0], j[9:0]} with::

    row = 16t + R - 2          tile row R, from 17 down to 2
    j   = 56s + m              strip m of the tile, from 0 to 55

Strip m is sent only while its first frame column 224s+4m is below W. The
first strip at or beyond W ends the tile, so a tile sends
min(56, (W - 224s)/4) strips, and because W is a multiple of 4 no strip is
cut. A frame therefore has T·16·W/4 = 4·T·W beats. With valid settings every
tile sends at least one strip. A tile left without strips by a smaller W
still passes through phase B, and the frame still ends only after its last
tile.

Register ring
-------------

Software reaches the registers over an 8-bit ring on its own clock
(``ring_clk``, 5 ns, asynchronous to ``core_clk``). ``ring_in`` and
``ring_out`` carry one symbol per rising edge of ``ring_clk``, and 0x00 is the
idle symbol. A symbol with bit 7 set that arrives outside a frame starts a
frame of exactly 10 symbols. Inside a frame, bit 7 has no meaning. This block
is node 9.

======  ==============================  =========================================
symbol  master sends                    node 9 returns
======  ==============================  =========================================
S0      header {1, write, node[5:0]}    S0
S1      word address [7:0]              S1 (a read is issued here)
S2-S4   0x00                            0x00
S5-S8   write data LSB first, or 0x00   read: read data LSB first
        for a read                      write: S5-S8 (the write is issued
                                        after S8)
S9      0x00                            status {6'b0, error, 1}
======  ==============================  =========================================

Every symbol, replaced or not, passes three registers in the slave and
leaves with a fixed latency of two ring cycles, so a symbol sampled at edge e
is on ``ring_out`` after edge e+2. Frames for other nodes pass unchanged. The
master must leave at least 6 idle symbols between frames.

A read is issued to the core at the ring edge after S1 is sampled, and a
write at the edge after S8 is sampled. One request can be outstanding. With
``core_clk`` at 833 ps the reply of a read is back in the ring domain 3 ring
cycles after the issue, at every phase of the two clocks. S5 leaves 5 ring
cycles after the issue, so a reply that takes more than 4 ring cycles (a core
clock much slower than 2 ns) is too late, and the read fails.

The status symbol is 0x01 for a completed access and 0x03 for an error. A
write is answered before the core performs it, so its status only says that
it was issued. For the same reason the slave decodes the register map itself
and refuses an unmapped write at S9 without sending it to the core. An
unmapped read does go to the core, which answers it with an error.

=======================================  ======  ================================
case                                     status  effect
=======================================  ======  ================================
read of a mapped register                0x01    S5-S8 carry the data
write to a mapped register               0x01    written (ignored if RO)
unmapped address, read or write          0x03    refused
core held in reset (see below)           0x03    refused
earlier request still outstanding        0x03    refused
read reply not back when S5 leaves       0x03    refused
=======================================  ======  ================================

A refused read returns data 0x00 in S5-S8. A refused write is dropped, and
its S5-S8 come back as sent, as for every write. An unmapped write is
refused only at S9.

Registers
---------

The registers are 32 bits wide, at word addresses, on ``core_clk``. Unlisted
bits read 0. Writes to RO registers are ignored and answered with 0x01.

=========  ==========  ======  ======================================
address    name        access  reset
=========  ==========  ======  ======================================
0x00       ID          RO      0x54445201
0x01       CONTROL     RW      0
0x02       GEOMETRY    RW      stripes 18, tiles 135, width 3840
0x03       FILTER      RW      decay 224, threshold 32
0x04       STATUS      RO      0
0x05       DROPPED     RO      0
0x08       MON_CTRL    RW      0
0x09       MON_TEMP    RW      T 27, T0 27
0x0A       MON_STATUS  RO      0
0x10-0x1F  MON_LAMBDA  RW      0
0x20-0x27  MON_RAW     RO      0
0x28-0x2F  MON_CORR    RO      0
=========  ==========  ======  ======================================

==========  =======  ===============================================
register    bits     field
==========  =======  ===============================================
CONTROL     0        START: the inputs take a frame while set
            1        FIRST_FRAME: no previous frame is read
GEOMETRY    4:0      stripes S
            15:8     tiles T down a stripe
            27:16    width W
FILTER      7:0      decay D
            27:16    rejection threshold R
STATUS      0        a frame is in flight
            31:16    frames completed, wraps
DROPPED     15:0     match and flow beats dropped, saturating
            31:16    previous-frame beats dropped, saturating
MON_CTRL    0        MEASURE: writing 1 starts a round; reads 1
                     while a round runs
            1        STRESS
            2        ENABLE
            11:8     window exponent e
MON_TEMP    7:0      T, signed, degrees C
            15:8     T0, signed, degrees C
MON_STATUS  0        a round runs
            15:8     rounds completed, wraps
MON_LAMBDA  15:0     lambda of band i: minus the change of the raw
                     count per degree C, signed, 8 fraction bits
MON_RAW     15:0     raw count of oscillator i, the monitor's 16-bit
                     count as the monitor gives it
MON_CORR    15:0     corrected count of oscillator i
==========  =======  ===============================================

A core reset sets every register to its reset value, START included.

Monitor controller
------------------

A round starts when MON_CTRL is written with MEASURE = 1 and ENABLE = 1 while
no round runs. ENABLE of that same write counts. At the start the controller
samples T and T0, takes e from that write, and fixes the band::

    band = clamp(floor((T - 40) / 5), 0, 15)

For each oscillator i from 0 to 7:

1. ``osc_sel`` is set to i one cycle before ``count_en`` rises.
2. ``count_en`` is high for exactly 256·2^e core cycles.
3. The controller waits for ``count_valid``. In the cycle it sees it, it
   takes the count and reads MON_LAMBDA[band]. MON_RAW[i] does not change.
4. Four cycles later MON_RAW[i] takes the count and MON_CORR[i] the
   corrected count at the same core edge. The correction is computed as in
   the specification (Monitor correction), which follows section 3.3 of
   "Implementation of Aging Mechanism Analysis and Prediction for XILINX
   7-Series FPGAs with a 28-nm Process" (Sensors, 2022).

After oscillator 7, busy clears and the round count increments. An
oscillator takes about 256·2^e + 10 core cycles, so a round at e = 0 takes
about 2,100 cycles.

================  ========================================================
monitor input     driven by
================  ========================================================
``enable``        ENABLE
``stress``        STRESS while no round runs, else 0
``osc_sel``       oscillator of the round, held between rounds
``count_en``      the measurement window
================  ========================================================

All four come from registers and are forced to 0 while ``test_mode`` is 1.
Writing ENABLE = 0 during a round abandons it: busy clears, the round count
stays, and every oscillator whose step 4 has not taken place keeps both its
previous results. The controller has no time-out, so a monitor that never
raises ``count_valid`` keeps the round running until ENABLE is cleared.

Resets
------

Each reset pin is asserted asynchronously and released through a two-stage
synchronizer on its own clock, whose output rises at the second rising edge
of its clock after the pin rises. The core synchronizer drives one register,
from which each unit loads a reset register of its own, and some units copy
that once more. The core registers are therefore reset from the third core
edge after ``core_rst_n`` falls, the fourth in units with the copy, and leave
reset two or three cycles after the synchronizer. The ring reset likewise
reaches the ring slave's registers through one register, so they are reset
from the second ring edge after
``ring_rst_n`` falls and leave reset at the third ring edge after it rises,
while ``ring_out`` is idled by the synchronizer's output from the moment the
pin falls. In test mode the synchronizers are bypassed. A reset of one
domain alone leaves the other domain running.

=====================  ===================================  ======================
item                   core reset alone                     ring reset alone
=====================  ===================================  ======================
every ``_ready`` and   low from the moment ``core_rst_n``   unchanged
``out_valid``          falls
``out_data`` and       kept through the second core edge    unchanged
``out_tag``            after the fall, 0 from the third
``ring_out``           still forwarding, with node 9        0x00 from the moment
                       frames answered 0x03 while the       ``ring_rst_n`` falls
                       core is held
monitor inputs         0 from the third core edge after     unchanged
                       the fall, and a round in progress
                       is lost
registers              reset values, START included         unchanged
frame in flight        lost                                 continues
=====================  ===================================  ======================

The readies and ``out_valid`` are gated after their registers by the core
reset synchronizer's output, which falls with ``core_rst_n``. With no wire
delay no transfer completes at the first core edge after the reset is
asserted. In the layout the drop crosses the block within 1,666 ps of the
pin, the output budget included, so it reaches a source's register within
two core cycles of the fall. A source therefore counts no beat at the first
two edges after the fall.

After a core reset
    In the first core cycle after the reset ends every ready and
    ``out_valid`` is low, and no beat is taken. They stay low until software
    sets START, which it can do only once the ring side sees the core
    released, about 36 ns after ``core_rst_n`` rises (Resets and the ring).
    ``match_ready`` rises at the first core edge after the write that sets
    START, so the first match beat can be taken at the second. The flow and
    previous-frame inputs wait for the frame start (Streams), and
    ``out_valid`` stays low until the first output beat of the new frame.

After a ring reset
    The slave starts outside a frame and looks at every symbol from the one
    sampled at the fourth ring edge after ``ring_rst_n`` rises. A master
    must send no S0 that is sampled earlier: a frame whose S0 is sampled at
    the third edge is lost, and its later symbols are read as symbols
    outside a frame. The first ring cycle after a ring reset is the one whose
    symbol is sampled at that fourth edge, and an access whose S0 is sent in
    it works. ``ring_out`` stays 0x00 until that symbol leaves, two edges
    later. The core ignores requests for two core cycles after the ring
    reset ends, well before the first request can reach it.

Resets and the ring
-------------------

The request crosses to ``core_clk`` in registers that change only when a
request is issued, behind a toggle and a two-flop synchronizer. The reply
comes back the same way. The toggles and these registers are cleared only
while both sides are in reset, as at power-up, so a reset of one side alone
leaves them as they are. Each side's last-seen copy of the other side's
toggle follows its synchronizer in every cycle. Each side acts on a toggle
edge only while neither side is held. The core side checks both resets, and
the ring side acts only while it waits for a reply, which it stops doing as
soon as either side is held. A reset of either side therefore never invents
or repeats an access. Each side's reset crosses to the other through a
synchronizer of its own.

Ring reset alone
    A frame in progress is cut off, and the core keeps running with its
    settings. A request issued just before the reset is performed once or
    not at all, and its reply is discarded.

Core reset alone
    The ring keeps forwarding. The ring side sees the core held from about
    two ring cycles after ``core_rst_n`` falls until 16 core cycles after the
    core reset ends, which is 19 core cycles after ``core_rst_n`` rises, plus
    two ring cycles. The hold outlasts the reset so that a reset of a few
    core cycles is still seen at 5 ns. While the core is held, node 9 answers
    with 0x03, an outstanding request is dropped and a new one is not
    issued. A write that reached the core just
    before the reset is cleared by it, so after the reset every register
    holds its reset value either way.

First access after a core reset
    A request issued more than 19 core cycles plus 4 ring cycles (36 ns)
    after ``core_rst_n`` rises is always accepted, and one issued earlier can
    be refused with 0x03. A read whose S0 is sent in the first ring cycle
    after the release therefore fails, and a write sent then succeeds,
    because it is issued 9 ring cycles into its frame.

The bench run ``core_reset`` checks a core reset alone in mid-frame, with
the streams on offer through the reset and in the first core cycle after it,
and a read and then a write sent in the first ring cycle after
``core_rst_n`` rises, each after a write at one of the two toggle values.
The bench run ``ring_reset`` checks a ring reset alone in mid-frame, with a
request outstanding and right after a write at each toggle value, and an
access in the first ring cycle after the reset. It also follows a core
reset with a ring reset at each toggle value, and FILTER must then read its
reset value (Testbench, sections core_reset and ring_reset).

Requests that meet
------------------

Input reorder banks, write against read
    Match and flow each have two banks, which consecutive groups of a frame
    use in turn. An input writes one bank while phase A reads the other. A
    bank is released at the end of the group time that reads it, after its
    last read, and only then written again, so no bank is ever written and
    read in one cycle. An input whose next bank is still full holds its
    ready low.

Match and flow arriving at different times
    Each input fills its own banks at its own pace, and a group time starts
    only when the match bank and the flow bank of its group are both full.
    An input that runs ahead is held back only by its own full banks.

Window loader against warp reads
    Every lane has its own copy of the window in 4 banks of one port each.
    A lane keeps, for each of its two rows, the word of that row's last bank
    read. A warp read that names the same word as the last bank read of its
    row, other than at column 0, takes the kept word and leaves the bank
    unread. Every other warp read takes its bank in its cycle, and the
    loader's write waits in that bank's queue of 4 words for a cycle in
    which the bank is not read. The loader takes a previous-frame beat only
    when both target queues of every lane have room, so every copy receives
    the same words in the same order.

    After a line's last beat the loader writes the line's edge word, which
    holds the pixels of its stripe's left and right clamp columns, into all
    four banks at 1920 + slot. A warp read clamped in x reads the edge word
    from bank (tile column mod 4), so clamped pixels share the four banks
    evenly whatever lines their flow names, and take at most two slots in
    every eight of any bank. The edge word is the last word of
    its line, so a line counts as loaded once its edge word is written in
    every copy, and a group starts only when all its lines are loaded.

    The loader takes line n only while n is below the first line of the
    current group plus 48. That line is updated at slot 128 of each group
    time, or at slot 32 at three lanes, where a group needs 38 of the 48
    lines. The group before made its last warp read 2L + 8 cycles after its
    last slot, so the loader never overwrites a line still needed, and a
    kept word stays equal to its bank's word while its row lasts.

    Unclamped reads still take the bank of their word. A flow field that
    aims the reads of a lane at different words of one bank in every slot
    keeps that bank busy, and tiles then take longer than 5,440/L cycles
    (README, What is open).

Band-buffer read-modify-write
    Phase A merges into a bank of the tile's half only when an earlier group
    of the tile wrote it. At two lanes group 1 merges into bank 0, group 2
    into bank 1, group 3 into bank 2 and group 4 into bank 3. Every other
    write is plain, and group 0 writes bank 0 with the fields of tile rows 0,
    1 and 4 at zero. For each kept column the merged word is read three
    cycles before it is written back with the group's rows in place. Columns
    follow each other every second cycle, so reads and writes take alternate
    cycles and no bank sees more than one access a cycle.

A band half between phase A and phase B
    Tile k is written into half k mod 2. Phase A hands the half over with the
    tile's last band write, and phase B queues the tile (up to two). When
    phase B is idle it takes the next queued tile and raises the half's busy
    flag, which keeps the half's clock running, before its first read. It
    releases the half 4 cycles after the tile's last strip, once the last
    lane's last read has returned. A group time whose backward part is group
    0 of a tile starts only when that tile's half has been released, so phase
    A never writes a half that phase B still reads.

Register write during a frame
    GEOMETRY, FILTER and FIRST_FRAME are sampled at the match ``sof``
    transfer that starts a frame. A write that completes at that core edge
    or later acts from the next frame. Software that needs a given frame to
    use new settings writes them while STATUS bit 0 is 0 and before the
    sources send that frame. START and the monitor registers act at once.

Core reset during a frame
    The frame is lost. The datapath returns to its reset state and every
    register to its reset value, START included. Output beats that the sink
    has already taken belong to the lost frame. Software brings all three
    sources back to the first beat of one frame and then sets START, and the
    streams resume from that frame.

Ring access during a core reset
    Answered with 0x03. A read returns data 0x00. A write is dropped with
    its S5-S8 returned as sent, and nothing is performed after the reset on
    its behalf.

MON_LAMBDA write during a measurement
    Each corrected count uses the entry as it stands at the core edge of
    step 3, where the controller takes the count. A write that completes at that edge or later is
    used from the next oscillator on. To correct a whole round with one
    table, write the table while MON_STATUS bit 0 is 0.

MEASURE written while a round runs
    Ignored, and no round is queued. STRESS and e of that write are stored
    in MON_CTRL, and STRESS reaches the monitor after the round. A round
    always takes e from the write that starts it. ENABLE = 0 abandons the
    round as above.
