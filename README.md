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

![Routed layout, run r21](runs/havelock_tdr_routed.png)

Release 1.0 is the routed layout of run r21e (commit fd38798, RTL frozen at
067dd9d with later changes that leave the two-lane netlist byte-identical).
`make signoff` from a clean checkout of that commit ended **SIGNOFF PASS**
in both modes at SS, TT and FF, and all 14 steps of the project's own
checks passed (runs/signoff.rst). `signoff run --release` on the same layout
was stopped by its 75-minute time-out before its mutants and DRC checks
ended, with every finished check passing and no verdict printed
(runs/release_1_0.rst). Its bar allows nothing open, and five misses stay
open below. The block is signed off by the whole run; the release bar, which allows
nothing open, is not met. The failed whole run on r21, one port buffer
short, is in runs/closure.rst.

RTL freeze
----------

The RTL is frozen at commit 067dd9d. From here an RTL change needs a reason
from a report, a review or a failing test. The changes made since, for the
lane runs at one and three lanes that failed, leave the two-lane synthesized
netlist byte-identical to the frozen one (runs/lanes.rst).

| figure | value | source |
|---|---|---|
| synthesized cells | 96,641, of them 26,028 registers | synthesis report, r10 |
| synthesized area | 72,928 µm², of it 14,269 µm² of standard cells | synthesis report, r10 |
| macro area | 58,659 µm² (29 memories 58,339 µm², monitor 320 µm²) | macro LEF sizes |
| core at 66% | 378 x 301.32 µm (113,899 µm²), 1:1.254 | `flow/config.mk` |
| die | 382.32 x 305.64 µm, 116,853 µm² | `flow/config.mk` |

Targets and results
-------------------

Figures come from `make signoff` on commit fd38798 (run r21e: r21 with one
port buffer put back by the ECO), unless a row names another source; records are in runs/, the sign-off run in
runs/signoff.rst, the closure of the listed misses in runs/closure.rst and
the views in runs/views.rst.

