Placement timing at 833 ps
==========================

These runs took the block from the first placement to its present RTL, all at
the slow corner with ideal clocks, scan flops, clock gates, the 5% derate and
25 ps of uncertainty, under the full functional constraints. The figures come
from the placed database with parasitics estimated from placement. Each run is a
row of the run table in this folder, trials marked t. Cells are the placed
standard cells less the taps and macros, and the DRC column is the legality
check of detailed placement.

Starting point
--------------

The first placement of the committed RTL missed by 224 ps (TNS -3,070 ps).
Three kinds of path failed:

- Port paths with logic behind the pin: ``out_ready`` into the strip credits
  (-60 ps) and into the output register (-37 ps), ``prev_valid`` into the
  previous-frame counters, and the reset gates of the four handshake ports.
- Arithmetic that synthesis had sized to just fit the clock, which placement
  then pushed over: the forward recurrence's x term (-128 ps), its loop
  (-86 ps), phase B's up recurrence (-36 ps), the fusion's decay product.
- Wires across the die: the warp lane's flow register to its window column
  (-72 ps), with 400 ps of buffers that went round the band macros.

A typical line from the loop shows the full-adder cells that most of these
paths ran through::

    3    7.62  244.60  400.61 v _109972_/SN (FAx1_ASAP7_75t_L)

Causes and fixes
----------------

We fixed one cause per commit and placed again after each group of fixes.
The bench passed before every run.

- Port paths: the output queue has a skid register and a prefetched head
  register, so ``out_ready`` only moves the output register and the skid
  flag, and credits return from a register a cycle later. The queue's read
  pointer is one-hot. ``prev_valid`` reaches the previous-frame counters only
  as a select, the line advancing from a registered event. The window loader
  takes its queues' room from registers and pushes from registers.
- Recurrences: the x term is built in carry-save form over its two cycles,
  the loops use five radix-4 rows instead of eight (three compressor levels
  instead of four), and the weight and the digits are copied per channel and
  per half row to keep their fan-out near ten. Both recurrence modules share
  this form.
- Other arithmetic: a non-restoring divider with no select after its adder,
  the fusion products split into partial products, the frame size and the
  clamps of the warp split or made parallel.
- Long wires: each window macro registers its access beside it (the warp's
  latency grows from 12 to 13 cycles), phase B registers the band word after
  the 8:1 select (capture at stage 2l + 4), the up lane decodes its row select
  into one-hot registers, ``frame_done`` is registered on its way west, and
  each fusion unit keeps its own copy of the decay and threshold.
- Synthesis aims at 90% of the period. Its estimate counts wires by fan-out
  alone, so it built adders and fan-out trees to just fit 833 ps; with the
  aim the core clock paths of run 9 had 1.3 ps to spare, for 0.7% more cells.

One fix was taken back: a plain register stage in the warp lane, meant to
carry the wire from the reorder banks, was placed next to the register before
it, and the wire moved into the clamp (run 10). A similar stage after the
warped pixel (run 12) was not kept either.

Results
-------

=======================  ========  ========  ===========  ===========  =========  =======  ==========
run                      WNS (ps)  TNS (ps)  reset gates  other paths  hold (ps)  cells    area (um2)
=======================  ========  ========  ===========  ===========  =========  =======  ==========
1, first placement       -223.6    -3,069.8  -223.6       -127.8       -4.8       102,890  75,583
17, present RTL          -122.5    -633.2    -122.5       -86.9        -6.2       105,627  76,572
t8, reset pin north      -294.7    -2,770.9  -73.9        -294.7       -8.5       105,739  76,577
t9, no full-adder cells  -212.1    -1,837.1  -212.1       -48.5        -6.2       120,389  77,975
=======================  ========  ========  ===========  ===========  =========  =======  ==========

Other paths are those of the core clock without the reset gates. In run 17
the worst paths are the four reset gates (-123 to -90 ps), then the fusion's
last add (-87 ps), built as a ripple of full-adder cells, and the forward loop
(-45 ps), whose compressor levels placement pulled apart with 20 fF wires.
SLVT is 1.5% of the cells.

Reset ports
-----------

