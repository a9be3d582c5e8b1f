havelock-tdr specification
==========================

havelock-tdr is the temporal disparity refiner of the surround-stereo chip.
For every tile of a frame it fetches the previous refined disparity along the
optical flow, fuses it with the new stereo match, smooths the result with an
edge-aware recursive filter guided by luma, and divides out the confidence.
It is one flat ASAP7 block on a 1.2 GHz core clock (833 ps), with 29 SRAM
macros at two lanes and the aging monitor as a black box. One frame is refined
at a time. The block serves six 3840 x 2160 streams at 30 fps.

This document is the specification that the reference model (model/), the RTL
(rtl/) and the testbench (tb/) are written from. Ports, beat layouts, the
output order, the registers and the order of requests that meet are in the
interface notes (havelock-tdr interface).

Frames and tiles
----------------

A frame is W pixels wide and H = 16·T rows high, cut into S stripes of 224
kept columns and T tiles down each stripe. W, S and T are registers, with
3840, 18 and 135 after reset. Valid settings have S and T of at least 1, W a
multiple of 4 with 224(S-1) < W ≤ 224·S, and S·H below 65,536, because the
lines of the previous frame are numbered in 16 bits.

Tile t of stripe s covers columns 224s-16 to 224s+239 (tile columns 0 to 255)
and rows 16t-2 to 16t+17 (tile rows 0 to 19). Its kept part is tile columns
16 to 239 and tile rows 2 to 17, that is frame columns 224s to 224s+223 and
frame rows 16t to 16t+15. Pixels outside the frame are padded by the sources
and are processed like any other pixel. Tiles go down a stripe, then the next
stripe starts at its top. The tile sequence number k counts tiles from 0 at
the frame start across stripes.

The lane count L is 1, 2 or 3 and is chosen when the RTL is built. The block
is built at two lanes. We use these sizes throughout:

=====================  ===============  ===============  =================
quantity               L = 1            L = 2            L = 3
=====================  ===============  ===============  =================
group                  2 tile rows      4 tile rows      6 tile rows
groups a tile          10               5                4 (6, 6, 6, 2)
group time             512 cycles       512 cycles       512 cycles
tile time, phase A     5,120 cycles     2,560 cycles     2,048 cycles
column pass, phase B   2,016 cycles     2,016 cycles     2,016 cycles
requirement, 5,440/L   5,440 cycles     2,720 cycles     1,813 cycles
=====================  ===============  ===============  =================

A group is 2L tile rows of 256 columns, and group g of a tile holds tile rows
2Lg onwards. In a group time each lane works on two rows, interleaved. Phase B
always works on 56 strips of 4 kept columns x 18 rows, so that each row of a
strip is one output beat.

Six streams at 30 fps need 437,400 tiles a second, so a tile may take at most
2,743 cycles at 1.2 GHz. The requirement is 5,440/L cycles, sustained. At one
and two lanes phase A leaves 320 and 160 cycles for group changes. Three lanes
do not meet 1,813 cycles, for two reasons:

- Phase A runs four group times a tile, 2,048 cycles. A lane takes a column
  of a row every two cycles, because the recurrence has two cycles, so the
  two rows of the last group take 512 cycles whether one lane or two work on
  them. Three lanes need 1,707 cycles for a tile's 20 rows of 256 columns,
  and only groups that run on across the tiles of a stripe come near that.
- Phase B takes 2,016 cycles a tile with two up lanes. A tile's second group
  time waits until phase B has released the half of the tile two before, so
  the tile period is at least phase B's time and the hand-over.

Groups across tiles would move the column state's rounding to other rows of a
tile, and a faster phase B needs four up lanes on two strips at once, with the
output kept in strip order. Neither is part of the design.

At three lanes the groups do not divide the tile's 20 rows, so the last group
of a tile holds tile rows 18 and 19 only. Its group time is a full one, in
which lanes 1 and 2 work on rows past the tile. The match and flow inputs
write only the two real rows, the band write takes only tile rows 18 and 19,
and what the down pass leaves in the column state is not used, because group
0 of the next tile gives it weight 0.

The column state rounds the down pass at the first row of every group
(Arithmetic, Passes), so the refined output depends on the lane count.

