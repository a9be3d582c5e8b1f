Release 1.4
===========

Release 1.4 is the layout of run r42, built from the same RTL as release
1.3 (commit a6390d4). It mends faults of the drawn layout that sign-off's
DRC did not show: pads wider than M5 and M7 allow at the monitor's supply
pins, and gaps at short edges and line ends beside the grid's via pads.
Release 1.3 (r32) stays buildable from commit 84d62f0.

Monitor supply stacks
---------------------

r33 rebuilt r32 on a new machine from commit 18542e4, with the same ECO'd
DEF (SHA-256 d4104265...). Sign-off's DRC reads 242 of the die's 1,209
windows, and with ``--seed 13`` its windows took in the monitor::

    FAIL  drc          3 of 4 items passed, 1891 s
            fail rule/M7.W.2: 7 of 'Max. horizontal width of M7 : 640nm' at (127.47, 77.24) in havelock_tdr, (127.47, 77.39) in havelock_tdr, (127.47, 77.53) in havelock_tdr and 4 more; stock blocks have none

Each of the monitor's supply pins is seven M4 bars 0.96 µm long, and the
grid joined each bar to its M9 strap by a stack as long as the bar. Its
pads on M5 and M7 lie across those layers' tracks, 0.936 and 0.830 µm
wide, against 0.48 and 0.64 µm. A count over the whole die found 14 such
pads on each layer, all at the monitor's two pins, and no other. The
monitor's stacks kept two cut columns from commit 707768a, as the
memories' do, with pads 0.14 µm wide. On r41 the drop at the monitor's
pins then rose from 4.34 mV to 7.24 mV (VDD) and 7.32 mV (VSS), over its
7 mV limit (``make check-monitor-ir`` in ``make signoff``), since the
other cut layers of each stack had 2 cuts for 8 or 9. Four cut columns
give pads of 0.37 µm on M5 and M7 (r42). Each stack keeps its single V5
cut.

The stacks had filled the openings that the monitor's LEF leaves on M4 to
M6 over its supply pins. With narrow stacks the router passed two nets on
M4 and M5 through that room (r40), and the floorplan check's keep-out
failed on the routed DEF. Obstructions on M4 and M5 now close both openings
before global routing (commit 98b9332), and the check passes on r41 and
r42.

Gaps at short edges
-------------------

The rule deck sets M1 to M3 spacing by the lengths of the two facing edges
(18 nm when both are over 36 nm, 25 nm when one is, 27 and 31 nm when
neither is), M8 and M9 spacing likewise (40, 43 and 46 nm, with 80 nm as the bound),
and 40 nm between M4 to M7 line ends on one track or adjacent tracks.
``scripts/check_short_gaps.py`` measures these gaps over the whole GDS
(commit c10924b). On r33 it found:

- 5,453 M3 gaps of 19 to 23 nm against 25 nm. The rails' via stacks put
  pads 0.142 by 0.034 µm across the M3 tracks. The router, whose own rule
  there is 18 nm, left 19 to 23 nm from their 34 nm ends to the wires on
  the next tracks, and 20 nm from their long edges to wire ends. The
  deck's own rules for these gaps reported none of them in the 242 windows
  of ``--seed 13``, although each of the 40 windows measured held some.
- 55 M4 line ends within 1 to 28 nm along the track of another end on the
  same or the next track. The rails' M4 pads lie off the tracks, and wires
  on the next track ended beside their ends. The 17 at 28 nm are stacks on
  a memory's supply bar, 28 nm from a signal pin of that memory that lies
  on the bar's track.

Obstructions before global routing now keep the router 7 nm further from
each M3 pad, and 40 nm beyond the ends and 24 nm beside each M4 pad of the
rails' stacks; the ECO removes them once it has routed (commit 3641ec6).
The grid leaves out a memory stack that would come within 40 nm of a
signal pin's end (``flow/pdn_post.tcl``, 17 stacks). r34 tried 16 nm
beyond the M4 pads' ends alone, and 72 line ends stayed within 40 nm of a
pad's end on the next track.

