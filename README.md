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

Release 1.1 is the routed layout of run r26 (commit 2a9809f). It carries a
band read select distributed along the band row, one registered stage at
each pair of band memories, in place of release 1.0's single 8:1 select,
which was the cause of the global route's overflow (runs/band_select.rst).
`make signoff` from a clean checkout of that commit: see Targets and
results, and runs/release_1_1.rst for the release run.

Release 1.0, the routed layout of run r21e (commit fd38798), passed
`make signoff` with SIGNOFF PASS and all 14 of the project's own checks
(runs/signoff.rst, runs/release_1_0.rst). It stays buildable from that
commit.

RTL freeze
----------

The RTL was frozen at commit 067dd9d. Since then it has changed twice with a
reason from a report or a review: the lane runs at one and three lanes
(commits up to e6b252e, which left the two-lane netlist byte-identical,
runs/lanes.rst), and the band read chain (1f9758d, from the congestion maps
of r19 and r21, and 60a486f, from its review, doc/design_review.rst). `make
lanes-same` now holds the two-lane netlist to that of 60a486f.

| figure | value | source |
|---|---|---|
| synthesized cells | 99,282 | sign-off `size`, r26 |
| macro area | 58,659 µm² (29 memories 58,339 µm², monitor 320 µm²) | macro LEF sizes |
| core at 66% | 378 x 301.32 µm (113,899 µm²), 1:1.254 | `flow/config.mk` |
| die | 382.32 x 305.64 µm, 116,853 µm² | `flow/config.mk` |

Targets and results
-------------------

Figures come from `make signoff` on a clean clone of commit 2a9809f (run
r26), unless a row names another source; the run is in runs/release_1_1.rst,
the band read chain in runs/band_select.rst and the placement repair in
runs/placed_repair.rst. The layout of record is r26e, r26 with the ECO's scan
enable slew repair of commit b68c00f; only sign-off's electrical check was
run on r26e. Release 1.0's figures (r21e) are in runs/release_1_0.rst.

| target | limit | measured | run | state |
|---|---|---|---|---|
| whole sign-off run, both modes | SIGNOFF PASS | SIGNOFF FAIL on r26: 29 passed, electrical failed (18 scan-enable pins up to 347.5 ps against 320 ps at SS); `record` 19 of 19 | r26 | open |
| electrical on the layout of record | pass | 13 of 13, worst slew 286.9 ps | sign-off `--only electrical`, r26e | met |
| die area (the RTL-freeze outline) | at most 117,000 µm² | 116,852 µm² | sign-off `goals`, r26 | met |
| tile time at 2 lanes, sustained | 2,720 cycles (5,440/lanes) | 2,560 cycles | sign-off `bench`, r26 | met |
| tile time at 1 and 3 lanes | 5,440 and 1,813 cycles | 5,120 and 2,048 cycles | `LANES=N tb/run.sh` (runs/band_select.rst) | 3 lanes listed in `signoff/pending` |
| bench on the RTL | every run passes | 16 of 16 items pass | sign-off `bench`, r26 | met |
| mutants | the sign-off bar | 90% (90% in control logic); two survivors in the band read chain untested | sign-off `mutants`, r26 | met, survivors open |
| RTL lines / branches covered | 90% / 90% | 99.88% / 99.84% | sign-off `coverage`, r26 | met |
| setup and hold after routing, both modes, SS/TT/FF | no negative slack | setup +39.4 ps (SS), hold +8.5 ps (FF) | sign-off `slack`, r26 | met |
| flow and sign-off hold agree | within 1 ps | FF +9.0 against +8.5 ps; SS +25.7 against +24.5 ps | final report and sign-off `slack`, r26 | FF met, SS 1.2 ps |
| placed setup slack | no negative slack; 5% (-42 ps) at most, two netlists within 15 ps | +26.9 ps (r26) against +30.5 ps (r23, release 1.0 RTL) | runs/placed_repair.rst | met |
| placed hold slack | reported; hold is repaired after the tree | -7.7 ps at placement, +10.0 ps after the tree's repair | r26 | reported |
| global route overflow | none | 3 tracks (164 on r21) | r26 global route | listed in `signoff/pending` |
| router markers | none | 0 | `scripts/check_routed.py`, r26 and r26e | met |
| static IR drop per rail | 3%, with 10% margin (2.7%) | VDD 1.85% (12.9 mV), VSS 2.55% (17.8 mV) | sign-off `ir`, r26 | met |
| IR drop at the monitor's pins | 1% | 0.62% (4.3 mV) | `check_monitor_ir.py`, r26 | met |
| starting utilization | 66% | 66.71% at placement | `check_floorplan.py`, r26 | met |
| SLVT share | at most 28% of cells | 2.31% | `check_slvt.py`, r26 | met |
| scan | 16 chains, full scan, balanced | 16 chains of 1,697 to 1,698 flops, shift passes | `make check-scan`, r26 | met |
| monitor placement and keep-out | 40 µm from edges, 5 µm halo, no signal on M1 to M5 | 60 µm, no cell within 5 µm, none | `check_monitor.py`, r26 | met |
| monitor interface timing | no negative slack | not ended when this table was written | `make check-monitor-timing`, r26 | not checked |
| power at the workload | | 236.5 mW | sign-off `power`, r26 | recorded |
| DRC, LVS, routing, grid, macros, placement, parasitics, clocks, corners, crossings, gate-level simulation, equivalence | pass | pass | whole sign-off run, r26 | met |
| timing models against flat timing | never optimistic, at most 12 ps pessimistic | `ring_in[0]` hold 9.0 to 10.8 ps optimistic; four figures 12.2 to 21.0 ps pessimistic | `make check-views`, r26 | listed in `signoff/pending` |

What is open
------------

Every miss has a row in `signoff/pending`, with its figure and cause.

- The global route of r26 ends 3 tracks over its adjusted capacity (164 on
  r21), in three gcells at the mouth of the first band channel and one
  beside the west reorder banks. The detailed route has no marker. Fourteen
  placements of the band select stages are compared in runs/band_select.rst;
  once the stages sat in the band foot the figure moved between 3 and 19
  tracks with no trend.
- Three lanes take 2,048 cycles a tile against 1,813 (runs/lanes.rst). At
  one and three lanes the RTL passes every lane run of `tb/run.sh`, but
  sign-off's bench holds twelve runs at two lanes, so those runs are not in
  sign-off.
- The whole sign-off run has not been repeated on r26e, the layout with the
  ECO's scan enable slew repair, so no SIGNOFF PASS stands for release 1.1.
- The timing models of r26 are optimistic on `ring_in[0]` hold by up to
  10.8 ps (`view_model_ports`); the cause was not found.
- `signoff run --release` has not been run on r26 (runs/release_1_1.rst).
  Its bar allows no pending row, and three rows stay open.
- doc/integration.rst and doc/monitor.rst still give release 1.0's figures.
- The flow's hold now agrees with sign-off's within 0.53 ps at FF on r26
  (+9.0 against +8.5 ps), but at SS the flow reads hold 1.2 ps better than
  sign-off, and setup 6.3 ps worse (runs/hold_agreement.rst).
- Sign-off's DRC samples windows of the die; the other windows are not
  checked.
- Mutants: each survivor of sign-off's draw is argued in runs/mutants.rst to
  be unable to change an output. The band read chain's RTL is new since that
  record.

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
against `signoff/pending`. From a clean clone of commit b2e41a2, with an
empty HOME, it ended `16 passed, 0 failed` in about 27 minutes.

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
