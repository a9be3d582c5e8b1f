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

![Routed layout, run r13](runs/havelock_tdr_routed.png)

The whole sign-off run on the routed layout of commit 4fa2825 (run r13)
ended **SIGNOFF PASS**, in both modes at SS, TT and FF, and every check of
the project's own passed on it (runs/signoff.rst). The RTL is frozen. What
stays open is listed below.

RTL freeze
----------

The RTL is frozen at commit 067dd9d. From here an RTL change needs a reason
from a report, a review or a failing test.

| figure | value | source |
|---|---|---|
| synthesized cells | 96,641, of them 26,028 registers | synthesis report, r10 |
| synthesized area | 72,928 µm², of it 14,269 µm² of standard cells | synthesis report, r10 |
| macro area | 58,659 µm² (29 memories 58,339 µm², monitor 320 µm²) | macro LEF sizes |
| core at 66% | 378 x 301.32 µm (113,899 µm²), 1:1.254 | `flow/config.mk` |
| die | 382.32 x 305.64 µm, 116,853 µm² | `flow/config.mk` |

Targets and results
-------------------

Figures come from the whole sign-off run on the ECO'd layout of r13
(commit 4fa2825, RTL 067dd9d), made by `make signoff`, unless a row names
another; records are in runs/, the sign-off run in runs/signoff.rst and the
supply grid's runs in runs/ir.rst.

