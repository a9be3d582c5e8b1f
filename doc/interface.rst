havelock-tdr interface
======================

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

Every symbol, replaced or not, leaves with a fixed latency of two ring
cycles: a symbol sampled at edge e is on ``ring_out`` after edge e+2. Frames
for other nodes pass unchanged. The master must leave at least 6 idle
symbols between frames.

A read is issued to the core at the ring edge after S1 is sampled, and a
write at the edge after S8 is sampled. One request can be outstanding. With
``core_clk`` at 833 ps the reply of a read is back in the ring domain 3 ring
cycles after the issue, at every phase of the two clocks. S5 leaves 5 ring
cycles after the issue, so a reply that takes more than 4 ring cycles (a core
clock much slower than 2 ns) is too late, and the read fails.

The status symbol is 0x01 for a completed access and 0x03 for an error. A
write is answered before the core performs it, so its status only says that
it was issued.

=======================================  ======  ===========================
case                                     status  effect
=======================================  ======  ===========================
read of a mapped register                0x01    S5-S8 carry the data
write to a mapped register               0x01    written (ignored if RO)
unmapped address, read or write          0x03    data 0x00, write dropped
core held in reset (see below)           0x03    data 0x00, write dropped
earlier request still outstanding        0x03    data 0x00, write dropped
read reply not back when S5 leaves       0x03    data 0x00
=======================================  ======  ===========================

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
MON_LAMBDA  15:0     lambda of band i, signed, counts per degree C
                     with 8 fraction bits
MON_RAW     15:0     raw count of oscillator i
MON_CORR    15:0     corrected count of oscillator i
==========  =======  ===============================================

A core reset sets every register to its reset value, START included.

Resets and the ring
-------------------

The request crosses to ``core_clk`` in registers that change only when a
request is issued, behind a toggle and a two-flop synchronizer. The reply
comes back the same way. The toggles and these registers have no reset, and
each side's last-seen copy of the other side's toggle follows its
synchronizer in every cycle. The core side acts on an edge only when neither
side is held in reset, and the ring side only while it waits for a reply. A
reset of either side therefore never invents or repeats an access. Each
side's reset crosses to the other through a synchronizer of its own.

Ring reset alone
    ``ring_out`` is 0x00 from the moment ``ring_rst_n`` falls until the
    synchronizer releases. A frame in progress is cut off. The core keeps
    running with its settings. A request issued just before the reset is
    performed once or not at all, and its reply is discarded. The first
    symbol sampled after the release starts a frame if bit 7 is set, so an
    access sent in the first ring cycle after the reset works.

Core reset alone
    The ring keeps forwarding. The ring side sees the core held from about
    two ring cycles after ``core_rst_n`` falls until 16 core cycles after the
    core reset synchronizer releases, plus two ring cycles. The hold outlasts
    the reset so that a reset of a few core cycles is still seen at 5 ns. While
    the core is held, node 9 answers with 0x03, an outstanding request is
    dropped and a new one is not issued. A write that reached the core just
    before the reset is cleared by it, so after the reset every register
    holds its reset value either way.

First access after a core reset
    A request issued more than 18 core cycles plus 4 ring cycles (35 ns)
    after ``core_rst_n`` rises is always accepted, and one issued earlier can
    be refused with 0x03. A read whose S0 is sent in the first ring cycle
    after the release therefore fails, and a write sent then succeeds,
    because it is issued 9 ring cycles into its frame.

Monitor controller
------------------

A round starts when MON_CTRL is written with MEASURE = 1 and ENABLE = 1 while
no round runs. ENABLE of that same write counts. At the start the controller
samples T, T0 and e, and fixes the band::

    band = clamp(floor((T - 40) / 5), 0, 15)

For each oscillator i from 0 to 7:

1. ``osc_sel`` is set to i one cycle before ``count_en`` rises.
2. ``count_en`` is high for exactly 256·2^e core cycles.
3. The controller waits for ``count_valid``. In the cycle it sees it, it
   stores the count in MON_RAW[i] and reads MON_LAMBDA[band].
4. Four cycles later MON_CORR[i] holds the corrected count, computed as in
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
stays, and the oscillators not yet finished keep their previous results. The
controller has no time-out, so a monitor that never raises ``count_valid``
keeps the round running until ENABLE is cleared.

Requests that meet
------------------

Register write against frame start
    GEOMETRY, FILTER and FIRST_FRAME are sampled at the match ``sof``
    transfer that starts a frame. A write that completes at that core edge or
    later acts from the next frame. Software that needs a given frame to use
    new settings writes them while STATUS bit 0 is 0 and before the sources
    send that frame.

Ring access during a core reset
    Answered with 0x03, data 0x00. A write is dropped, and nothing is
    performed after the reset on its behalf.

MON_LAMBDA write during a measurement
    Each corrected count uses the entry as it stands at the core edge where
    its raw count is taken. A write that completes at that edge or later is
    used from the next oscillator on. To correct a whole round with one
    table, write the table while MON_STATUS bit 0 is 0.

MEASURE written while a round runs
    Ignored, and no round is queued. STRESS and e of that write are stored
    (STRESS reaches the monitor after the round, e counts from the next
    round), and ENABLE = 0 abandons the round as above.
