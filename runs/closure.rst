Closure of the listed misses
============================

The routed layout of r13 signed off, but with router markers between
memories, a global route that overflowed at the foot of the band row, a
static IR drop 1% under its limit, and placed slack outside 5% of the
period. Runs r14 to r21 rebuilt the layout from the same RTL (the two-lane
netlist is byte-identical to the frozen one, runs/lanes.rst) with the flow at
8 threads, each judged at placement and global route before it went on. Every
run is a row of the run table.

Router markers between memories
-------------------------------

r13's router counted ten M4 spacing markers, each between the obstructions of
two memories that stood side by side 0.028 to 0.068 um apart::

    violation type: Metal Spacing
      srcs: inst:u_warp.g_lane[0].g_bank[1]... inst:u_warp.g_lane[0].g_bank[2]...
      bbox = (216.0260, 2.1600) - (216.0540, 168.7600) on Layer M4

A memory's M4 obstruction covers the whole macro, and the technology's
spacing table gives any M4 shape wider than 0.024 um a spacing of 0.072 um.
The floorplan script now stands memories side by side at least 0.072 um
apart, rounded up to whole sites (0.088 to 0.136 um): the two row buffer
stacks, the band pairs and the warp pairs. r14 and every run after it routed
with no marker at all, and the `routed_grid_drc` row is gone, so CI fails on
any marker again.

Global route overflow at the foot of the band row
-------------------------------------------------

r13's global route ended 1,027 tracks over its adjusted capacity (25% of M2
to M7 held back), 907 of them on M6, with free tracks on every edge. r10 and
r11 had 854 and 862. The map (``congestion_r13.png``, `make congestion-map`)
puts all of it at the foot of the band row, and tracing the nets of the
overflowing edges through their buffers gives two buses:

- each bank's write data, from the band writer's registers to both memories
  of the pair;
- the read data of all eight band memories, from their read registers in the
  channels to phase B's band word register and its 8:1 select.

Over a memory these wires have M6 alone, and the column-state register file
stood right under the band row, so the bus to the first channel crossed it
on M6 too: 357 of the 1,027 tracks lay over it.

======  ======================================================  ==========
run     change                                                  overflow
======  ======================================================  ==========
r13     none                                                    1,027
r15     10.8 um strip under the band row kept free of cells     115
        (soft blockage), register file moved below it
r17     band read select held in a box of 22 x 22 um            1,447
r19     strip of 16.2 um                                        60
r20     band read select held in a strip of 165.6 x 10.8 um     37
        under the band foot
r21     r19 with the supply grid of this record                 164
======  ======================================================  ==========

The strip is a soft placement blockage, so its rows stay and global
placement leaves them free for the buses' M2 and M4. A blockage that capped
the density at 50% instead failed detailed placement's check on the taps
beneath it (r15's first try). The compact select of r17 packed 2,048 read
wires into one box, and its centre became the tightest area.

The strip took the overflow from 1,027 to 60 tracks. The rest lies at phase
B's band read select, which gathers the read data of all eight memories into
one 256-bit register, and along the pin edges of the third and fourth pairs
(``congestion_r19.png``). Holding the select in a long strip (r20) left 37
tracks but spread its 8:1 select over 166 um, and placement then missed by
181 ps, so it was not kept. The overflow also moves with placement: r21,
which differs from r19 only in the supply grid, has 164 tracks in the same
places (``congestion_r21.png``). Every edge over has free tracks, the
detailed route of every run had no marker, and the `grt_overflow` row stays
in signoff/pending. The cause lay in the RTL's single select, which was
split into a stage a pair after release 1.0 (runs/band_select.rst).

Static IR drop
--------------

Sign-off's voltage files of r13 (rebuilt byte for byte as ``base``) show
where the drop arises. Each memory's current is fed into every one of its
supply bars at the memory's centre, runs along the bar (M4, 0.487 ohm a
square, 5 ohm a micron of a 0.096 um bar) to the via stack under the nearest
M9 strap, and climbs the stack (one cut of V4 to V8 is 11.8, 11.8, 8.2, 8.2
and 6.3 ohm). The stacks were capped at two cuts a layer, as the rails'
are. Comparing each memory's pin node with the cells beside it:

======================================  =======  ===========  ========
node (r13)                              rail     pin          cells by
======================================  =======  ===========  ========
column-state register file              VSS      20.8 mV      8.2 mV
column-state register file              VDD      13.7 mV      4.7 mV
lane 0 row buffer 1                     VDD      19.9 mV      11.0 mV
reorder bank 0, flow                    VSS      20.7 mV      12.9 mV
======================================  =======  ===========  ========