| target | limit | measured | run | state |
|---|---|---|---|---|
| whole sign-off run, both modes | SIGNOFF PASS | SIGNOFF PASS (30 passed; 4 not applicable, with the command's reasons; `record` compared, 19 of 19) | r21e | met |
| die area (the RTL-freeze outline) | at most 117,000 µm² | 116,852 µm² (382.32 x 305.64 µm) | sign-off `goals`, r21e | met |
| tile time at 2 lanes, sustained | 2,720 cycles (5,440/lanes) | 2,560 cycles | sign-off `bench`, r21e | met |
| tile time at 1 and 3 lanes | 5,440 and 1,813 cycles | 5,120 and 2,048 cycles | `LANES=N tb/run.sh` (runs/lanes.rst) | 3 lanes listed in `signoff/pending` |
| bench on the RTL | every run passes | 16 of 16 items pass | sign-off `bench`, r21e | met |
| mutants | the sign-off bar | 90% caught (90% in control logic); survivors shown equivalent in runs/mutants.rst | sign-off `mutants`, r21e | met |
| RTL lines / branches covered | 90% / 90% | 99.9% / 99.8% | sign-off `coverage`, r21e | met |
| setup and hold after routing, both modes, SS/TT/FF | no negative slack | setup +43.2 ps (SS), hold +5.2 ps (FF) | sign-off `slack`, r21e | met |
| placed setup slack | no negative slack; 5% (-42 ps) at most | +30.5 ps after the setup repair at placement (-24.8 ps before it) | r23 placement, commit e897721 (runs/placed_repair.rst) | met |
| placed hold slack | reported; hold is repaired after the tree | -8.3 ps (memory inputs' hold, ideal clocks); +10.0 ps (FF) after the tree's repair | r23 placement and clock tree | reported |
| global route overflow | none | 164 tracks, every edge with free tracks (1,027 on r13) | r21 global route | listed in `signoff/pending` |
| router markers | none | 0 (10 between memories on r13) | `scripts/check_routed.py`, r21e | met |
| static IR drop per rail | 3%, with 10% margin (2.7%) | VDD 1.85% (12.9 mV), VSS 2.65% (18.6 mV) | sign-off `ir`, r21e | met |
| IR drop at the monitor's pins | 1% | 0.62% (4.3 mV) | `make check-monitor-ir`, r21e | met |
| starting utilization | 66% | 66.74% at placement | `make check-floorplan`, r21e | met |
| aspect ratio | 1:1 to 1:1.3 | 1:1.254 | `make check-floorplan`, r21e | met |
| SLVT share | at most 28% of cells | 2.66% | `make check-slvt`, r21e | met |
| scan | 16 chains, full scan, balanced | 16 chains of 1,626 to 1,627 flops, shift passes | `make check-scan`, r21e | met |
| monitor 40 µm from edges, 5 µm halo, beside the row filter | | 60 µm, no cell within 5 µm | `make check-monitor`, r21e | met |
| monitor keep-out on M1 to M5 | no signal shape but pin access | none | `make check-monitor`, r21e | met |
| monitor interface timing, both modes | no negative slack | +20.8 ps least (hold out of the monitor, SS); no timed path in shift | `make check-monitor-timing`, r21e | met |
| power at the workload | | 240.1 mW, 165.0 mW of it in the macros | sign-off `power`, r21e | recorded |
| DRC, LVS, routing, grid, macros, placement, parasitics, clocks, corners, electrical, crossings, gate-level simulation, equivalence | pass | pass | whole sign-off run, r21e | met |
| hand-off views: LEF, Liberty, SDC and GDS checks | pass | pass | `make check-views` in `make signoff`, r21e | met |
| hand-off netlist, SPEF and SDC against sign-off's worst slack, both modes, SS and FF | within 1 ps | within 0.28 ps | `make check-views`, r21e | met |
| timing models against sign-off on 16 ports, SS/TT/FF | within 1% or 1 ps | 11 of 96 figures miss, up to 8.5 ps, all on the safe side | `make check-views`, r21e | listed in `signoff/pending` |

What is open
------------

Every miss has a row in `signoff/pending`, with its figure and cause.

- The flow now repairs setup after detailed placement, and its placement
  differs from r21e's. That layout has not been routed through the ECO and
  signed off, so the release figures above still come from r21e
  (runs/placed_repair.rst).
- The global route ends 164 tracks over its adjusted capacity at phase B's
  band read select, which gathers all eight band memories' read data into
  one register, and along the band pairs' pin edges. A strip under the band
  row kept free of cells took it from 1,027 tracks to 60 on r19; the figure
  moves with placement, and the detailed route has no marker. The cause is
  in the RTL's single 8:1 select.
- Three lanes take 2,048 cycles a tile against 1,813 (runs/lanes.rst).
  At one and three lanes the RTL passes every lane run of `tb/run.sh`,
  but sign-off's bench holds twelve runs at two lanes, so those runs are not
  in sign-off. The bench does not judge the lane runs' cycles per tile.
- The timing models differ from sign-off's flat timing on 11 of 96 port
  figures of r21, by up to 8.5 ps, each on the safe side (runs/views.rst).
- VSS meets the 2.7% asked for with 0.3 mV to spare, at the flow reorder
  bank on the west edge, whose nearest VSS pads lie 30 µm away.
- The ECO keeps 6 ps of hold margin, and sign-off reads hold 5.9 ps worse
  than the flow's extraction on r21 (4 ps on earlier runs).
- Sign-off's DRC ran on 242 of the die's 1,209 windows, as it does on
  every run; the other windows were not checked.
- `signoff run --release` did not finish: its time-out stopped it after 28
  checks, all passing, before mutants and DRC (runs/release_1_0.rst).
- Mutants: sign-off catches 90%, and each survivor of its draw is shown in
  runs/mutants.rst to be unable to change an output.
- The routed-DEF misreading of `scripts/check_floorplan.py` is fixed: fill
  and decap are left out of utilization and the keep-out is judged with the
  code of `scripts/check_monitor.py` (`make check-floorplan-routed`, in CI).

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
against `signoff/pending`. From a clean clone of commit f77ab1e, with an
empty HOME, it ended `12 passed, 0 failed` in about 30 minutes.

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
FF, SDC of both modes, the monitor's views and the landings) to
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