``core_rst_n`` must reach ``match_ready`` and ``flow_ready`` on the west edge
and ``prev_ready`` and ``out_valid`` on the east edge within a cycle less the
port budget (418 ps east, 458 ps west), through the synchronizer and the gate
after each ready register. From its pin on the south edge, 104 um from the
west corner, ``out_valid`` is 507 um away, and placement buffers the wire to
the synchronizer at 1.3 to 1.8 ps/um. Run 17::

     10.7   core_rst_n (in)
    286.9   _150002_/Y (OA222x2_ASAP7_75t_SL)    test-mode select after the synchronizer
    515.8   output948/Y (BUFx6f_ASAP7_75t_SL)    out_valid, required 418.0

No RTL change shortens that wire. Gating the readies with the raw pin would
break the sign-off rule that the raw reset reaches only synchronizers. With
the pin over the band channel nearest the middle of the north edge, the reset
gates reached -62 to +40 ps (t6) and -15 to +67 ps (t7), but the pin plan and
the floorplan check put it on the south edge, so we left it there.

Not done or not checked
-----------------------

- The same RTL placed once only: placement takes no seed, and each change of
  the netlist moved the worst core clock path by up to 150 ps. Over runs 14
  to 17 the core clock paths without the reset gates ranged from -144 to
  -7 ps. Barring the full-adder cells in synthesis did not settle this (t1,
  t3, t9) and added 14% more cells.
- Hold is not repaired before the clock tree; the -6 ps are the SRAM inputs'
  50 ps hold against ideal clocks.
- The drop counter of the frame control (-56 to -61 ps in runs 4 and t5) sits
  behind the drop decisions of the stream inputs in the same cycle; it needs
  a registered drop pulse in the frame control, which we did not change.
- Equivalence, the mutant runs of sign-off and the clock tree stage were not
  run on these changes.

Round two
---------

With the reset ports under their two-cycle bound, we placed the same RTL
again as run 18. The ports passed, but the forward loop of lane 0 went from
-45 to -146 ps, and two paths from the front sequencer into the window
loader failed. Each of the next fourteen runs fixed the worst causes that
the run before had shown, one cause per commit, and the bench passed before
every run. Runs 31 and 32 meet every path, run 32 with 25 ps at its worst.

Failing paths
~~~~~~~~~~~~~

Most failures were a register placed between two groups of logic, with the
wire landing in whichever cycle had the least to spare:

- Forward recurrence (runs 18, 22, 25). The row passes of each lane sit on
  both sides of the lane's row buffer stack, and the loop's registers were
  pulled towards the outside loads. In run 18 the y register, which also
  fed the row buffer's store, was placed 27 um from the digit registers and
  the full-adder cells between them drove long wires. In runs 22 and 25 the
  wire moved to the add cycle in front of the output register::

      1    6.43  271.68  753.14 v _147571_/SN (FAx1_ASAP7_75t_R)      run 18, loop
      1   18.61   63.32  509.95 v load_slew13775/Y (BUFx3_ASAP7_75t_R)  run 25, add to y
      1   18.78  110.38  620.34 v load_slew13776/Y (BUFx3_ASAP7_75t_R)

- Shared control registers far from their loads: the window keep test
  behind ``win_keep_seq + 48`` (-89 ps, run 18), the band writer's half
  register in front of all eight macro selects (-68 ps, run 19), phase B's
  returned credit (-54 ps, run 20), ``first_frame`` at the warp lane's
  previous-pixel select (-28 ps, run 20), the warp control's bound
  registers at both lanes' clamps (-22 ps, run 26) and the fusion's weight
  with 14 loads a bit (-12 ps, run 24).
- Unit reset trees ending in a load select (runs 22, 27, 29, 30): the band
  write data, the phase A sequencer's clear with ``frame_start``, the warp
  lane's previous pixel and the row filter's loop copy, each 350 to 700 ps
  behind its unit's reset register.
- Reset synchronizer (runs 20, 24). With the unit reset registers placed by
  their units, the synchronizer went 590 ps from the pin in run 20, and the
  one-cycle path from ``core_rst_n`` through its test-mode select into
  ``front_rst`` missed by 197 ps. When it stayed near the pin, its register
  was 250 ps of wire from ``out_valid`` on the east edge (-3.6 ps, run 24)::

      1    1.78   38.01  652.85 ^ _151241_/Y (OA222x2_ASAP7_75t_SL)
                   1.14  998.31 ^ front_rst$_DFF_P_/D (SDFHx2_ASAP7_75t_SL)

- Arithmetic split unevenly: phase B's offset took its last compressor
  level and the 29-bit add in one cycle (-40 ps, run 28) with 154 ps spare
  in the cycle before. The x term of the other recurrences had the same
  split (+17 ps in a down unit, run 31).

