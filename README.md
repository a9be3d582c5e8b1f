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

![Routed layout, run r9](runs/havelock_tdr_routed.png)

The block is **not signed off**. The RTL, its testbench and the flow are
complete at full size. The block routes and closes timing in both modes, and
CI proves the routed netlist equal to the RTL. A whole sign-off run, IR drop
and LVS are still open (see below).

Targets and results
-------------------

Figures come from commit 305cb08 (the RTL of placement run 32 with the
back end of routing run r9) unless a row names another; each row names the
run that made it (records in runs/).

| target | limit | measured | run | state |
|---|---|---|---|---|
| tile time at 2 lanes, sustained | 2,720 cycles (5,440/lanes) | 2,560 cycles | bench `workload` | met |
| bench on the RTL (12 runs) | every run passes | 12 of 12 pass | sign-off `bench` | met |
| mutants, all modules / control | 26 of 30 / 14 of 20 | 27 of 30 / 18 of 20 | sign-off `mutants` (commit 305cb08 RTL) | met |
| RTL lines / branches covered | 90% / 90% | 99.9% / 99.8% | sign-off `coverage` (same run) | met |
| placed setup slack, slow corner, 833 ps | within 5% (-42 ps) at placement; 0 at sign-off | +25.3 ps, TNS 0 (hold -6.6 ps before the clock tree) | runs/placement_timing.rst, run 32 | met at placement |
| starting utilization | 66% | 65.98% | runs/first_synthesis.rst | met |
| aspect ratio | 1:1 to 1:1.3 | 1:1.254 (core 378 x 301.32 µm) | `make check-floorplan` | met |
| SLVT share | at most 28% of cells | 1.5% | `make check-slvt` | met |
| scan | 16 chains, full scan, balanced within 2% | 16 chains of 1,628 to 1,629 flops, shift passes | `make check-scan` | met at placement |
| monitor at least 40 µm from the edges, 5 µm halo | | 60 µm, no cell within 5 µm | `make check-monitor` | met at placement |
| monitor interface timing, both modes | no negative slack | 46.5 ps least (placed, estimated parasitics) | `make check-monitor-timing` | met at placement |
| synthesized cells | about 80,000 (limit 160,000) | 96,465 (106,320 placed, 14,320 taps) | runs/first_synthesis.rst, run 32 | 21% over the estimate |
| setup and hold after routing, both modes, both corners | no negative slack | setup +55.9 ps, hold +11.8 ps after the ECO (+4.5 ps before it); sign-off's slack check read +41.3 ps and +11.5 ps | runs/routing.rst, r9 | met, not yet in a whole run |
| router markers on signal nets | none | 0 | runs/routing.rst, r9; CI | met |
| sign-off layout and timing checks (placement, macros, grid, routing, parasitics, slack, clocks, electrical, DRC deck) | pass | pass on the ECO'd layout of r9 | runs/routing.rst | met, not yet in a whole run |
| static IR drop, block / monitor pins | 3% / 1% | 4.07% from the flow's own analysis with default sources; sign-off's not run | runs/routing.rst | open |
| equivalence of the routed netlist with the RTL (scan_en low) | proved | proved in 43 s | CI `make equiv` | met |
| LVS, power, gate-level simulation, crossings | pass | not run | | open |
| whole sign-off run, both modes | SIGNOFF PASS | not run | | open |

What is open
------------

Every miss that CI meets has a row in `signoff/pending`, with its figure and
cause. Beyond those:

- No whole sign-off run has been made. Sign-off's IR drop, LVS, power,
  gate-level simulation, equivalence, structure and crossing checks have not
  been run. The project's own proof of the routed netlist against the RTL
  (`make equiv`) runs in CI; it leaves scan mode to `make check-scan`.
- Static IR drop reads 4.07% in the flow's own analysis against the 3%
  budget, before the pad landings of the plan are given as sources; the
  monitor's own strap pair and its 1% at the pins are not built or judged.
- The router runs signal wires over the monitor's pin row on M2 to M5, which
  the monitor keep-out check (`make check-monitor CHECK_DEF=...`) reports on
  the routed layout.
- About 8,900 hold buffers stand mostly in front of the memory inputs.
- The RTL is correct at two lanes only. It elaborates and synthesizes at one
  and three lanes, but the group counter cannot count ten groups at one lane,
  and at three lanes groups straddle tiles and strips of six columns do not
  form 4-pixel beats.
- RTL freeze has not been declared.

Using it
--------

The test command, which continuous integration runs, is:

    make ci

It runs the model checks, the sign-off command on the sources (lock, design,
bench and mutants), the flow through placement with the floorplan check, a
slack check against `signoff/pending` and the sign-off command's early run on
the placed DEF, then the flow through detailed routing and the final report
with a check of routed slack and router markers against `signoff/pending`,
and the proof of the routed netlist against the RTL, and ends with a line
`N passed, N failed`. It takes about 15 minutes.

Other targets: `make synth floorplan place` (each stage restarts only when its
inputs change; results under `build/flow`), `make cts route finish` and
`make eco` for the back end (`make flow-report` prints each stage's
figures), `bash tb/run.sh [run ...]` for the testbench in
Verilator, `make sim` for it in the four-state simulator, `make check-*` for
the project's own checks, `python3 model/gen_cases.py` to regenerate the test
vectors, and `signoff run signoff/havelock_tdr.toml` for a
sign-off run on the routed layout.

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
| views/ | the aging monitor's LEF and Liberty, with their generator in scripts/ |
| scripts/ | own checks and generators |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface notes, integration notes, design review, monitor note |
| runs/ | the run table, run records and layout pictures |
