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