Streams
-------

Every stream is valid/ready on ``core_clk`` and carries 4 pixels a beat. Match
and flow (west) carry every tile's 20 rows in tile order, so rows shared by two
tiles are sent twice. The previous refined frame (east) arrives stripe by
stripe as line segments of 320 pixels (frame columns 224s-48 to 224s+271), and
is not read when the first-frame bit is set. The refined output (east) leaves
tile by tile in strips of 4 kept columns, each strip from its bottom row up.
The beat layouts, orders and counts, the ``_sof`` rules and the output tags are
in the interface notes (Streams, Output order).

Frame control
~~~~~~~~~~~~~

After a core reset every input's ready stays low until software sets START,
and before that it must restart all three sources at the first beat of one
frame, so that their frames stay paired.

A frame starts when no frame is in flight, START is set and the match input
takes a beat with ``match_sof``. The settings (W, S, T, decay, threshold,
first-frame bit) are sampled at that transfer and hold for the whole frame, so
a register write during a frame takes effect at the next one. The frame start
is the second core cycle after the transfer. In that cycle the settings hold
the new values, the flow and previous-frame inputs still have ready low, and
at its end the phase A sequencer, the window loader and the previous-frame
port are cleared. The frame ends when its last output beat has been sent, and
the block is then idle.

Arithmetic
----------

Every operation below is exact integer arithmetic. ``>>`` on a signed value is
an arithmetic shift (rounds toward minus infinity). clamp(v, lo, hi) is
min(max(v, lo), hi).

Warp
~~~~

For the pixel at frame column x and frame row y (y = r0 + i for row i of a
group that starts at frame row r0, which may be negative at the top of the
frame), the flow is rounded to whole pixels, half away from zero::

    round4(f) = (f + 2) >> 2          for f >= 0
              = -((-f + 2) >> 2)      for f < 0
    x' = clamp(x + round4(flow_x), max(0, 224s-48), min(W-1, 224s+271))
    y' = clamp(y + round4(flow_y), 0, H-1)

round4 of flow_x lies in -64 to 64 and of flow_y in -16 to 16, so y' always
lies within rows r0-16 to r0+2L+15, which the window holds for the group. The
warped pixel is the previous frame's pixel at (x', y'), with disparity d_p and
confidence c_p. On the first frame d_p = c_p = 0.

With valid settings both clamp ranges lie inside the window. The RTL
saturates a clamp bound that falls outside the window to the window's edge,
which changes a result only for settings outside the limits above.

Fusion
~~~~~~

With the new disparity d_n and confidence c_n, the decay register D (0 to 255)
and the rejection threshold R (0 to 4095)::

    c_w = (c_p·D + 128) >> 8                         (0 to 127)
    c_w = 0                    if |d_p - d_n| > R
    S_n = c_n·d_n + c_w·d_p                          (0 to 1,040,130)
    x_N = 2·S_n                                      (21 bits)
    x_C = (c_n + c_w) << 13                          (21 bits)

N and C are carried at 21 bits through the filter. Their unit is 1/2 of a
confidence-weighted disparity and 1/8192 of a confidence count, so N/C is
disparity/4096. They are stored in 13 bits where a word is narrow (row buffers
and column state)::

    store(v)  = (v + 128) >> 8        (13 bits; never overflows, see below)
    expand(s) = s << 8

Weights
~~~~~~~

Two ROM tables of 256 entries of 8 bits give the weight for a luma difference
g = ``|a - b|`` (0 to 255). Horizontal passes use w_h, vertical passes w_v::

    w_h(g) = min(255, round(256·exp(-(sqrt(2)/16)·(1 + g·16/24))))
    w_v(g) = min(255, round(256·exp(-(sqrt(2)/8)·(1 + g·8/24))))

round() is half away from zero on the double-precision value. The tables are
written by ``model/tables.py``, which also generates the RTL ROM
(``rtl/tdr_weight_rom.sv``). No weight is stored between passes except the
vertical one in the band buffer.

Recurrence
~~~~~~~~~~

Every pass applies, to N and to C alike, with p the previous output of the
pass and x the input::

    y = x + ((w·(p - x) + 128) >> 8)

