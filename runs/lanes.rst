Lane counts
===========

The RTL of commit 4d5be9f runs at one, two and three lanes. We ran the
testbench at each lane count, showed that the two-lane design is the frozen
one, and synthesized the other two sizes with the flow's own synthesis
script at the slow corner and 833 ps.

Two lanes unchanged
-------------------

The two-lane netlist of synthesis at 4d5be9f is byte for byte the netlist of
the frozen RTL (``rtl/`` of commit 067dd9d, which main at 7ae477c still
holds). Both were made by ``make synth-frozen synth-lanes2 lanes-same``, and
each gave 668,530 lines with the same checksum. Synthesis gives the same
netlist for the same inputs, so every register, macro, name and gate of the
two-lane design is as it was at the freeze. No equivalence proof was run,
because none is needed for identical netlists.

The comparison was seen to fail once. A copy of the RTL with one more cycle
of lane clock hold (HOLD_CYCLES = LEAD + 67 in the phase A sequencer) was
synthesized in place of the two-lane netlist, and ``lanes-same`` stopped with
"the two-lane netlist differs from the frozen one".

Bench runs
----------

``LANES=N tb/run.sh`` builds the bench with that lane count. The expected
output of each case comes from the model at the same lane count.

==================  ================  =======  ===========  ===========
run                 before (0dba98d)  after    cycles/tile  requirement
==================  ================  =======  ===========  ===========
lanes1_workload     fail              pass     5,120        5,440
lanes1_stalls       not run           pass
lanes1_stalls2      not run           pass
lanes1_core_reset   fail              pass
lanes1_ring_reset   not run           pass
lanes1_ring         pass              pass
lanes1_monitor      not run           pass
lanes3_workload     fail              pass     2,066        1,813
lanes3_stalls       not run           pass
lanes3_stalls2      not run           pass
lanes3_core_reset   fail              pass
lanes3_ring_reset   not run           pass
lanes3_ring         pass              pass
lanes3_monitor      not run           pass
==================  ================  =======  ===========  ===========

The runs of the stalls, resets and monitor cases were added after the fix,
with their cases' output at one and three lanes, and were not run on the RTL
before it. At e6b252e all fourteen runs and the twelve two-lane runs pass
again, and lanes3_workload gives 2,048 cycles a tile.

Before the fix, lanes1_workload stopped on the assertion "tile_done for a half
that is not free" after beats whose pixels 2 and 3 were 0, lanes1_core_reset
had 4,775 beats wrong, and both three-lane frame runs gave beats of the wrong
columns and tags from strip column 4 on. The twelve two-lane runs passed
before and after, at 2,560 cycles a tile.

Three lanes missed their throughput by 253 cycles a tile at 4d5be9f, and by
235 since e6b252e moved the window keep line. This stands in
``signoff/pending``, and the next section gives its causes.

Three-lane throughput
---------------------

We traced where the three-lane tile time goes at 4d5be9f, removed its
waits for window lines, and judged three changes that were put forward to
meet 1,813 cycles. None of the three was built.

A copy of the bench at three lanes printed the cycles at which the phase A
sequencer starts a group time, the filter signals a finished tile, and phase
B loads and ends a tile. It ran lanes3_workload (two stripes of six tiles,
W = 400) and passed with the same 2,066 cycles a tile. The copy is not kept,
because the bench must not reach into the design.

==================================  ================  ================
quantity                            stripe 0          stripe 1
==================================  ================  ================
strips a tile                       56                44
phase B, tile load to tile end      2,018 cycles      1,586 cycles
tile period, group 0 to group 0     2,048 and 2,050   2,048 to 2,129
phase A waits for a band half       2 cycles, every   none
                                    second tile
phase A waits for window lines      none after the    81 cycles, at the
                                    first tile        last group of
                                                      tiles 2 and 3
==================================  ================  ================

The periods are those after the frame's first tile. In stripe 0 a tile is
finished 25 cycles into the next tile's second group time. Phase B loads it a
cycle later and ends it 2,018 cycles after that. The second group time of the
tile two later needs that half and starts 6 cycles after the end, so phase B
and the hand-over hold the period at 2,049 cycles on average, against 2,048
for phase A alone. In stripe 1 phase B is shorter and phase A sets the pace,
apart from the two waits for the window lines of a last group. The figure of
2,066 cycles is the mean of nine tile intervals and holds both waits.

Window keep line
~~~~~~~~~~~~~~~~

