havelock-tdr
============

havelock-tdr is the temporal disparity refiner of a surround-stereo chip. For
every tile of 256 x 20 pixels it fetches the previous refined disparity along
the optical flow, fuses it with the new stereo match, smooths the result with
an edge-aware recursive filter guided by luma, run forward and backward along
rows and down and up columns, and divides out the confidence. It is one flat
ASAP7 block on a 1.2 GHz core clock, with two lanes, 29 SRAM macros and an
aging monitor kept as a black box, and it serves six 3840 x 2160 streams at
30 fps.

![Routed layout, run r30](runs/havelock_tdr_routed.png)

Release 1.2 is the routed layout of run r30, built by `make signoff` from a
clean clone of commit 3e4bca4: the same DEF as the development build, the
committed views byte-identical, SIGNOFF PASS (30 passed, `record` 19 of 19),
and all 15 of the project's own steps passing (runs/release_1_2.rst). One
figure of the timing models stays open: `match_ready`'s earliest output is
12.55 ps pessimistic at SS against the 12 ps bound (row `view_model_ports`).
Over release 1.1 it mends two faults of the RTL: a narrow last stripe took
up to 3,520 cycles a tile at two lanes, because clamped pixels kept one
window bank busy and starved the loader, and an abandoned monitor round
could leave a new MON_RAW beside an old MON_CORR. A lane now reuses its
row's last window word, and the monitor stores both results in one cycle.
The release run (`signoff run --release`) on the same build also ended
SIGNOFF PASS, 30 passed.

Figures of the r30 whole run: setup +16.03 ps (func, SS), hold +10.17 ps
(FF, the flow +10.2), static IR drop 1.84% (VDD) and 2.64% (VSS), power
238.72 mW, mutants 96.7% (90% in control logic), coverage 99.89% / 99.84%,
101,348 synthesized and 119,681 placed cells, wire length 0.971 m.

Release 1.1 (r29) stays buildable from commit f79024f, and release 1.0, the
routed layout of run r21e, from commit fd38798 (runs/release_1_1.rst,
runs/release_1_0.rst).

RTL freeze
----------

The RTL was frozen at commit 067dd9d. Since then it has changed four times,
each with a reason from a report or a review: the lane runs at one and three
lanes (commits up to e6b252e, which left the two-lane netlist byte-identical,
runs/lanes.rst), the band read chain (1f9758d, from the congestion maps of
r19 and r21, and 60a486f, from its review), the pair word and phase A's
merge at the band pins (6e2b7f2, from the channel crossings report of r28;
its review's one finding, M1, was in the floorplan script), and the warp's
word reuse with the monitor's result pair (813abfb, from two faults found
in simulation, runs/release_1_2.rst; its review found no fault in the RTL,
doc/design_review.rst). `make lanes-same` now holds the two-lane netlist to
that of 813abfb.

| figure | value | source |
|---|---|---|
| synthesized cells | 101,348 | sign-off `size`, r30 |
| macro area | 58,659 µm² (29 memories 58,339 µm², monitor 320 µm²) | macro LEF sizes |
| core at 66% | 378 x 301.32 µm (113,899 µm²), 1:1.254 | `flow/config.mk` |
| die | 382.32 x 305.64 µm, 116,853 µm² | `flow/config.mk` |

Targets and results
-------------------

Figures come from `make signoff` on a clean clone of commit 3e4bca4 (run
r30) unless a row names another source. The layout, its DEF identical to
r30's development build, was rebuilt there from the sources. The whole run
and the two mends are in runs/release_1_2.rst, the port buffers in
runs/port_buffers.rst, the band read chain in runs/band_select.rst and the
hold agreement in runs/hold_agreement.rst. Release 1.1's figures (r29) are
in runs/release_1_1.rst and release 1.0's (r21e) in runs/release_1_0.rst.