p - x is signed (22 bits) and the product is signed. Because w < 256, y lies
between x and p, so no pass leaves the range of its inputs and store() never
exceeds 13 bits. The RTL computes y as (w·p + (256 - w)·x + 128) >> 8 in
unsigned arithmetic. This is the same integer, because x is an integer, and it
needs no sign because N and C are never negative.

Passes
~~~~~~

Forward (row, left to right), on the fused pixels x(c) of one tile row::

    y_f(0) = x(0)
    y_f(c) = rec(x(c), y_f(c-1), w_h(|luma(c) - luma(c-1)|))      c = 1..255

The row buffer stores store(y_f) of N and C and luma(c).

Backward (row, right to left), on b(c) = expand(stored y_f(c))::

    y_b(255) = b(255)
    y_b(c) = rec(b(c), y_b(c+1), w_h(|luma(c+1) - luma(c)|))      c = 254..0

Down (column, top to bottom), on the kept columns (tile columns 16 to 239)
of y_b, for tile rows R = 0..19::

    y_d(0) = y_b(0)
    y_d(R) = rec(y_b(R), p(R), v(R))                            R = 1..19
    v(R) = w_v(|luma(R) - luma(R-1)|)

where p(R) is y_d(R-1) when row R-1 is in the same group, and
expand(store(y_d(R-1))) when R is the first row of a group (the column state
memory carries it between groups). luma(R-1) is exact in both cases. The
stored weight of row R in the band buffer is this v(R).

Up (column, bottom to top), on rows 19 to 2, for each kept column::

    y_u(19) = y_d(19)
    y_u(R) = rec(y_d(R), y_u(R+1), v(R+1))                      R = 18..2

Divide
~~~~~~

For each kept pixel of tile rows 2 to 17, with N = y_u of N and C = y_u of C::

    if C = 0:       disparity = 0, confidence = 0
    elif N >= C:    disparity = 4095
    else:           q = floor(8192·N / C)                    (0 to 8191)
                    disparity = min(4095, (q + 1) >> 1)
    confidence = min(127, (C + 8192) >> 14)                  (when C > 0)

Because N/C is disparity/4096, the disparity is 4096·N/C, taken as
q = floor(8192·N/C) and rounded by (q + 1) >> 1, then saturated at 4,095. The
confidence is C/16384 rounded, which is half the fused confidence count,
saturated at 127. With c_n = 1, c_w = 2 and d = 4,095 on a flat patch,
N = 24,570 and C = 24,576 give 4,095, not a wrapped 0.

Low confidence is coarse. Where N is stored in 13 bits it moves in steps of
256 units, which is a disparity step of 128/c for a fused confidence
c = c_n + c_w, so a pixel of confidence 1 on its own can be off by up to 64
levels. Filtering with neighbours of higher confidence removes this.

Monitor correction
~~~~~~~~~~~~~~~~~~

The monitor controller follows the temperature correction of "Implementation
of Aging Mechanism Analysis and Prediction for XILINX 7-Series FPGAs with a
28-nm Process" (Sensors, 2022), section 3.3: the measured count is corrected
by λ_T·ΔT, with λ_T taken for the band of the current temperature. With the
temperature register T and reference T0 (signed 8 bits, °C), the band and
correction are::

    band = clamp(floor((T - 40) / 5), 0, 15)
    corrected = clamp(raw + ((λ[band]·(T - T0) + 128) >> 8), 0, 65535)

λ[band] is a signed 16-bit entry with 8 fraction bits, equal to minus the
change of the raw count per °C, so that the sum removes the temperature's
effect. A table loaded with the measured slope itself doubles the error. The
controller and the register map are in the interface notes.

Memories
--------

Every SRAM is behind a wrapper. Its read data is registered before any logic,
because the macros' view gives 218 ps clock-to-output (240 ps with the 10%
derate, an estimate from a typical-only model). A macro has one port and takes
one access a cycle. Where two requests could meet on one (reorder banks at two
lanes, row buffers, band-buffer merge) the RTL asserts that they never do, and
the warp window banks and the reorder banks at one and three lanes arbitrate.
Read data is valid only in the cycle after a read, and a write returns
nothing.