So 9 to 13 mV of the worst drops lay inside the memories' own stacks and
bars, and 5 to 13 mV in the grid around them. Two changes were tried, each
judged by sign-off's `power` and `ir` checks on the ECO'd layout:

- r19: the memory grid's stacks took as many cuts as a crossing holds, not
  two a layer. The register file gained (VDD 13.7 to 6.4 mV, VSS 20.8 to
  18.6 mV), but every stack under a strap that straddles a memory's edge was
  dropped (``PDN-0195``, about 700 stacks), and lane 1's row buffers, which
  lost half of theirs, read 21.3 mV on VDD: 3.05%, over the limit. The stacks
  went back to two cuts.
- r21: M8 also takes the other 46 of every 64 rail midpoints wherever no
  memory or monitor lies, 0.2 um clear of each. Between the pads' M9 straps
  the current runs sideways on M8 alone, and the 18 straps of 0.08 um in
  17.28 um had carried all of it. r10 had every midpoint with the memories
  kept off M8, and r13 the 18 over everything; r21 has both.

Sign-off on r21::

    PASS  ir           2 of 2 items passed, 1895 s
    figures: power_mw=240.09

====================================  ============  ============  ============
figure                                r13           r19           r21
====================================  ============  ============  ============
VDD worst                             2.84%         3.05%         1.85%
                                      19.9 mV       21.3 mV       12.9 mV
VSS worst                             2.97%         2.95%         2.65%
                                      20.8 mV       20.7 mV       18.6 mV
register file, VDD / VSS (mV)         13.7 / 20.8   6.4 / 18.6    10.3 / 13.7
lane 0 row buffer 1, VDD              19.9 mV       20.9 mV       12.9 mV
reorder bank 0 flow, VSS              20.7 mV       20.7 mV       18.6 mV
monitor pins, VDD and VSS             0.62%         0.62%         0.62%
====================================  ============  ============  ============

Both rails are now within 2.7%, VSS by 0.3 mV. The worst VSS node is now the
flow reorder bank at the west edge (18.6 mV, with the cells beside it at
11.5 mV): the VSS pads nearest it lie 30 um east, and its own stacks hold
about 7 mV. More margin there would need a VSS landing nearer the west edge,
which the chip's pad plan sets, or stacks of more cuts that do not fall at
the memory edges.

The register file draws 6.61 mW in sign-off's power run (6.47 mW internal,
0.13 mW leakage, 0.01 mW switching), where the specification estimated 1.5
mW. Its Liberty view charges 1.345 pJ for each edge of each of its two clock
pins, whatever the access, and both clocks run every cycle, so 4 x 1.345 pJ
at 1.2 GHz gives 6.46 mW. Sign-off's `ir` check used the 6.61 mW of its own
power run, as it does for every instance. The specification's figure counted
accesses. The other memories draw 2.4 to 3.4 mW each, 3.2 mW of it from the
same charge on their single clock pin.

Placed timing
-------------

The pending row named the forward recurrence of lane 0, but r13's worst
placed path was the column clamp of warp lane 1 (-45.2 ps through a 21 fF
load-slew buffer), with every other core path above -1 ps. A shift of the
memories by 0.05 to 0.4 um (r14) moved it to lane 0's forward recurrence at
-139.0 ps. This is the swing the record of placement noted, up to 150 ps
between layouts that differ in little.

Each lane's row filter, with the logic in front of its registers and its
row buffers' inputs (about 9,500 cells), is now held in a region beside its
own buffer stack, on the side its pins face, as tall as the stack and wide
enough for half density. Worst placed slack by unit, from the placed
databases with the flow's own estimate:

===============  ========  ========  ========  ========
unit             r15       r16       r19       r21
===============  ========  ========  ========  ========
row filter 0     +46.4     +61.5     +35.6     +52.7
row filter 1     +52.1     +50.6     +38.1     +61.6
control          +20.3     -90.8     +16.5     +40.0
front            +23.9     -42.3     -10.8     -135.3
phase B          +23.2     +30.6     -35.2     +7.5
whole block      0.0       -90.8     -35.2     -135.3
===============  ========  ========  ========  ========