| target | limit | measured | run | state |
|---|---|---|---|---|
| whole sign-off run, both modes | SIGNOFF PASS | SIGNOFF PASS (28 passed; 6 not applicable, with the command's reasons) | r13 | met |
| tile time at 2 lanes, sustained | 2,720 cycles (5,440/lanes) | 2,560 cycles | sign-off `bench`, r13 run | met |
| bench on the RTL | every run passes | 16 of 16 items pass | sign-off `bench`, r13 run | met |
| mutants | the sign-off bar | 90% caught (90% in control logic) | sign-off `mutants`, r13 run | met |
| RTL lines / branches covered | 90% / 90% | 99.9% / 99.8% | sign-off `coverage`, r13 run | met |
| setup and hold after routing, both modes, SS/TT/FF | no negative slack | setup +40.0 ps (SS), hold +7.1 ps (FF) | sign-off `slack`, r13 | met |
| placed setup slack | within 5% (-42 ps) | -45.2 ps (forward recurrence, lane 0) | r13 placement | listed in `signoff/pending` |
| static IR drop per rail | 3% | 2.97% (20.8 mV, VSS at the column-state register file); VDD 2.84% | sign-off `ir`, r13 | met, thin margin |
| IR drop at the monitor's pins | 1% | 0.62% (4.3 mV) | `make check-monitor-ir`, r13 | met |
| starting utilization | 66% | 66.74% at placement | `make check-floorplan`, r13 | met |
| aspect ratio | 1:1 to 1:1.3 | 1:1.254 | `make check-floorplan`, r13 | met |
| SLVT share | at most 28% of cells | 1.9% | `make check-slvt`, r13 | met |
| scan | 16 chains, full scan, balanced | 16 chains of 1,626 to 1,627 flops, shift passes | `make check-scan`, r13 | met |
| monitor 40 µm from edges, 5 µm halo, beside the row filter | | 60 µm, no cell within 5 µm, row filter within 30 µm | `make check-monitor`, r13 | met |
| monitor keep-out on M1 to M5 | no signal shape but pin access | none | `make check-monitor`, r13 | met |
| monitor interface timing, both modes | no negative slack | +19.7 ps least (hold out of the monitor, SS); no timed path in shift | `make check-monitor-timing`, r13 | met |
| router markers on signal nets | none | 0 (10 between abutting macros, listed) | `make flow-report`, r13 | met |
| power at the workload | | 239.3 mW, 165.0 mW of it in the macros | sign-off `power`, r13 | recorded |
| DRC, LVS, routing, grid, macros, placement, parasitics, clocks, corners, electrical, crossings, gate-level simulation, equivalence | pass | pass | whole sign-off run, r13 | met |
| hand-off views: LEF, Liberty, SDC and GDS checks | pass | pass | `make check-views`, r13 (runs/views.rst) | met |
| hand-off netlist, SPEF and SDC against sign-off's worst slack, both modes, SS and FF | within 1 ps | within 0.16 ps | `make check-views`, r13 | met |
| timing models against sign-off on 16 ports, SS/TT/FF | within 1% or 1 ps | 13 of 96 figures miss, up to 4.7 ps (`ring_in`, `out_ready` hold) | `make check-views`, r13 | listed in `signoff/pending` |

What is open
------------

Every miss has a row in `signoff/pending`, with its figure and cause.

- Placed setup slack is -45.2 ps against the -42 ps that 5% of the period
  allows, on the forward recurrence of lane 0. Timing closes after the
  clock tree (+17.3 ps) and after routing (+40.0 ps at sign-off).
- Placed hold slack is -6.2 ps against ideal clocks; hold is repaired after
  the clock tree.
- The router's own check counts 10 M4 spacing markers between the
  obstructions of memories that stand side by side; none is on a wire, and
  sign-off's routing and DRC checks pass.
- The IR margin is thin: 2.97% against 3% at the column-state register
  file, which draws 6.6 mW. A second M9 strap over it or wider M8 straps
  would give margin; neither has been tried.
- Sign-off's DRC ran on 242 of the die's 1,209 windows, as it does on every
  run; the other windows were not checked.
- The routed-DEF misreading of `scripts/check_floorplan.py` is fixed. It
  counted fill and decap into utilization (91.01%) and took each wire's
  relative patch for a point near the origin, so that 87,006 wires seemed to
  cross the monitor. It now leaves cells of class CORE SPACER out of
  utilization and judges the keep-out with the code of
  `scripts/check_monitor.py`. `make check-floorplan-routed` passes every
  item on the routed DEF of r13 and on that of its rebuild, with 66.71%
  against 66.74% at placement and no wire over the monitor. The 0.03%
  are netlist cells that timing repair removed (498) or resized after
  placement. The check fails on a copy of the rebuilt DEF with one M3 wire
  planted across the monitor, and `make test-check-floorplan` holds it to
  eight plants in a routed case.
- The block is built at two lanes. At one and three lanes the RTL passes the
  bench runs that have their cases' output (`LANES=N tb/run.sh`), but three
  lanes take 2,048 cycles a tile, above the 1,813 required. Phase A runs four
  group times a tile and phase B takes 2,018 cycles with two up lanes, so
  both would have to change (`runs/lanes.rst`, `signoff/pending`).
- The timing models of `ring_in` are up to 2.1 ps pessimistic in setup and
  1.8 ps optimistic in hold at every corner, and `out_ready`'s hold is 4.7
  ps pessimistic at SS, against sign-off's flat timing (runs/views.rst). The
  netlist, SPEF and SDC reproduce sign-off within 0.16 ps, so the gap lies
  in the models' arcs. The chip should keep 2 ps of hold margin at
  `ring_in` or time the block flat.

Using it
--------

The test command, which continuous integration runs, is:

    make ci

It runs the model checks, the floorplan check on its routed case, the
sign-off command on the sources (lock, design, bench, coverage and mutants),
the flow through placement with the floorplan check, a slack check against
`signoff/pending` and the sign-off command's early run on the placed DEF,
then the flow through detailed routing and the ECO with a check of routed
slack and router markers against `signoff/pending`, the floorplan check on
the routed DEF, the scan shift simulation through every chain, and the
proof of the routed netlist against the RTL, and ends with a line
`N passed, N failed`. From a clean clone of commit 4b222d0, with an empty
HOME, it ended `10 passed, 0 failed` in about 27 minutes. The two floorplan
steps came after that run and have so far been run only on their own.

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