==================  =====  ==================  ===============================
memory              count  macro               organisation
==================  =====  ==================  ===============================
input reorder       2L     fakeram_256x128     match and flow, two banks each;
                                               a word is one beat; a bank holds
                                               one group (128L beats)
warp window         4L     fakeram7_2048x39    per lane 4 banks; a word is two
                                               adjacent pixels; bank = word
                                               column mod 4; address =
                                               slot·40 + word column / 4;
                                               edge words at 1920 + slot
row buffers         4L     fakeram7_256x34     per lane, rows a and b, two
                                               sets; word = {luma, C13, N13}
band buffers        8      fakeram7_256x256    two halves of 4 banks; bank b
                                               holds tile rows 5b to 5b+4 at
                                               address = kept column
column state        1      fakeregfile_128x64  224 entries of {luma, C13, N13}
                                               packed in 119 words
==================  =====  ==================  ===============================

Input reorder
    At two lanes each bank is one macro. At one and three lanes the two banks
    of a stream lie end to end in its L macros, bank 1 from word 128L, so a
    write can meet a phase A read of the same macro. The read goes first and
    the write waits in a queue of four beats. The stream's ready falls while
    two beats or more wait, because two more can be on their way.

Warp window
    48 line slots of 320 columns. Line n of the frame's previous-frame stream
    (n = s·H + row, counted in 16 bits from the frame start) goes into slot
    n mod 48. A word holds window columns 2m (bits 18:0) and 2m+1
    (bits 37:19). Each slot also has an edge word at 1920 + slot in every
    bank, with the line's pixel at the left clamp column (window column 48
    in stripe 0, else 0) in bits 18:0 and at the right clamp column
    (min(W + 47 - 224s, 319)) in bits 37:19. A warp read clamped in x reads
    the edge word from bank (tile column mod 4). Every lane's copy is
    written with the same lines. A group
    at row r0 of stripe s needs lines s·H + max(0, r0-16) to
    s·H + min(H-1, r0+2L+15). It addresses them from its window slot base
    win_base = (s·H + r0 - 16) mod 48. win_base starts at 30 for the first
    group of a frame and grows by 2L each group. At the first group of a tile
    it grows by 16 - 2L(G-1) for G groups a tile instead, because the tile
    starts 16 rows below the one before. That step is 0 at two lanes and -2
    at one and three lanes, and H = 16T keeps the same rule across stripes.
    The loader counts the lines written in full into every copy
    (win_lines_loaded, cleared at the frame start), and a group starts only
    when all its lines are counted. The loader writes ahead of use, taking
    line n only while n is below the first line of the current group plus
    48.

Row buffers
    A word is {luma[7:0], C13[12:0], N13[12:0]} at address = tile column.
    Consecutive groups of a frame write the two sets in turn, and a group's
    backward pass reads its set in the next group time.

Band buffers
    A pixel is {w_v[7:0], C[20:0], N[20:0]} (50 bits) and a word holds rows
    5b to 5b+4 of one kept column, row 5b+i at bits 50i+49:50i. Bits 255:250
    are zero. Tile k uses half k mod 2. Tile rows 0 and 1 are never written,
    because the up pass stops at row 2. Group 0 of a tile writes bank 0
    plainly, with the fields of rows 0, 1 and 4 at zero. A group merges into
    a bank by a read-modify-write only when an earlier group of the tile
    wrote that bank, and writes its other bank plainly.

    Phase B's reads pass along the band row through one select stage for
    each bank, from bank 0 in the west to bank 3 in the east, next to the
    output packer. A stage sits in the band foot below the shared channel
    of its bank's two halves. It registers either its bank's pair word or
    the word of the stage before. The pair word is formed in the channel, at
    the halves' read registers, by a 2:1 select on the read's half, and is
    kept as a net of its own, so that synthesis cannot fold the choice of
    half into the stage below. The read's address and half reach bank b b
    cycles after phase B issues them, so a word read from bank b enters
    stage b just as a word read earlier from a bank to its west passes. A
    word leaves stage 3 six cycles after the read, whichever bank it came
    from, and the chain carries one word along the foot.

    Phase A's read-modify-write closes at the pins too. The band writer
    sends each bank its new rows in place (zero elsewhere), the rows to keep
    from the read two cycles before, and a load strobe; each bank's write
    data register, in the channel, takes the kept rows from the read
    register of the half that phase A read (``a_half`` two cycles late) and
    the others from the new word. The cycles are those of the merge in the
    writer that it replaces: the read, the merge two cycles later, the write
    one cycle after that. Each channel's mouth then passes one read word
    down (the pair word), one write word up (the new rows) and the controls:
    337 to 503 nets on r29.
    Before this change phase A's 2:1 select and phase B's choice of half
    both stood below the mouth, so both halves' read words came down each
    channel: with the write data going up, a mouth carried 598 to 742 nets
    against 777 vertical tracks that the global route may use (r28,
    runs/band_select.rst).