r15 and r16 differ only in the supply grid's via stacks, yet the control's
read select from the ring slave's address to the reply register (its 833 ps
bound) and the frame control's drop counter moved by 110 and 66 ps, while
the row filters stayed within 15 ps. Two more regions were tried for the
control. In the first warp channel (r17) the writes to the monitor
controller's lambda table missed by 165 ps. With the monitor controller,
beside the monitor (r18), lane 1's fusion was squeezed out and missed by 85
ps. Neither was kept.

With the row filters held, their worst slack stayed between +35 and +62 ps
in every run, where r13 and r14 had them at -45 and -139 ps. The block as a
whole did not settle: r19 met the 5% bound at -35.2 ps, but r21, whose
netlist and floorplan are r19's, placed the match input's group counter at
-135.3 ps. Three well-founded attempts (the row filter regions and two
control regions) have not bounded the other units, so `placed_setup_slack`
stays listed with r21's figure. After the clock tree and the ECO every run
met setup with 27 to 58 ps to spare.

Placed hold stays at -6 ps in every run: the memories' inputs need 50 ps of
hold, and against ideal clocks at placement nothing repairs it. It is
repaired after the clock tree, and the row stays listed with that cause.

Port buffer of prev_valid (r21e)
--------------------------------

The whole ``make signoff`` on commit 8f5569e (r21) failed one item::

    FAIL  electrical   12 of 13 items passed, 789 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: prev_valid
    SIGNOFF FAIL havelock_tdr (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, levels, faults

Every other check passed, ``record`` (19 of 19 figures within 2% of
runs/signoff.csv), ``rebuilt``, ``drc`` and ``goals`` among them. The
placed database still had the port's buffer, which ``flow/port_buffers.tcl``
puts back after global placement; the timing repair after the clock tree
had removed it. The ECO now puts back any port buffer that is missing, with
the same script, and keeps every port buffer through its own repair. A hold
delay cell next to a port counts as the port's buffer: counted otherwise,
the first try put 247 buffers on ports that had one. On r21's routed
database the ECO added the one buffer, and its setup went from +35.1 to
+28.4 ps with hold unchanged at +11.4 ps (r21e). Placement and routing
before the ECO are r21's.

Hold margin
-----------

Sign-off reads hold about 4 ps worse than the flow's extraction
(runs/routing.rst). The ECO keeps 6 ps, and every run of this record ended
its ECO with more than the 4 ps gap.

=====  ==========================  ============
run    hold after the ECO (FF)     hold buffers
=====  ==========================  ============
r14    +12.2 ps                    594
r15    +9.5 ps                     692
r19    +11.7 ps                    606
r21    +11.4 ps                    636
r21e   +11.4 ps                    642
=====  ==========================  ============

Before and after
----------------

=========================================  ================  ================
figure                                     r13               r21
=========================================  ================  ================
router markers (signal / at macros)        0 / 10            0 / 0
global route overflow                      1,027 tracks      164 tracks
IR drop, VDD                               2.84%             1.85%
IR drop, VSS                               2.97%             2.65%
monitor pins                               0.62%             0.62%
placed setup (whole block)                 -45.2 ps          -135.3 ps
placed setup, row filters                  -45 ps (r13's     +52.7, +61.6 ps
                                           pending row)
placed hold                                -6.2 ps           -7.7 ps
setup after the ECO (flow)                 +45.8 ps          +35.1 ps
hold after the ECO (flow, FF)              +11.2 ps          +11.4 ps
setup, sign-off (SS)                       +40.0 ps          +49.9 ps
hold, sign-off (FF)                        +7.1 ps           +5.5 ps
cells after the ECO                        117,859           118,118
hold buffers in the ECO                    (not recorded)    636
wire length, sign-off                      1,017,890 um      1,104,030 um
power, sign-off                            239.3 mW          240.1 mW
=========================================  ================  ================

Sign-off's setup and hold of r21 come from its ``slack`` check run with
``--record`` on the ECO'd layout, which renewed the slack and wire length
figures of runs/signoff.csv. The wire length moved by 8.5%, past the record's
2%, because the band foot and the row filter regions lengthen the buses;
setup and hold moved within it. The flow's ECO kept +11.4 ps of hold where
sign-off reads +5.5 ps, a gap of 5.9 ps against the 4 ps of earlier runs,
so the ECO's 6 ps margin is now only just above it.

Not checked here: the whole sign-off run on r21 is recorded in
runs/signoff.rst; DRC ran only in it. The placed slack by unit was read
with the flow's own estimate from the placed databases, with a script kept
outside the project.