Placed utilization
------------------

The new grid moved the placement, and it came out at 67.25% (r34) and
67.27% (r35), over the floorplan check's 67%. The netlist's cells had the
same area after global placement on r32 and r35 (18,226 µm², 12% over the
synthesized netlist, from the sizes that timing-driven placement tries and
keeps). The setup repair after detailed placement then took 633 µm² off on
r32, which started 57.7 ps short, and 265 µm² on r35, which started 7.2 ps
short. Timing-driven placement now keeps none of its sizes, and a power and
area recovery follows the setup repair (commit b3980d0). r40 and r41 start
the repair 296 ps short and end at 66.87%, and r42 at 66.91%.

Layout
------

====================================  ===========  ===========  ===========  ===========
figure                                r32 (r33)    r35          r41          r42
====================================  ===========  ===========  ===========  ===========
utilization at placement              66.95%       67.27%       66.87%       66.91%
setup after the tree (flow, SS)       +10.6 ps     +22.3 ps     +10.7 ps     +10.7 ps
setup at global route (flow, SS)      +13.7 ps     +23.4 ps     +35.3 ps     +23.7 ps
global route overflow                 2 tracks     9 tracks     12 tracks    5 tracks
setup after the ECO (flow, SS)        +13.3 ps     +32.7 ps     +40.4 ps     +24.2 ps
hold after the ECO (flow, FF)         +6.7 ps      +10.4 ps     +8.0 ps      +10.1 ps
cells after the ECO                   120,479      119,800      118,115      118,257
router markers                        0            0            0            0
gaps under their rule (own check)     5,508        0            0            0
drop at the monitor's pins            4.34 mV      not run      7.32 mV      5.30 mV
port buffers over 8 µm from the pin   14           not read     121          14
====================================  ===========  ===========  ===========  ===========

Every gcell over the adjusted capacity on r42 is one track over, with free
tracks (runs/congestion_r42.png): two horizontal beside the reorder
columns (x 36.0 to 37.1, y 86.1), two horizontal in the channel below the
band banks (x 248.0, y 210.3 and 213.8) and one vertical in the channel
between the first two band banks (x 126.5, y 231.4). Each M4 keep-out
beside a pad takes the track next to it; r34, with keep-outs beyond the
pads' ends alone, ended 1 track over, and r41 12. The placement changed
with each run as well, and which spot each change caused was not read.
The detailed route has no marker.

Sign-off's DRC with ``--seed 13``, the windows that took in the monitor on
r33, passes on r35, r41 and r42. On r42::

    PASS  drc          3 of 3 items passed, 2271 s
            note: the deck ran on 242 of the die's 1209 windows; --seed draws others
            note: 146973 markers lie in 17 rules that stock blocks break too, and are not judged

Against r33 in the same windows, M7.W.2 and M5.W.2 (7 each), M4.S.3 (68)
and M4.S.4 (26), V6.M7.AUX.2 (21), M8.W.3 (14) and M8.S.7 (7) are gone
on r41.

Runs on r41 and r42
-------------------

``make signoff`` ran from a clean clone of commit 5847a1a (r41) with
``SIGNOFF_JOBS=8``, beside a CI rehearsal. The flow rebuilt the layout in
748 s with the same ECO'd DEF as the development build (SHA-256
f43aa9b7...), and the whole run ended::

    SIGNOFF PASS havelock_tdr: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       19 of 19 items passed, 0 s

Its own steps passed up to ``monitor_ir``, which failed::

    FAIL ir VDD: 7.24 mV (1.03%) at u_monitor VDD at (127.4700, 77.6760), limit 7.0 mV
    FAIL ir VSS: 7.32 mV (1.05%) at u_monitor VSS at (144.2700, 77.6760), limit 7.0 mV

The remaining steps and the release run were stopped, and r42 took the
monitor's stacks to four cut columns (commit 6e442dc). The CI rehearsal of
5847a1a ended ``18 passed, 0 failed`` in 33 minutes with the same DEF.