Column state
    Entries in the down pass's column order (kept column 223 first), entry i
    at bits 34i to 34i+33 of the bit string formed by words 0 to 118, word w
    holding bits 64w to 64w+63. The down pass reads and writes them as two
    streams of whole words.

Phase A: row pipeline and down pass
-----------------------------------

A sequencer runs group times of 512 slots. In slot s, lane l works on row
2l + (s mod 2) of the group at tile column s div 2 (forward), and the backward
pass of the previous group works on tile column 255 - s div 2 of the same row.
Lanes run in step. The group's settings and position travel with each slot as
an entry number into a table of the last four groups.

A group time starts only when all of these hold: its match and flow banks are
full, its window lines are loaded, and, when its backward part is group 0 of
a tile, that tile's band half has been released by phase B. If a backward part
is pending but no new group can start, it waits up to 511 cycles for one and
then runs alone in a group time of its own. At the end of a frame it runs at
once, so the last group of a frame always drains.

1. Input reorder. Each row holds the current beat of its match and flow
   banks in a 4-pixel register, read once every 8 slots, so a bank is read 4
   times in 8 cycles and never twice in one cycle.
2. Warp. Each lane reads its own window once a slot. A read that names the
   same word as the last bank read of its row, other than at column 0, uses
   the word kept from that read and leaves the bank free. Window writes wait in a short queue for
   each bank and lane, behind reads.
3. Fusion, giving x_N, x_C and luma.
4. Forward pass. The recurrence has two cycles, because the lane's other row
   takes the cycle in between. Results go to the row buffer.
5. Backward pass, the previous group, reading the row buffer exactly the
   forward pipeline's latency after the slot, so it reads column 255 after the
   forward pass of that group wrote it, and column 0 before the next group
   overwrites it.
6. Down pass. A chain of 2L units, one per row of the group, each two cycles
   behind the one above. Unit 0 reads p and luma of the row above from the
   column state memory in every group. In group 0 of a tile it uses weight 0,
   so y_d(0) = y_b(0) and the state read is ignored. The last unit writes p
   and luma back.
7. Band write. The chain's results for tile rows 2 to 19, with v(R), go to the
   tile's half, one kept column every two cycles.

Phase B: up pass, divide and output
-----------------------------------

Phase B queues up to two tiles whose halves phase A has completed. It takes
the next one when idle and raises that half's busy flag, which keeps the
half's clock running, before its first read. It works on strips of 4 kept
columns from left to right with two up lanes, whatever the lane count of phase
A. Up lane l takes the columns 2l and 2l+1 of the strip, interleaved, from
tile row 19 up to row 2, so each up recurrence has two cycles. An up lane
reads a band word when it enters a bank and keeps it for that bank's rows.
Each up lane has a pipelined restoring divider (one quotient bit a stage).

A strip m whose first frame column 224s + 4m is W or more is skipped, and the
first skipped strip ends the tile. A tile with no strip to send still ends, so
the frame end still comes after the last tile. The half is released 4 cycles
after the tile's last strip, when the last up lane's last read has returned.
A strip's last reads are of bank 0, which the band read chain does not delay.
The RTL asserts that phase A never accesses a half while phase B holds it or
a read of it is still on its way along the banks. Each lane takes its band
word 7 cycles after it issues the read.

Rows 17 to 2 go to the output packer, which forms one beat from the 4 columns
of a row and tags it with row 16t + R - 2 for tile row R. The output queue
holds 36 beats, counted until each beat has left the port, and a strip starts
only when 16 places are free, so the up pass never stalls inside a strip. With
two strips' 32 beats a strip would wait a cycle for its places at every second
strip, because the band read chain makes a place come back one cycle later
than two strip times after its strip started.

