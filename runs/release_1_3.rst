Release 1.3
===========

Release 1.3 is the layout of run r32, built from the RTL of commit a6390d4.
Over release 1.2 (r30) it mends one fault of the RTL. Release 1.2 stays
buildable from commit 6cacd86.

Pad flow on a narrow stripe
---------------------------

A stripe of 32 columns (S = 1, T = 5, W = 32, D = 224, R = 32, every
source valid, the sink always ready) whose sources pad the pixels outside
the frame with flow drawn at random from -32 to +32 quarter pixels for each
pixel took up to 3,225 cycles a tile at two lanes, against 2,720, and up
to 2,844 at three, against the documented 2,049. At W = 4 the figures were
3,508 and 3,081. Every output beat was right. The reset geometry's last
stripe (S = 18, W = 3,840, so 32 columns) showed the same, at up to 2,954
cycles.

The warp clamps a pixel past the right edge to column W - 1 and takes its
line from its own flow, so with pad flow that changes from pixel to pixel
nearly every slot named another line of the one bank that holds column
W - 1. Release 1.2's kept word helps only when a row names the same word
again. A warp read always takes its bank and the loader's write waits for
a cycle without one, so that bank took its new words far too slowly and
group starts waited for window lines.

The first mend (commit 00de685) turned the banks with the line slot, so
that word column m of slot s lay in bank (m + s) mod 4. It passed the
random pad, and its layout (r31) was taken through the ECO. Its review
then found pad flow that alternates each row's clamped reads between lines
4 apart, which names one bank again whatever the turn: 3,486 cycles a tile
at two lanes. With 48 slots over 4 banks, no mapping of a line to a bank
avoids that, so r31 was not kept.

Commit a6390d4 takes the turn back. The loader now follows the stripe of
each line and keeps the line's pixels at the warp's left clamp column
(window column 48 in stripe 0, else 0) and right clamp column
(min(W + 47 - 224s, 319)). After the line's last beat it writes both as one
edge word at 1920 + slot into all four banks, and that word carries the
line's marker. A read clamped in x reads the edge word from bank (tile
column mod 4), so clamped reads take at most two slots in every eight of
any bank, whatever lines they name. The loader needs one more cycle a line, 81 for
80 beats.