| target | limit | measured | run | state |
|---|---|---|---|---|
| whole sign-off run, both modes | SIGNOFF PASS | SIGNOFF PASS: 30 passed, 4 not applicable (frozen, antenna, levels, faults); `record` 19 of 19 | r30 | met |
| release bars (`signoff run --release`) | SIGNOFF PASS | SIGNOFF PASS, 30 passed, run to its end on the same build | r30 | met |
| die area (the RTL-freeze outline) | at most 117,000 µm² | 116,852 µm² | sign-off `goals`, r30 | met |
| tile time at 2 lanes, sustained | 2,720 cycles (5,440/lanes) | 2,560 cycles | sign-off `bench`, r30 | met |
| tile time on a 32-column stripe, zero flow | 5,440/lanes | 5,120, 2,560 and 2,048 cycles at 1, 2 and 3 lanes (3,520 at 2 lanes before the mend) | bench run `geometry`, `tb/run.sh` | met |
| tile time at 1 and 3 lanes, sustained | 5,440 and 1,813 cycles | 5,120 and 2,049 cycles (2,048 and 2,050 in turn) | `LANES=N tb/run.sh` (runs/lanes.rst) | 3 lanes listed in `signoff/pending` |
| bench on the RTL | every run passes | 16 of 16 items pass | sign-off `bench`, r30 | met |
| mutants | the sign-off bar | 96.7% (90% in control logic); three survivors argued in runs/mutants.rst | sign-off `mutants`, r30 | met |
| RTL lines / branches covered | 90% / 90% | 99.89% / 99.84% | sign-off `coverage`, r30 | met |
| setup and hold after routing, both modes, SS/TT/FF | no negative slack | setup +16.03 ps (func, SS), hold +10.17 ps (FF) | sign-off `slack`, r30 | met |
| flow and sign-off hold agree | within 1 ps | FF +10.2 against +10.17 ps; SS +28.0 against +27.90 ps | final report and sign-off `slack`, r30 | met |
| placed setup slack | no negative slack; 5% (-42 ps) at most, two netlists within 15 ps | met at placement on r30 and r29 (the report gives no positive figure), +29.5 ps (r28) | runs/placed_repair.rst, runs.csv | met |
| setup after the tree's repair | no negative slack | +23.6 ps; +36.9 ps at global route | r30 | met |
| placed hold slack | reported; hold is repaired after the tree | -8.0 ps at placement, +9.0 ps after the tree's repair | r30 | reported |
| global route overflow | none | 14 tracks (7 on r29, 164 on r21) | r30 global route | listed in `signoff/pending` |
| router markers | none | 0 | `scripts/check_routed.py`, r30 | met |
| static IR drop per rail | 3%, with 10% margin (2.7%) | VDD 1.84% (12.9 mV), VSS 2.64% (18.5 mV) | sign-off `ir`, r30 | met |
| IR drop at the monitor's pins | 1% | 0.62% (4.34 mV) on both pins | `check_monitor_ir.py`, r30 | met |
| starting utilization | 66% | 66.93% at placement | `check_floorplan.py`, r30 | met |
| SLVT share | at most 28% of cells | 2.47% | `check_slvt.py`, r30 | met |
| scan | 16 chains, full scan, balanced | 16 chains of 1,714 to 1,715 flops, 27,437 of 27,437 scan flops, shift passes | `make check-scan`, r30 | met |
| monitor placement and keep-out | 40 µm from edges, 5 µm halo, no signal on M1 to M5 | 60 µm, no cell within 5 µm, none | `check_monitor.py`, r30 | met |
| monitor interface timing | no negative slack | func SS: setup +440.8 ps, hold +32.1 ps; func FF: setup +528.0 ps, hold +27.0 ps; no path in shift | `make check-monitor-timing`, r30 | met |
| power at the workload | | 238.7 mW (164.9 mW in the memories) | sign-off `power`, r30 | recorded |
| DRC, LVS, routing, grid, macros, placement, parasitics, clocks, corners, crossings, gate-level simulation, equivalence | pass | pass | whole sign-off run, r30 | met |
| timing models against flat timing | never optimistic, at most 12 ps pessimistic | never optimistic; at most 12.55 ps pessimistic (SS, `match_ready` earliest output), 5.82 (TT), 4.05 (FF) | `make check-views` in `make signoff`, r30 | SS listed in `signoff/pending` |
| hand-off files against sign-off | worst slack within 1 ps | within 0.01 ps in 8 of 8 figures, with each corner's SDC | `make check-views` in `make signoff`, r30 | met |

What is open
------------

Every miss has a row in `signoff/pending`, with its figure and cause.

- The global route of r30 ends 14 tracks over its adjusted capacity (7 on
  r29, 164 on r21): one track in each of fourteen gcells, all on M6 and M7
  over or beside macros, where their supply connections leave 3 to 6
  tracks a gcell. Five lie over lane 0's warp banks near the south edge,
  two over the east reorder column's seam, three over the monitor's
  north-west corner, three over band banks and one above the warp strips
  (runs/congestion_r30.png). The band channels' mouths carry 326 to 495
  nets against 777 usable tracks. Each spot needs its own floorplan change,
  which was not tried. The detailed route has no marker.
- Three lanes take 2,049 cycles a tile, sustained, against 1,813
  (runs/lanes.rst). Tile periods alternate 2,048 and 2,050, because phase
  B's hand-over adds 2 cycles at every second tile of every stripe of 56
  strips. At one and three lanes the RTL passes every lane run of
  `tb/run.sh`, but sign-off's bench holds its runs at two lanes, so those
  runs are not in sign-off.