Register ring and monitor controller
------------------------------------

The register ring carries one 8-bit symbol per ``ring_clk`` cycle (200 MHz,
asynchronous to the core). The ring slave passes every symbol through three
registers, forwards every frame not addressed to node 9 with a fixed latency
of two cycles, and answers its own in place. Its status symbol is 0x01 for an
acknowledged access and 0x03 for an error. A write is answered before the core
performs it, so the slave decodes the register map itself and refuses an
unmapped write at S9. While the ring is in reset, ``ring_out`` is 0x00.

A register access crosses to ``core_clk`` as a request held stable behind a
toggle synchronizer, and the reply returns the same way. Each domain's reset
state crosses to the other through its own synchronizer. Each side's last-seen
copy of the other's toggle follows its synchronizer in every cycle, and each
side acts on a toggle edge only while neither side is held, so no access is
invented or repeated by a reset of either domain. The core side stays held for
16 core cycles after its reset ends, so that even a short core reset is seen
on the ring side. A request issued within about 36 ns of ``core_rst_n`` rising
may therefore get an error. A read sent in the first ring cycle after a core
reset gets one, and a write sent then succeeds, because it is issued at S8.

The register file, the frame settings and the monitor controller are on
``core_clk``. The frame format, register map and the order of requests that
meet are in the interface notes.

The monitor controller runs each of the 8 oscillators (0 to 3 stressed, 4 to 7
fresh) for a window of core cycles, reads its count, and keeps the raw and the
corrected count of each readable. A round starts on a MON_CTRL write with
MEASURE and ENABLE both set, the ENABLE of that write counting, and a write of
ENABLE = 0 abandons it. The window exponent of the starting write, T and T0
are sampled at the round start, and λ is read at the edge where each count is
taken. ``stress`` follows the control register between rounds and is held low
during a round.

Clocks, resets and test
-----------------------

=============  ===========  ============================================
clock          period       notes
=============  ===========  ============================================
core_clk       833 ps       SS 0.63 V 100 C with OCV; hold also at FF
ring_clk       5 ns         asynchronous to core_clk
shift mode     10 ns both   scan_en = 1, test_mode = 1
=============  ===========  ============================================

Each reset is asserted asynchronously and released through a two-stage
synchronizer of its own clock. The core reset has a second synchronizer, which
gates only the east handshake ports and sits beside them, because their
release is a one-cycle path into the ports' output budget; it may release one
cycle apart from the main one, while every ready is still low. The main core
synchronizer drives one register, from which each unit loads a reset register
of its own, and some units copy that once more beside their logic, so that
the units enter and leave reset two or three cycles after the synchronizer. The other registers have a synchronous reset, because no ASAP7
scan flop has an asynchronous one, with these exceptions:

- The toggles and the held request and reply of the ring crossing are cleared
  only while both domains are in reset, so a reset of one side alone leaves
  them as they are.
- The other synchronizers, the last-seen toggle copies and the memories' read
  registers have no reset.

In test mode the synchronizers are bypassed.

A core reset alone empties the datapath, loses the frame in flight, and clears
START and the settings. The ring slave keeps forwarding and answers core
registers with an error status until 16 core cycles after the reset ends.
Every ``_ready`` and ``out_valid`` is gated after its register by a core
reset synchronizer's output, which falls as soon as ``core_rst_n`` does. With
no wire delay no transfer completes on the first edge after the reset is
asserted. In the layout the drop reaches the sources within two core cycles
of the fall (1,666 ps from the pin, the output budget included), and the
integration notes give the sources' rule.
A ring reset alone idles ``ring_out`` and leaves the core running with its
settings.

Scan is full: every register but the three reset synchronizers is a scan flop,
in 16 chains balanced within 2%, stitched by location. The ``ring_clk``
registers sit at the start of one chain behind a lockup latch. Clock gates are
ICGs with their test enable on ``scan_en``: one for each lane's pipeline, each
band-buffer half, the monitor controller and the ring slave. In shift mode the
SRAM enables are held off and the monitor's inputs are forced to 0.