The bench run ``geometry`` now also runs the cases ``padflow_32``,
``padflow_4`` and ``padflow_lines`` (alternating lines) and checks their
tile periods (commits 1eb2c16 to 4a64560; 1eb2c16 mends the bench, which
replayed the previous case's streams when a case followed a failed one).
Tile periods, the cycles between the last output beats of consecutive
tiles:

===============  =====  ==============================  ===============
case             lanes  before (commit 6cacd86)         after (a6390d4)
===============  =====  ==============================  ===============
padflow_32       2      3,225, 3,222, 3,073, 2,560      2,560 each
padflow_32       3      2,840, 2,844, 2,502, 2,048      2,048 each
padflow_4        2      3,508, 3,491, 3,365, 2,560      2,560 each
padflow_4        3      3,075, 3,081, 2,649, 2,048      2,048 each
padflow_lines    2      3,480, 3,480, 3,320, 2,560      2,560 each
padflow_lines    3      3,039, 3,039, 2,630, 2,048      2,048 each
===============  =====  ==============================  ===============

At one lane every tile of the three cases takes 5,120 cycles after the
mend. Probes outside the bench gave, after the mend, 2,560 cycles a tile at
two lanes over all 72 tiles of the reset geometry with random pad flow
(stripe 17 at 2,761 and 2,954 before), 2,048 and 2,050 in turn at three,
and 2,560 for random flow over the whole 32-column frame (3,238 before).
The workload stays at 2,560 cycles a tile, and the bench's workload run
takes 34,339 cycles against 34,321.

A flow field that aims every unclamped read of a lane at a different word
of one bank still starves the loader: a probe with such a field on a
224-column stripe gave 3,844 cycles a tile at two lanes (3,828 on the RTL
of 6cacd86). It is listed in ``signoff/pending``.

Layout
------

r32 is r30's flow on the mended RTL, with no other change. r31 is the same
flow on 00de685.

====================================  ===========  ===========  ===========
figure                                r30          r31          r32
====================================  ===========  ===========  ===========
synthesized cells (sign-off ``size``) 101,348      not run      101,498
utilization at placement              66.93%       67.16%       66.95%
setup after the tree (flow, SS)       +23.6 ps     +11.7 ps     +10.6 ps
setup at global route (flow, SS)      +36.9 ps     +21.8 ps     +13.7 ps
global route overflow                 14 tracks    10 tracks    2 tracks
setup after the ECO (flow, SS)        +15.5 ps     +29.4 ps     +13.3 ps
hold after the ECO (flow, FF)         +10.2 ps     +10.0 ps     +6.7 ps
cells after the ECO                   119,681      122,076      120,479
router markers                        0            0            0
====================================  ===========  ===========  ===========

r31's 67.16% at placement is over the 67% that the floorplan check allows.
The worst setup paths of r32 run from ``prev_valid`` into the
previous-frame port register, as on r30. Its worst hold path ends at a data
pin of band bank 3. The two gcells over the adjusted capacity lie at the
east reorder column's seam and in the channel below the band banks, 5 µm
below the seam between two of them (runs/congestion_r32.png). The band
channels' mouths carry 313 to 491 nets against 777 usable tracks
(``make channel-crossings``).

Whole run on r32
----------------

``make signoff`` ran from a clean clone of commit 84d62f0 with
``SIGNOFF_JOBS=8``, beside a CI rehearsal for its first 23 minutes. The
flow rebuilt the layout in 614 s. Its ECO'd DEF has the same SHA-256 as
r32's development build (d4104265...), and the views it wrote equal the
committed LEF and models byte for byte. The whole run took 2,567 s and
ended::

    SIGNOFF PASS havelock_tdr: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       19 of 19 items passed, 0 s

``runs/signoff.csv`` was rerecorded on r32 before it (commit 84d62f0),
since the new RTL and layout moved setup slack (+16.03 to +13.46 ps), hold
slack (+10.17 to +6.71 ps), power (238.72 to 239.66 mW), wire length
(0.971 to 1.001 m), cell area, the synthesized cells (101,348 to 101,498)
and the bench's cycles (34,321 to 34,339).

================================  ======================================
figure                            r32, whole run
================================  ======================================
setup, both modes, SS/TT/FF       +13.46 ps (func, SS); the flow read
                                  +13.3
hold, both modes, SS/TT/FF        +6.71 ps (FF); the flow read +6.7;
                                  SS +25.94 against the flow's +26.0
static IR drop, VDD / VSS         1.85% (12.9 mV) / 2.58% (18.1 mV)
power at the workload             239.66 mW (164.9 mW in the memories)
coverage, lines / branches        99.89% / 99.84%
mutants, all / control            96.7% / 90% (runs/mutants.rst)
synthesized / placed cells        101,498 / 120,479
die area                          116,852 µm²
port skew, core_clk (SS/TT/FF)    12.8 / 11.2 / 13.0 ps (limit 41.7)
DRC                               242 of 1,209 windows, 0 violations
================================  ======================================

The project's own checks
~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ended ``15 passed, 0 failed`` in 79 minutes:

================  ======  =====================================================
step              result  figures
================  ======  =====================================================
flow              PASS    614 s; the layout rebuilt to the ECO'd GDS
slack_cts         PASS    setup and hold met after the tree
routed            PASS    ``OPEN grt_overflow``: 2 tracks, listed; 0 router
                          markers
landings          PASS
views             PASS    350 s
signoff           PASS    SIGNOFF PASS, 30 passed
check_views       PASS    eight worst figures equal sign-off's within
                          0.01 ps; ``OPEN view_model_ports``: ``ring_out[0]``
                          earliest output 24.22, 17.27 and 12.87 ps
                          pessimistic at SS, TT and FF, listed
floorplan         PASS    66.95% at placement
slvt              PASS    2.29%
monitor           PASS    60 µm from the core edge, nearest row-filter cell
                          5.00 µm
monitor_ir        PASS    4.34 mV (0.62%) on both pins
monitor_timing    PASS    func SS hold out +28.8 ps, func FF hold out +25.8 ps
scan              PASS    16 chains of 1,722 to 1,723 flops
xprop             PASS
equiv             PASS
================  ======  =====================================================

The two OPEN rows are listed in ``signoff/pending`` and are not passes.

The release run followed on the same build in the clone, with::

    signoff run signoff/havelock_tdr.toml -D layout=eco --release --out build/release -j 8

It took 2,413 s and ended with the same 30 checks passed and the same
figures::

    SIGNOFF PASS havelock_tdr: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       19 of 19 items passed, 0 s

A CI rehearsal (``HOME= nice bash .ci/run`` in a clean clone of commit
84d62f0) ended ``16 passed, 0 failed`` in 23 minutes.