The window loader takes line n only while n is below the keep line plus 48,
and the keep line moved at slot 128 of each group time. A three-lane group
needs 38 of the 48 lines, so the loader has at most 10 lines of lead. Each
group moves the need up by six lines, 480 beats, and once the loader has
reached its bound it can take a new line only after slot 128, which leaves
384 cycles of the group time, fewer when warp reads hold the banks. The
trace shows the loader's lead falling from 10 lines at the start of stripe 1
to none at its tile 2.

Commit e6b252e moves the keep line at slot 32 at three lanes. The group
before made its last window read 2L + 8 cycles, 14 at three lanes, after its
last slot, and the earliest write that the new keep line lets through comes
about 37 cycles after that slot. One and two lanes keep slot 128, so the
two-lane netlist stays the frozen one. The bench does not see this hazard.
A keep slot of 2 also passed lanes3_workload, stalls, stalls2 and core_reset,
because a line is written from its left end and a group's last reads lie
towards its right end, so the margin rests on the count above.

With the change lanes3_workload gives 2,048 cycles a tile. The same trace
shows no wait for window lines after the frame's first tile, periods of
2,048 and 2,050 in stripe 0 and 2,048 throughout stripe 1. Phase A's four
group times now set the figure, and phase B's hand-over still adds 2 cycles
at every second tile of stripe 0.

Changes judged
~~~~~~~~~~~~~~

- The two rows of the last group on two lanes, one row each, in 256 cycles.
  This cannot work. The forward and backward recurrences take two cycles, so
  a lane takes a column of its row every two cycles, and a row of 256
  columns takes 512 cycles on any lane. The slot that the missing second row
  leaves free can only hold another row.
- Groups of six rows that run on across the tiles of a stripe, so that tile
  rows 18 and 19 share a group time with rows 0 to 3 of the next tile. Phase
  A would take 1,707 cycles a tile wherever the stripe's 20T rows divide by
  six, as they do in lanes3_workload. The group table would then need each
  row's tile, half and frame row, the warp could no longer take row i of a
  group at r0 + i, the down unit that holds tile row 0 would take weight 0,
  one group time would write both halves, and the tile's end and the band
  check would follow rows instead of groups, all at three lanes alone so
  that the two-lane netlist stays the same. The down pass would round at
  other rows. A one-off script, not kept, that moved the model's rounding to
  the rows where 20t + R is a multiple of six in each stripe changed 876 of
  the 38,400 output pixels of the workload case against ``out_lanes3.hex``,
  each by one level of disparity or confidence at most, and 4,235 of the
  232,960 of case long (65 tiles down one stripe) by as much. The three-lane
  output already differs from the two-lane one in 790 and 3,900 pixels of
  these cases, also by one level at most.
- A third up lane in phase B. A strip is four columns, one output beat a
  row, and an up lane takes two columns, so three up lanes do not divide a
  strip. Four up lanes on two strips at once would take 1,008 cycles a tile.
  The second strip's 16 beats would wait in the output queue until the first
  strip has left, so the queue would need 64 places, twice the present 32,
  for one pair of strips to start while the last pair drains. This gains
  nothing unless phase A is shortened too.

Both of the last two are needed to reach 1,813 cycles, and together they are
larger than the work that was done here, so the row stays open at 2,048.

Synthesis
---------

``make synth-lanes1 synth-lanes2 synth-lanes3`` at 4d5be9f, 4 threads:

======  ========  ==========  ==========  ==========================  =======
LANES   cells     registers   area (µm²)  macros                      slack
======  ========  ==========  ==========  ==========================  =======
1       73,290    20,060      51,699.0    19 (4 warp, 4 row, 2        +55 ps
                                          reorder, 8 band, 1 state)
2       96,641    26,028      72,928.3    29 (8, 8, 4, 8, 1)          +51 ps
3       125,621   34,462      95,257.7    39 (12, 12, 6, 8, 1)        +43 ps
======  ========  ==========  ==========  ==========================  =======

The counts and areas include the macros and the monitor. The slack is synthesis's own
estimate of the layout against the 833 ps clock. The macro counts follow the
plan at each size: 4L warp memories, 4L row buffers, 2L reorder macros, 8
band buffers and one register file. Only the two-lane size has been placed
and routed.

At e6b252e the three-lane size gives 125,486 cells, 34,462 registers,
95,248.9 µm² and +44 ps, and ``make synth-lanes2 lanes-same`` again gave
668,530 equal lines.