- Pad flow that changes from pixel to pixel beyond the frame's left or
  right edge still keeps one window bank busy: a review probe gave 2,820
  cycles a tile on a 32-column stripe at two lanes (doc/design_review.rst,
  W1). The interface notes ask the sources for pad flow that is constant
  along a row there. The bench does not hold such a case.
- The SS timing model of r30 is 12.55 ps pessimistic at the earliest
  output of `match_ready`, against the 12 ps bound of doc/integration.rst;
  no figure is optimistic, and the cause was not read (row
  `view_model_ports`).
- Port buffers still drift after placement, because their placement is not
  fixed. On r30's routed layout the ECO lists 76 ports whose buffer stands
  more than 8 µm from the pin, the resets among them (14 on r29). The models
  of the 16 compared ports are within the bound but for the figure above.
- The reset geometry's last stripe (S = 18, W = 3,840), which has the
  narrow stripe's cause, was not simulated after the mend.
- Sign-off's DRC samples 242 of the die's 1,209 windows; the other windows
  are not checked.
- Mutants: the three survivors are argued in runs/mutants.rst to be unable
  to change an output. This rests on reading the RTL, not on a proof.

Using it
--------

The test command, which continuous integration runs, is:

    make ci

It runs the model checks, the floorplan check on its routed case, the
sign-off command on the sources (lock, design, bench, coverage and mutants),
the flow through placement with the floorplan check, a slack check against
`signoff/pending`, a check that every timing exception stands in each
stage's written constraints and the sign-off command's early run on the
placed DEF,
then the flow through detailed routing and the ECO with a check of routed
slack and router markers against `signoff/pending`, the floorplan check on
the routed DEF, the scan shift simulation through every chain, and the
proof of the routed netlist against the RTL, and ends with a line
`N passed, N failed`. It also runs the overflow check of the global route
against `signoff/pending`. From a clean clone of commit b75623e, with an
empty HOME, `.ci/run` ended `16 passed, 0 failed` in 28 minutes, beside a
whole sign-off run.

`make signoff` rebuilds the layout to the GDS with its ECO, checks the
committed supply landings against it, writes the hand-off views
(`make views-write`), runs the whole sign-off command, and then every check
of the project's own, the checks of the views (`make check-views`, against
the whole run's own slack) among them. It writes one line a step to
`build/checks/signoff.txt`; the sign-off report goes to
`build/signoff/havelock_tdr`. The whole run's `record` check holds its
figures to the committed `runs/signoff.csv`, so a change that moves them
renews that file first with `signoff run ... --only CHECKS --record`.
`SIGNOFF_JOBS` (default 4) sets the sign-off command's jobs. `make views`
writes the hand-off views (GDS, LEF, netlist, SPEF, Liberty at SS, TT and
FF, SDC of both modes for all corners and for each corner, the monitor's views and the landings) to
`build/views` and checks each against the layout and against a sign-off run
on it (`VIEWS_SIGNOFF`, doc/integration.rst). `make release-views` renews
the committed LEF and timing models in `views/`, which sign-off's `rebuilt`
check holds to the views just built.

Other targets: `make synth floorplan place` (each stage restarts only when its
inputs change; results under `build/flow`), `make cts route finish` and
`make eco` for the back end (`make flow-report` prints each stage's
figures), `bash tb/run.sh [run ...]` for the testbench in
Verilator, `make sim` for it in the four-state simulator, `make check-*` for
the project's own checks, and `python3 model/gen_cases.py` to regenerate the
test vectors.

The project needs the installed sign-off command `signoff`, the synthesis,
place-and-route, simulation and equivalence tools named in tools/README.rst
(which also says which tool runs each step), OpenROAD-flow-scripts with its
ASAP7 platform in `$FLOW_HOME`, OpenROAD, Verilator, KLayout and Python 3.
Only SIGNOFF PASS from `signoff` counts as signed off.

Contents
--------

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; `havelock_tdr.sv` is the top |
| sim/ | behavioural models of the memories, the monitor and the clock gate |
| tb/ | the self-checking testbench and the project's own simulation tops |
| model/ | the bit-exact reference model and the vector generator |
| tests/cases/ | test vectors written by the model |
| constraints/ | SDC by mode: `func.sdc`, `shift.sdc` |
| flow/ | the flow's settings and hook scripts by stage |
| tools/ | everything that names the team's tools |
| views/ | the aging monitor's LEF and Liberty, with their generator in scripts/, and the block's LEF and timing models written by `make views` |
| scripts/ | own checks and generators |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface notes, integration notes, design review, monitor note |
| runs/ | the run table, run records and layout pictures |
