Release 1.2
===========

Release 1.2 is the layout of run r30, built from the RTL of commit 813abfb.
Over release 1.1 (r29) it mends two faults of the RTL. Release 1.1 stays
buildable from commit f79024f.

Narrow stripe
-------------

A stripe of 32 columns with zero flow (S = 1, T = 5, W = 32, D = 224,
R = 32, every source valid, the sink always ready) ran far slower than the
2,720 cycles a tile that two lanes allow. Every output beat was right. The
same holds for the last stripe of the reset geometry, since 3,840 is
17·224 + 32.

The warp clamps a pixel past the frame's right edge to column W - 1, so 208
of a tile's 256 columns read the one window word that holds it, and each
lane read that bank in nearly every slot. A warp read always takes its bank,
and the loader's write waits for a cycle without one, so the bank took its
160 new words a group far too slowly and group starts waited for window
lines.

Commit 813abfb keeps, in each lane and for each of its two rows, the word
of the row's last bank read, and takes that word instead of reading the
bank when the next read of the row names the same word (column 0 always
reads). The bench run ``geometry`` now also runs the case ``narrow`` and
checks the period between the last output beats of consecutive tiles
(commits 56b6ce1 and 3e4bca4):

=================  ==========================  ==========================
lanes              before (commit f79024f)     after (commit 813abfb)
=================  ==========================  ==========================
1                  5,755, 5,755, 5,658, 5,120  5,120 each
2                  3,520, 3,520, 3,360, 2,560  2,560 each
3                  3,071, 3,071, 2,654, 2,048  2,048 each
=================  ==========================  ==========================

The workload stays at 2,560 cycles a tile at two lanes (sign-off ``bench``),
5,120 at one lane and 2,048 and 2,050 in turn at three (``tb/run.sh``). The
reset geometry's last stripe was not simulated. A review of the change
(doc/design_review.rst, W1) found that pad flow which changes from pixel to
pixel beyond the left or right edge still keeps one bank busy: its probe
gave 2,820 cycles a tile at W = 32 and two lanes. The interface notes now
ask the sources for pad flow that is constant along a row there.

Monitor result pair
-------------------

An abandon (MON_CTRL written with ENABLE = 0) that reached the core in the
four cycles between an oscillator's count being taken and its correction
being stored left the new MON_RAW[i] beside the old MON_CORR[i]. With every
λ at 1,000, T = 80 and T0 = 20, oscillator 3 read 864 and 1,098 after a
round at e = 1, and 432 and 1,098 after an e = 0 round abandoned at C+1 to
C+4, where C is the last cycle at which an abandon keeps the old count.
MON_RAW[i] is now stored with MON_CORR[i], from the count held since step 3.
The bench run ``monitor`` now sweeps the abandon from C-8 to C+8 and checks
every oscillator's pair: before the mend C+1 to C+4 failed, after it every
offset gives 864 and 1,098 or 432 and 666.

Layout
------

r30 is r29's flow on the mended RTL, with no other change.

====================================  ===============  ===============
figure                                r29              r30
====================================  ===============  ===============
synthesized cells (sign-off ``size``) 100,430          101,348
setup after the tree (flow, SS)       +11.3 ps         +23.6 ps
setup at global route (flow, SS)      +48.7 ps         +36.9 ps
global route overflow                 7 tracks         14 tracks
setup after the ECO (flow, SS)        +59.5 ps         +15.5 ps
hold after the ECO (flow, FF)         +6.0 ps          +10.2 ps
cells after the ECO                   120,574          119,681
router markers                        0                0
====================================  ===============  ===============

The worst setup paths of r30 start at ``prev_data`` inputs. Their port
registers are clocked 49 ps before the reference register that the input
budget counts from, and carry the hold buffers that the 0 ps minimum input
delay needs. The overflow lies in fourteen gcells, one track each, on M6 and
M7 over or beside macros (runs/congestion_r30.png): five over lane 0's
warp banks near the south edge, two at the east reorder column's seam, three
at the monitor's north-west corner, three over band banks and one above the
warp strips. The band channels' mouths carry 326 to 495 nets against 777
usable tracks (``make channel-crossings``). No floorplan change was tried.

Whole run on r30
----------------

``make signoff`` ran from a clean clone of commit 3e4bca4 with
``SIGNOFF_JOBS=8``, beside a CI rehearsal for its first 28 minutes. The
flow rebuilt the layout in 629 s. Its ECO'd DEF has the same SHA-256 as
r30's development build (5be1faa6...), and the views it wrote equal the
committed LEF and models byte for byte. The whole run took 2,896 s and
ended::

    SIGNOFF PASS havelock_tdr: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       19 of 19 items passed, 0 s

``runs/signoff.csv`` was rerecorded on r30 before it (commits 374fcd9 and
6bddea4), since the new RTL moved setup slack (+60.76 to +16.03 ps), hold
slack (+6.10 to +10.17 ps), power (236.98 to 238.72 mW), wire length
(0.983 to 0.971 m), cell area and the synthesized cells (99,282 recorded,
101,348 now).

================================  ======================================
figure                            r30, whole run
================================  ======================================
setup, both modes, SS/TT/FF       +16.03 ps (func, SS); the flow read
                                  +15.5
hold, both modes, SS/TT/FF        +10.17 ps (FF); the flow read +10.2;
                                  SS +27.90 against the flow's +28.0
static IR drop, VDD / VSS         1.84% (12.9 mV) / 2.64% (18.5 mV)
power at the workload             238.72 mW (164.9 mW in the memories)
coverage, lines / branches        99.89% / 99.84%
mutants, all / control            96.7% / 90% (runs/mutants.rst)
synthesized / placed cells        101,348 / 119,681
die area                          116,852 µm²
port skew, core_clk (SS/TT/FF)    14.1 / 13.1 / 13.8 ps (limit 41.7)
DRC                               242 of 1,209 windows, 0 violations
================================  ======================================

The project's own checks
~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ended ``15 passed, 0 failed``:

================  ======  =====================================================
step              result  figures
================  ======  =====================================================
flow              PASS    629 s; the layout rebuilt to the ECO'd GDS
slack_cts         PASS    setup and hold met after the tree
routed            PASS    ``OPEN grt_overflow``: 14 tracks, listed; 0 router
                          markers
landings          PASS
views             PASS    428 s
signoff           PASS    SIGNOFF PASS, 30 passed
check_views       PASS    eight worst figures equal sign-off's within
                          0.01 ps; ``OPEN view_model_ports``: SS
                          ``match_ready`` earliest output 12.55 ps
                          pessimistic, listed
floorplan         PASS    66.93% at placement
slvt              PASS    2.47%
monitor           PASS    60 µm from the core edge, nearest row-filter cell
                          5.19 µm
monitor_ir        PASS    4.34 mV (0.62%) on both pins
monitor_timing    PASS    func SS hold out +32.1 ps, func FF hold in +27.0 ps
scan              PASS    16 chains of 1,714 to 1,715 flops
xprop             PASS
equiv             PASS
================  ======  =====================================================

The two OPEN rows are listed in ``signoff/pending`` and are not passes.

The release run followed on the same build in the clone, with::

    signoff run signoff/havelock_tdr.toml -D layout=eco --release --out build/release -j 8

It took 2,705 s and ended with the same 30 checks passed and the same
figures::

    SIGNOFF PASS havelock_tdr: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       19 of 19 items passed, 0 s

A CI rehearsal (``HOME= bash .ci/run`` in a clean clone of commit b75623e,
which adds to 3e4bca4 only this record and the text of a pending row) ended
``16 passed, 0 failed`` in 28 minutes.