On r42, ``runs/signoff.csv`` was recorded first (commit 758dd3a, with the
``ir`` check added to the record run), and the project's own checks ran on
the development build:

================  ======  =====================================================
step              result  figures
================  ======  =====================================================
slack_cts         PASS    setup +10.7 ps, hold +9.8 ps after the tree
routed            PASS    ``OPEN grt_overflow``: 5 tracks, listed; 0 router
                          markers
landings          PASS    the committed landings equal the layout's
check_views       PASS    eight worst figures equal sign-off's within 0.01 ps;
                          ``OPEN view_model_ports``: SS ``match_ready``
                          13.32 ps pessimistic, listed
floorplan         PASS    66.91% at placement; keep-out passes on the routed
                          DEF
short_gaps        PASS    no gap under its rule on M1 to M9
slvt              PASS    1.81%
monitor           PASS    60 µm from the core edge, nearest row-filter cell
                          5.00 µm
monitor_ir        PASS    5.22 mV (0.75%) on VDD, 5.30 mV (0.76%) on VSS
monitor_timing    PASS    func SS hold out +61.3 ps, func FF hold in +31.3 ps
xprop             PASS
scan, equiv       PASS    in the CI rehearsal of 758dd3a, whose DEF is r42's
================  ======  =====================================================

The whole sign-off run on r42's development build followed::

    signoff run signoff/havelock_tdr.toml -D layout=eco -D work=build/r42 -j 8 --out build/whole42

It took about 49 minutes, beside the CI rehearsal, and ended::

    SIGNOFF PASS havelock_tdr: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       19 of 19 items passed, 0 s

================================  ======================================
figure                            r42, whole run
================================  ======================================
setup, both modes, SS/TT/FF       +24.31 ps (func, SS); the flow read
                                  +24.2
hold, both modes, SS/TT/FF        +10.13 ps (FF); the flow read +10.1
static IR drop, VDD / VSS         1.85% (12.9 mV) / 2.58% (18.0 mV)
power at the workload             238.52 mW (164.9 mW in the memories)
coverage, lines / branches        99.89% / 99.84%
mutants, all / control            96.7% / 90%
synthesized / placed cells        101,498 / 118,257
wire length                       0.968 m
port skew, core_clk (SS/TT/FF)    12.4 / 14.2 / 15.4 ps (limit 41.7)
DRC                               242 of 1,209 windows, 0 violations;
                                  150,468 markers in 16 stock rules
================================  ======================================


A CI rehearsal (``HOME= nice bash .ci/run`` in a clean clone of commit
758dd3a) ended ``18 passed, 0 failed`` in 30 minutes, beside the whole
run, and built the same ECO'd DEF as r42's development build (SHA-256
652a4d30...).

Neither ``make signoff`` from a clean clone nor the release run
(``signoff run --release``) was run on r42.

What was not checked
--------------------

- Sign-off's DRC read 242 of the die's 1,209 windows on each run. The
  project's own check covers the whole die for gaps at short edges and line
  ends only; the other rules were judged in those windows alone. One run
  of the rule deck over the whole die of r33, with only the metal and via
  layers kept, was stopped by the machine after 94 minutes, before it
  reached M4; it gave nothing.
- Pad widths over the M4 to M7 limits were counted over the whole die on
  r33 (14 on M5 and 14 on M7) and on r35 (none) with a short KLayout
  script that is not part of the project.
- The deck's markers in rules that stock blocks break too were not judged
  (147,902 in 16 rules with ``--seed 13`` on r35). Most lie at the grid's
  via stacks (V5.M6.AUX.2, M8.W.2, V7.M8.AUX.2, M8.S.6, V2.M3.AUX.2) and
  were not read further. Among them, with ``--seed 13`` on r42,
  V6.M7.AUX.2 marks 7 inner V6 cuts of the monitor's four-column stacks
  (21 markers on r33, none on r41).
- A memory's own supply bars begin 24 nm past its signal pins, on the same
  track for 23 of its 92 pins. The memories are black boxes, and that gap
  is theirs.
