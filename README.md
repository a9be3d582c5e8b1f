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

![Routed layout, run r29](runs/havelock_tdr_routed.png)

Release 1.1 is the routed layout of run r29, built by `make signoff` from a
clean clone of commit 0bfd82a: the same DEF as the development build, the
committed views byte-identical, SIGNOFF PASS (29 passed; `lock` not
applicable in that clone, which has no locked limits beside it, and passed
on its own in the development checkout), `record` 19 of 19, and 14 of the
15 own steps passing. `check_views` fails: the timing models are up to
24.29 ps pessimistic against the 12 ps bound (row `view_model_ports`).
Over release 1.0 it carries a band read select distributed along the band
row, with the pair word and phase A's merge at the band pins so that one
read word leaves each band channel (runs/band_select.rst), port buffers
held at their pins (runs/port_buffers.rst), and an ECO and final figures
that read sign-off's own extraction (runs/hold_agreement.rst). Release 1.1
was first r28 (commit 32ec252), which stays buildable from commit aa7940e.
The release run (`signoff run --release`) passed on r28 and was not
repeated on r29.

Figures of the r29 whole run: setup +60.76 ps (func, SS), hold +6.10 ps
(FF, the flow +6.0), worst static IR drop 2.63% (18.4 mV), power 236.98 mW,
mutants 93.3% (95% in control logic), coverage 99.88% / 99.83%, 100,430
synthesized cells, wire length 0.983 m. A CI rehearsal (`HOME= bash .ci/run`,
clean clone of 0bfd82a) ended `16 passed, 0 failed` in 39 minutes. The
table below still gives r28's figures where it names r28.

Release 1.0, the routed layout of run r21e (commit fd38798), passed
`make signoff` with SIGNOFF PASS and all 14 of the project's own checks
(runs/signoff.rst, runs/release_1_0.rst). It stays buildable from that
commit.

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

Figures come from `make signoff` on a clean clone of commit 32ec252 (run
r28) unless a row names another source. The layout, its DEF identical to
r28's, was rebuilt there from the sources, with the committed timing models
of commit 5dca449 in place. The whole run is in runs/release_1_1.rst, the
port buffers in runs/port_buffers.rst, the band read chain in
runs/band_select.rst and the hold agreement in runs/hold_agreement.rst.
Release 1.0's figures (r21e) are in runs/release_1_0.rst.