Fixes
~~~~~

- Recurrence: the row passes feed their loop from a copy of y with no other
  load, and the output has its own copy of the sum and carry words and its
  own add. The output copies load with a sample and hold between samples,
  so y loads every cycle with the same values as before and its add has no
  select behind it. The down chain keeps its outside p. These copies cost
  about 1,750 cells.
- Shared registers: the loader registers the keep bound and the keep test,
  which looks at the line of the next cycle and so stays exact as the line
  advances. The band writer registers a chip enable per half and bank.
  Phase B registers the returned credit beside its counter. Each warp lane
  keeps a copy of ``first_frame`` and its own bound registers, and each
  fusion partial product its own weight copy.
- Reset trees: the band write data, the phase A sequencer, each warp lane
  with its fusion, and each row filter reset from a local register copy of
  their unit's reset, a cycle later than the unit. The lanes' clocks run
  through the reset, so the lanes see it as before.
- Synchronizer: the unit reset registers load from one register behind the
  synchronizer. The east gates first took a doubled last stage of the
  synchronizer (run 25); since the crossing rules ask for a plain two-stage
  chain, they now have a core reset synchronizer of their own beside the
  east edge (runs 30 and 31), which may release a cycle apart from the main
  one while every ready is still low.
- Phase B's offset and the other recurrences' x term have all four
  compressor levels before their register, and the add alone after it.
- Also the frame control counts dropped beats from registered
  ``match_drop`` and ``flow_drop``, and the loader's count of loaded lines
  loads a successor formed a cycle before.

Results
~~~~~~~

===================  ========  ========  =========  =======  ==========
run                  WNS (ps)  TNS (ps)  hold (ps)  cells    area (um2)
===================  ========  ========  =========  =======  ==========
18, start of round   -146.4    -1,344.3  -6.0       105,537  76,566
21                   -3.5      -4.5      -8.7       106,498  76,670
23                   -9.3      -23.5     -5.9       107,856  76,958
25                   -205.8    -987.2    -6.1       107,022  76,936
29                   -101.1    -891.1    -6.4       106,809  76,937
30                   -9.3      -43.1     -5.9       107,639  77,017
31                   +17.4     0         -6.4       106,907  76,982
32, present RTL      +25.3     0         -6.6       106,320  76,711
===================  ========  ========  =========  =======  ==========

The other runs are in the run table. In run 32 the worst path is the last
stage of phase B's divider (+25 ps), the only endpoint with less than
30 ps. The fusion follows (+43 ps), then the port gates (+56 ps or more).
The paths from the reset pin have 124 ps or more, and the recurrences 57 ps
or more. Hold is the SRAM inputs' 50 ps against ideal clocks, as before.
The cells grew by 0.7% over run 18.

Changes a reader of the specification needs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No unit latency changed, and no value at a unit's output changed in the
cycles where it is valid. These timings did:

=================  ==========================================================
item               change
=================  ==========================================================
unit resets        A core cycle later at entry and release, because the unit
                   reset registers load from a register behind the
                   synchronizer.
local resets       The phase A sequencer, each warp lane with its fusion,
                   each row filter and the band write data follow their
                   unit's reset a cycle later still.
east port gates    ``prev_ready`` and ``out_valid`` are gated by a second
                   core synchronizer, which may release a cycle apart from
                   the first.
keep line          A rise of ``win_keep_seq`` reaches the loader's take two
                   cycles later, which can only delay a beat.
credits            Phase B's credits return a cycle later, so a strip start
                   and the frame end that waits for all credits can come a
                   cycle later.
dropped beats      ``input_dropped`` counts each drop a cycle later.
first frame        The warp lane's select sees ``settings.first_frame`` a
                   cycle later, long before a frame's first pixel.
=================  ==========================================================

Not done or not checked
~~~~~~~~~~~~~~~~~~~~~~~

- The spread between runs stays about 100 ps for a small netlist change:
  runs 22, 25 and 27 each showed a path that had met with margin in the run
  before. Run 32 is one placement, with 25 ps at its worst, a little short
  of the 30 ps we aimed for.
- The forward recurrences straddle the row buffer stacks. A placement
  region for each lane's row filter would keep the loops on one side, but
  that is a change of the floorplan, which we did not make.
- The clock tree, routing, equivalence and the mutant runs of sign-off were
  not run on these changes. The bench and the four-state reset check
  passed on every change.