Floorplan
---------

The macros cover 58,700 µm² (warp 27,100, band 22,300, reorder 5,600, row
buffers 3,000, column state 280, monitor 320). The outline is set from the first
synthesis at 66% starting utilization and an aspect ratio between 1:1 and
1:1.3, and frozen at RTL freeze. At freeze the synthesized netlist with scan,
taps and port buffers placed gave a core of 378 x 301.32 µm at 66%, so the die
is 382.32 x 305.64 µm (116,853 µm², aspect 1:1.254). The specification holds
the die area to at most 117,000 µm² from then on, so every later change of the
floorplan must fit inside this outline. The placement follows the data flow:

- West: the four reorder banks in two columns against the west edge, pins
  facing east into the lanes, next to the ``match_`` and ``flow_`` pins.
- South-centre: the lanes (warp, fusion, weights, row filter, down chain),
  each lane's four row buffers beside its filter, and the monitor among them
  at least 40 µm from every edge.
- South-east: the eight warp strips (166.6 µm tall) in mirrored pairs whose
  pins face a shared channel, lane 0 west of lane 1, next to the ``prev_`` pins.
- North: the eight band buffers in mirrored pairs, the column state memory
  below them near the down chain, the up pass, divide and output packer at the
  east end next to the ``out_`` pins, and the ring slave at the north edge.
  Each pair's read select stage is held in a region in the band foot below
  the channel between its two halves, reaching two channel widths to either
  side; the halves' read registers, their pair word select and the write
  data registers with phase A's merge stand free at their pins in the
  channel.

Macros are placed by script from queries on their masters, on the
manufacturing grid, with R0 or MY only. Channels are sized from their pin
counts, the logic they hold and the hold buffers in front of the SRAM inputs
(every fakeram input needs 50 ps of hold, up to five buffers an input). The
SRAM clock pins hang on the register tree. The monitor has a 5 µm placement
halo, and its LEF blocks M1 to M5 over its body below the pin row.

Power
-----

Cell rails are on M1 and M2, straps on M8 and M9, joined to the rails and to
the SRAM pins on M4 by via stacks; signals use M1 to M7. For static IR the
chip's supply lands on the M9 straps through pads of 16 µm at a 50 µm pitch
for each rail. The macros draw 73.5 mW in all and the cells about 80 mW, so
the 3% budget (21 mV at the typical corner) needs the full mesh. The monitor
sits directly under a landing, with its own strap pair fed from that pad, so
that its pins stay within 1% (7 mV).

Every via stack is two cut columns wide, four at the monitor's pins, so
that its pads on M5 and M7, which cross those layers' tracks, stay within
their width limits. The router
keeps only its own spacing from the grid's pads, which is less than the rule
deck asks at the rails' M3 pads (edges of 34 nm) and at the ends of their
M4 pads, so keep-outs round those pads guide the routes and are removed once
the ECO has routed. A memory stack that would come within 40 nm of a signal
pin's end on M4 is left out.

Timing budget
-------------

At 833 ps, 25 ps of setup uncertainty, 5% derate on data and clock paths,
77 to 94 ps of scan-flop clock-to-output and about 20 ps of setup leave about
650 ps of logic and wire a stage. Each recurrence (subtract, 8-by-22 multiply,
add) has two cycles. The divider does one quotient bit a stage. Every port has
a register next to its pin, so the port budgets (375 ps west, 415 ps east)
leave 393 to 433 ps inside the block. SLVT is held to 28% of cells.

Setup is repaired once after detailed placement, against the ideal clocks
with the uncertainty, the derates and the flow's 10 ps margin, and again
after the clock tree. Hold before the tree is timed against ideal clocks,
where the memories' 50 ps input hold cannot be met, so the flow repairs hold
only after the tree. The placed check therefore reports hold and fails on
setup alone, and the checks after the tree's repair and after routing fail
on any negative hold.

Verification
------------

The reference model (``model/``) is bit-exact to this document and writes the
testbench's vectors into ``tests/cases/``. The testbench (``tb/``) drives the
ports from those vectors, checks every output beat and tag in order, and has a
watchdog. Its runs are listed in the testbench's own notes and in the review
table (Design review).