| target | limit | measured | run | state |
|---|---|---|---|---|
| whole sign-off run, both modes | SIGNOFF PASS | SIGNOFF PASS: 30 passed, 4 not applicable (frozen, antenna, levels, faults); `record` 19 of 19 | r28 | met |
| release bars (`signoff run --release`) | SIGNOFF PASS | SIGNOFF PASS, 30 passed, on the same build; run to its end | r28 | met |
| die area (the RTL-freeze outline) | at most 117,000 µm² | 116,852 µm² | sign-off `goals`, r28 | met |
| tile time at 2 lanes, sustained | 2,720 cycles (5,440/lanes) | 2,560 cycles | sign-off `bench`, r28 | met |
| tile time at 1 and 3 lanes, sustained | 5,440 and 1,813 cycles | 5,120 and 2,049 cycles (2,048 and 2,050 in turn) | `LANES=N tb/run.sh` (runs/band_select.rst) | 3 lanes listed in `signoff/pending` |
| bench on the RTL | every run passes | 16 of 16 items pass | sign-off `bench`, r28 | met |
| mutants | the sign-off bar | 90% (90% in control logic); five survivors, two of them in the band read chain, argued in runs/mutants.rst | sign-off `mutants`, r28 | met |
| RTL lines / branches covered | 90% / 90% | 99.88% / 99.84% | sign-off `coverage`, r28 | met |
| setup and hold after routing, both modes, SS/TT/FF | no negative slack | setup +44.2 ps (func, SS), hold +9.06 ps (FF) | sign-off `slack`, r28 | met |
| flow and sign-off hold agree | within 1 ps | FF +9.06 against +9.06 ps; SS +24.57 against +24.58 ps | final report and sign-off `slack`, r28 | met |
| placed setup slack | no negative slack; 5% (-42 ps) at most, two netlists within 15 ps | +29.5 ps (r28), +26.9 ps (r26), +30.5 ps (r23, release 1.0 RTL) | runs/placed_repair.rst, runs.csv | met |
| setup after the tree's repair | no negative slack | -26.4 ps at one endpoint, `scan_out[15]`; +34.3 ps at global route | r28 | listed in `signoff/pending` |
| placed hold slack | reported; hold is repaired after the tree | -7.8 ps at placement, +10.1 ps after the tree's repair | r28 | reported |
| global route overflow | none | 3 tracks (164 on r21) | r28 global route | listed in `signoff/pending` |
| router markers | none | 0 | `scripts/check_routed.py`, r28 | met |
| static IR drop per rail | 3%, with 10% margin (2.7%) | VDD 1.85% (13.0 mV), VSS 2.55% (17.9 mV) | sign-off `ir`, r28 | met |
| IR drop at the monitor's pins | 1% | 0.62% (4.34 mV) on both pins | `check_monitor_ir.py`, r28 | met |
| starting utilization | 66% | 66.66% at placement | `check_floorplan.py`, r28 | met |
| SLVT share | at most 28% of cells | 4.77% | `check_slvt.py`, r28 | met |
| scan | 16 chains, full scan, balanced | 16 chains of 1,697 to 1,698 flops, 27,158 of 27,158 scan flops, shift passes | `make check-scan`, r28 | met |
| monitor placement and keep-out | 40 µm from edges, 5 µm halo, no signal on M1 to M5 | 60 µm, no cell within 5 µm, none | `check_monitor.py`, r28 | met |
| monitor interface timing | no negative slack | func SS: setup +465.7 ps, hold +18.1 ps; func FF: setup +526.6 ps, hold +22.4 ps; no path in shift | `make check-monitor-timing`, r28 | met |
| power at the workload | | 237.5 mW (165.0 mW in the memories) | sign-off `power`, r28 | recorded |
| DRC, LVS, routing, grid, macros, placement, parasitics, clocks, corners, crossings, gate-level simulation, equivalence | pass | pass | whole sign-off run, r28 | met |
| timing models against flat timing | never optimistic, at most 12 ps pessimistic | never optimistic, at most 7.25 ps pessimistic (SS), 6.00 (TT), 4.31 (FF) | `make check-views` against the whole run, r28 | met |
| hand-off files against sign-off | worst slack within 1 ps | within 0.01 ps in 8 of 8 figures, with each corner's SDC | `make check-views` in `make signoff` at 7cbaef4, r28's DEF | met |

What is open
------------

Every miss has a row in `signoff/pending`, with its figure and cause.

- The global route of r29 ends 7 tracks over its adjusted capacity (3 on
  r28, 164 on r21): one track in each of seven gcells, all on M6 and M7 over
  macros, where their supply connections leave 3 or 4 tracks a gcell. Three
  lie over the east reorder column's seam, where the west column's read
  words cross it, three over the monitor's north-west corner, where nets of
  lane 1's row filter cross it, and one over a warp bank at the south edge.
  The band channels' mouths, the cause on r28, no longer overflow: with the
  pair word and the merge at the band pins they carry 337 to 503 nets
  against 777 usable tracks (598 to 742 on r28). Each remaining spot needs
  its own floorplan change, which was not tried (runs/band_select.rst). The
  detailed route has no marker.
- Three lanes take 2,049 cycles a tile, sustained, against 1,813
  (runs/lanes.rst). Tile periods alternate 2,048 and 2,050, because phase
  B's hand-over adds 2 cycles at every second tile of every stripe of 56
  strips. At one and three lanes the RTL passes every lane run of
  `tb/run.sh`, but sign-off's bench holds its runs at two lanes, so those
  runs are not in sign-off.
- The release run passed on r28 and was not repeated on r29.
- The timing models of r29 are never optimistic but up to 24.29 ps
  pessimistic (`ring_out[7]` earliest output at SS) against the 12 ps bound
  of doc/integration.rst, on eight figures; the cause was not read
  (row `view_model_ports`). doc/integration.rst and doc/monitor.rst still
  give r28's figures.
- Port buffers still drift after placement, because their placement is not
  fixed. On r29's routed layout the ECO lists 14 ports whose buffer stands
  more than 8 µm from the pin, the scan ports and the resets among them
  (112 on r28). The models of the 16 compared ports pass.
- Sign-off's DRC samples 242 of the die's 1,209 windows; the other windows
  are not checked.
- Mutants: the five survivors are argued in runs/mutants.rst to be unable to
  change an output. This rests on reading the RTL, not on a proof.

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
against `signoff/pending`. From a clean clone of commit d5ba1cf, with an
empty HOME, `.ci/run` ended `16 passed, 0 failed` in 46 minutes, beside a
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
