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

![Routed layout, run r42](runs/havelock_tdr_routed.png)

Release 1.4 is the routed layout of run r42 at commit 758dd3a. Release
1.4 is not signed off: `make signoff` from a clean checkout has not run on
r42, and `signoff/pending` lists two faults of the command (`drc_windows`,
`drc_short_edges`). The whole sign-off run on the development build of r42
ended SIGNOFF PASS (30 passed, `record` 19 of 19), and the project's own
steps passed on it (runs/release_1_4.rst); a CI run from a clean clone of
that commit built the same ECO'd DEF. The release run (`signoff run
--release`) has not run on r42. Sign-off's DRC reads 242 of the die's
1,209 windows, and the deck's rules for gaps at short edges do not report
an M3 gap between an edge of 34 nm and a long edge under the 25 nm that
the deck's spacing by edge length sets. `make check-short-gaps` measures
those gaps, and the line ends of M4 to M7, over the whole die and finds
none on r42; it stands in for the second fault. The other open items are
listed under What is open.

Figures of the r42 sign-off runs: setup +24.31 ps (func, SS), hold +10.13
ps (FF, the flow +10.1), static IR drop 1.85% (VDD) and 2.58% (VSS), 0.76%
at the monitor's pins, power 238.52 mW, mutants 96.7% (90% in control
logic), coverage 99.89% / 99.84%, 101,498 synthesized and 118,257 placed
cells, wire length 0.968 m.

Release 1.3 (r32) stays buildable from commit 84d62f0, release 1.2 (r30)
from commit 6cacd86, release 1.1 (r29) from commit f79024f, and release
1.0, the routed layout of run r21e, from commit fd38798
(runs/release_1_3.rst, runs/release_1_2.rst, runs/release_1_1.rst,
runs/release_1_0.rst).

RTL freeze
----------

The RTL was frozen at commit 067dd9d. Since then it has changed five times,
each with a reason from a report or a review: the lane runs at one and three
lanes (commits up to e6b252e, which left the two-lane netlist byte-identical,
runs/lanes.rst), the band read chain (1f9758d, from the congestion maps of
r19 and r21, and 60a486f, from its review), the pair word and phase A's
merge at the band pins (6e2b7f2, from the channel crossings report of r28;
its review's one finding, M1, was in the floorplan script), the warp's
word reuse with the monitor's result pair (813abfb, from two faults found
in simulation), and the window's edge words (a6390d4, from a fault found in
simulation, runs/release_1_3.rst). The reviews of each are in
doc/design_review.rst.
`make lanes-same` holds the two-lane netlist to that of a6390d4.

| figure | value | source |
|---|---|---|
| synthesized cells | 101,498 | sign-off `size`, r42 |
| macro area | 58,659 µm² (29 memories 58,339 µm², monitor 320 µm²) | macro LEF sizes |
| core at 66% | 378 x 301.32 µm (113,899 µm²), 1:1.254 | `flow/config.mk` |
| die | 382.32 x 305.64 µm, 116,853 µm² | `flow/config.mk` |

Targets and results
-------------------

Figures come from the whole sign-off run on r42 (commit 758dd3a), from its
record run and from the project's own checks on the same layout, unless a
row names another source. The runs and the layout's mends are in
runs/release_1_4.rst, the port buffers in runs/port_buffers.rst, the band
read chain in runs/band_select.rst and the hold agreement in
runs/hold_agreement.rst. Earlier releases' figures are in their records.
The RTL and the bench are those of release 1.3.

| target | limit | measured | run | state |
|---|---|---|---|---|
| `make signoff` from a clean checkout | SIGNOFF PASS at every level, own steps pass | not run on r42 | none | open, not run; release 1.4 is not signed off |
| whole sign-off run, both modes | SIGNOFF PASS | SIGNOFF PASS: 30 passed, 4 not applicable (frozen, antenna, levels, faults); `record` 19 of 19 | r42 | met |
| release bars (`signoff run --release`) | SIGNOFF PASS | not run on r42 | r42 | open, not run |
| die area (the RTL-freeze outline) | at most 117,000 µm² | 116,852 µm² | sign-off `goals`, r42 | met |
| tile time at 2 lanes, sustained | 2,720 cycles (5,440/lanes) | 2,560 cycles | sign-off `bench`, r42 | met |
| tile time at 1 and 3 lanes, sustained | 5,440 and 1,813 cycles | 5,120 and 2,049 cycles (2,048 and 2,050 in turn) | `LANES=N tb/run.sh` (runs/lanes.rst) | 3 lanes listed in `signoff/pending` |
| tile time on a 32-column stripe, zero flow | 5,440, 2,720 and 1,813 cycles at 1, 2 and 3 lanes | 5,120, 2,560 and 2,048 cycles | bench run `geometry`, case `narrow`, `tb/run.sh` | met at 1 and 2 lanes; 3 lanes listed in `signoff/pending` |
| tile time on 32- and 4-column stripes with pad flow that changes from pixel to pixel | 5,440, 2,720 and 1,813 cycles at 1, 2 and 3 lanes | 5,120, 2,560 and 2,048 cycles | bench run `geometry`, cases `padflow_32`, `padflow_4`, `padflow_lines`, `tb/run.sh` | met at 1 and 2 lanes; 3 lanes listed in `signoff/pending` |
| tile time with unclamped warp reads aimed at one window bank | 2,720 cycles at 2 lanes | 3,844 cycles | probe outside the bench (runs/release_1_3.rst) | listed in `signoff/pending` |
| bench on the RTL | every run passes | 16 of 16 items pass | sign-off `bench`, r42 | met |
| mutants | the sign-off bar | 96.7% (90% in control logic); three survivors argued in runs/mutants.rst | sign-off `mutants`, r42 | met |
| RTL lines / branches covered | 90% / 90% | 99.89% / 99.84% | sign-off `coverage`, r42 | met |
| setup and hold after routing, both modes, SS/TT/FF | no negative slack | setup +24.31 ps (func, SS), hold +10.13 ps (FF) | sign-off `slack`, r42 | met |
| flow and sign-off hold agree | within 1 ps | FF +10.1 against +10.13 ps | final report and sign-off `slack`, r42 | met |
| placed setup slack | no negative slack; 5% (-42 ps) at most, two netlists within 15 ps | met at placement on r42 (the report gives no positive figure) | runs/release_1_4.rst, runs.csv | met |
| setup after the tree's repair | no negative slack | +10.7 ps; +23.7 ps at global route | r42 | met |
| placed hold slack | reported; hold is repaired after the tree | -2.3 ps at placement, +9.8 ps after the tree's repair | r42 | reported |
| global route overflow | none | 5 tracks | r42 global route | listed in `signoff/pending` |
| router markers | none | 0 | `scripts/check_routed.py`, r42 | met |
| DRC in sign-off's windows | no marker outside the rules that stock blocks break | none in 242 of 1,209 windows, and none with `--seed 13`, whose windows hold the monitor | sign-off `drc`, r42 | met in the windows; the rest listed in `signoff/pending` (`drc_windows`, 'tool:') |
| gaps at short edges and line ends, whole die | none under the deck's spacing by edge length (M1 to M3, M8, M9) and for line ends (M4 to M7) | none | `make check-short-gaps`, r42 | met by the project's check, which stands in for the deck's own rules (`drc_short_edges`, 'tool:') |
| static IR drop per rail | 3%, with 10% margin (2.7%) | VDD 1.85% (12.9 mV), VSS 2.58% (18.0 mV) | sign-off `ir`, r42 | met |
| IR drop at the monitor's pins | 1% | 0.75% (5.22 mV) on VDD, 0.76% (5.30 mV) on VSS | `check_monitor_ir.py`, r42 record run | met |
| starting utilization | 66% | 66.91% at placement | `check_floorplan.py`, r42 | met |
| SLVT share | at most 28% of cells | 1.81% | `check_slvt.py`, r42 | met |
| scan | 16 chains, full scan, balanced | 16 chains of 1,722 to 1,723 flops, 27,559 of 27,559 scan flops, shift passes | `make check-scan` in CI, r42's DEF | met |
| monitor placement and keep-out | 40 µm from edges, 5 µm halo, no signal on M1 to M5 | 60 µm, no cell within 5 µm, none | `check_monitor.py`, r42 | met |
| monitor interface timing | no negative slack | func SS: setup +410.3 ps, hold +61.3 ps; func FF: setup +500.6 ps, hold +31.3 ps; no path in shift | `make check-monitor-timing`, r42 | met |
| power at the workload | | 238.5 mW (164.9 mW in the memories) | sign-off `power`, r42 | recorded |
| LVS, routing, grid, macros, placement, parasitics, clocks, corners, crossings, gate-level simulation, equivalence | pass | pass | whole sign-off run, r42 | met |
| timing models against flat timing | never optimistic, at most 12 ps pessimistic | never optimistic; 13.32 ps pessimistic at `match_ready`'s earliest output (SS), TT and FF within 5.65 and 4.41 ps | `make check-views`, r42 | listed in `signoff/pending` |
| hand-off files against sign-off | worst slack within 1 ps | within 0.01 ps in 8 of 8 figures, with each corner's SDC | `make check-views`, r42 | met |

What is open
------------

Every miss has a row in `signoff/pending`, with its figure and cause.

- The global route of r42 ends 5 tracks over its adjusted capacity, one
  track in each of five gcells beside macros (runs/congestion_r42.png).
  Each keep-out beside a rail's M4 via pad takes the track next to its
  pad; which spot the keep-outs or the placement cause was not read. Each
  spot needs its own floorplan change, which was not tried. The detailed
  route has no marker.
- Three lanes take 2,049 cycles a tile, sustained, against 1,813
  (runs/lanes.rst). Tile periods alternate 2,048 and 2,050, because phase
  B's hand-over adds 2 cycles at every second tile of every stripe of 56
  strips. At one and three lanes the RTL passes every lane run of
  `tb/run.sh`, but sign-off's bench holds its runs at two lanes, so those
  runs are not in sign-off.
- A flow field that aims every unclamped warp read of a lane at a
  different word of one window bank keeps that bank busy and starves the
  window loader. A probe gave 3,844 cycles a tile at two lanes on a
  224-column stripe (row `hostile_flow_cycles_per_tile`). Each lane reads
  one window word a slot from banks of one port, and a second port or
  copy of the window does not fit the frozen outline. The bench holds no
  such case.
- The timing models of r42 are pessimistic beyond the 12 ps bound of
  doc/integration.rst at one figure, the earliest output of `match_ready`
  in the SS model (13.32 ps). No figure is optimistic, and the cause was
  not read (row `view_model_ports`).
- Port buffers drift after placement, because their placement is not
  fixed. On r42's routed layout the ECO lists 14 ports whose buffer stands
  more than 8 µm from the pin.
- `make signoff` from a clean checkout and the release run have not run on
  r42, so release 1.4 is not signed off.
- The bench holds no frame of the reset geometry (S = 18, W = 3,840),
  because its 72 tiles exceed the bench's stream depth. A probe of the
  whole frame with random pad flow gave 2,560 cycles a tile at two lanes
  and 2,048 and 2,050 in turn at three.
- Sign-off's DRC samples 242 of the die's 1,209 windows; the other windows
  are not checked by the deck (row `drc_windows`, 'tool:'). The project's
  `make check-short-gaps` measures gaps at short edges and line ends over
  the whole die, and stands in for the deck's own rules for those gaps,
  which do not report an M3 gap between an edge of 34 nm and a long edge
  under 25 nm (row `drc_short_edges`, 'tool:'). With both rows listed,
  release 1.4 is not signed off even where `make signoff` passes. The deck's markers in rules that stock
  blocks break too (150,468 in 16 rules on r42) are not judged; most lie at
  the grid's via stacks and were not read further.
- Mutants: the three survivors are argued in runs/mutants.rst to be unable
  to change an output. This rests on reading the RTL, not on a proof.

Using it
--------

The test command, which continuous integration runs, is:

    make ci

It runs the model checks, the floorplan check on its routed case, the
gap check on its drawn cases, the sign-off command on the sources (lock,
design, bench, coverage and mutants), the flow through placement with the
floorplan check, a slack check against `signoff/pending`, a check that
every timing exception stands in each stage's written constraints and the
sign-off command's early run on the placed DEF, then the flow through
detailed routing and the ECO with a check of routed slack and router
markers against `signoff/pending`, the floorplan check on the routed DEF,
the gap check on the routed GDS, the scan shift simulation through every
chain, and the proof of the routed netlist against the RTL, and ends with a
line `N passed, N failed`. It also runs the overflow check of the global
route against `signoff/pending`. From a clean clone of commit 758dd3a, with
an empty HOME, `.ci/run` ended `18 passed, 0 failed` in 30 minutes, beside
a whole sign-off run, and built the same ECO'd DEF as r42 (SHA-256
652a4d30...).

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
ASAP7 platform in `$FLOW_HOME`, OpenROAD, Verilator, KLayout and Python 3
with KLayout's module.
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
