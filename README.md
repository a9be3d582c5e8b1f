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

![Routed layout, run r11](runs/havelock_tdr_routed.png)

The block is **not signed off**. The RTL, its testbench and the flow are
complete at full size, and the RTL is frozen. The block routes and closes
timing in both modes, and a whole sign-off run on the routed layout failed
on static IR drop, which is open (see below).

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

Figures come from the ECO'd layout of r11 (commit 8214e4b, RTL 067dd9d)
and from the whole sign-off run on r10 (commit 2a4092c, same RTL) unless a
row names another; records are in runs/, the sign-off run in
runs/signoff.rst.

| target | limit | measured | run | state |
|---|---|---|---|---|
| tile time at 2 lanes, sustained | 2,720 cycles (5,440/lanes) | 2,560 cycles | sign-off `bench`, r10 run | met |
| bench on the RTL | every run passes | 16 of 16 items pass | sign-off `bench`, r10 run | met |
| mutants | the sign-off bar | 90% killed | sign-off `mutants`, r10 run | met |
| RTL lines / branches covered | 90% / 90% | 99.9% / 99.8% | sign-off `coverage`, r10 run | met |
| setup and hold after routing, both modes, SS/TT/FF | no negative slack | sign-off: setup +66.6 ps, hold +4.8 ps (r10); flow: setup +43.1 ps, hold +11.0 ps (r11) | sign-off `slack`; `make flow-report` | met |
| placed setup slack | within 5% (-42 ps) | -70.3 ps (forward recurrence, lane 0) | r11 placement | listed in `signoff/pending` |
| starting utilization | 66% | 66.74% at placement | `make check-floorplan`, r11 | met |
| aspect ratio | 1:1 to 1:1.3 | 1:1.254 | `make check-floorplan`, r11 | met |
| SLVT share | at most 28% of cells | 2.5% | `make check-slvt`, r10 and r11 | met |
| scan | 16 chains, full scan, balanced | 16 chains of 1,626 to 1,627 flops, shift passes | `make check-scan`, r11 | met |
| monitor 40 µm from edges, 5 µm halo, beside the row filter | | 60 µm, no cell within 5 µm, row filter at 5 µm | `make check-monitor`, r11 | met |
| monitor keep-out on M1 to M5 | no signal shape but pin access | none | `make check-monitor`, r11 | met |
| monitor interface timing, both modes | no negative slack | +32.9 ps least (hold, FF) | `make check-monitor-timing`, r10 | met |
| router markers on signal nets | none | 0 | `make flow-report`, r11 | met |
| sign-off DRC, LVS, routing, grid, macros, placement, parasitics, clocks, corners, power, gate-level simulation, equivalence | pass | pass | whole sign-off run, r10 | met |
| static IR drop per rail | 3% | 36.5% at a memory column; cells away from the macros under 2% | sign-off `ir`, r10 | **open** |
| IR drop at the monitor's pins | 1% | 5.9% | `make check-monitor-ir`, r10 | **open** |
| port buffers | every data port | `prev_valid` unbuffered on r10; put back on r11 | sign-off `electrical`, r10 | fixed, not rerun whole |
| crossings | every crossing listed | entry corrected; passes alone on r11 | sign-off `crossings` | fixed, not rerun whole |
| whole sign-off run, both modes | SIGNOFF PASS | SIGNOFF FAIL (25 passed; crossings, ir, electrical, record) | r10 | **open** |

What is open
------------

Every miss has a row in `signoff/pending`, with its figure and cause.

- Static IR drop. The mesh keeps M8 off the macros, so the M9 straps over
  memory columns and over the channels between the tall memories are fed
  only from their ends. The monitor's supply pins are one M4 track high and
  lie 0.8 µm off their straps. The fix (M8 over the macros, taller monitor
  supply pins centred under the straps) is written up in runs/signoff.rst
  and has not been run.
- No whole sign-off run has been made on r11, so the fixes of the port
  buffers and the crossing entry are confirmed by the flow and by a
  crossings-only run, and `runs/signoff.csv` has no record row yet.
- `make signoff` has not yet been run end to end. Its steps were run one by
  one on r10 and r11.
- The RTL is correct at two lanes only. It elaborates and synthesizes at one
  and three lanes, but the group counter cannot count ten groups at one lane,
  and at three lanes groups straddle tiles and strips of six columns do not
  form 4-pixel beats.

Using it
--------

The test command, which continuous integration runs, is:

    make ci

It runs the model checks, the sign-off command on the sources (lock, design,
bench, coverage and mutants), the flow through placement with the floorplan
check, a slack check against `signoff/pending` and the sign-off command's
early run on the placed DEF, then the flow through detailed routing and the
ECO with a check of routed slack and router markers against
`signoff/pending`, the scan shift simulation through every chain, and the
proof of the routed netlist against the RTL, and ends with a line
`N passed, N failed`.

`make signoff` rebuilds the layout to the GDS with its ECO, checks the
committed supply landings against it, runs the whole sign-off command and
every check of the project's own, and writes one line a step to
`build/checks/signoff.txt`; the sign-off report goes to
`build/signoff/havelock_tdr`. `make views` writes the hand-off views (GDS,
LEF, netlist, SPEF, Liberty at SS, TT and FF, SDC of both modes, the
monitor's views and the landings) to `build/views`.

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
| views/ | the aging monitor's LEF and Liberty, with their generator in scripts/ |
| scripts/ | own checks and generators |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface notes, integration notes, design review, monitor note |
| runs/ | the run table, run records and layout pictures |
