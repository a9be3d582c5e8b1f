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
loader failed. The next five runs each fixed the worst causes that the run
before had shown. Each fix is a commit of its own, and the bench passed
before every run.

Failing paths
~~~~~~~~~~~~~

- Forward loop (run 18, -146 ps). The lane's other three row passes met the
  same loop with 95 to 115 ps. Here the y register, which also feeds the row
  buffer's store and the pass output, was placed 27 um from the digit
  registers, and the full-adder cells between them drove long wires::

      1    6.43  271.68  753.14 v _147571_/SN (FAx1_ASAP7_75t_R)

- Window keep test (run 18, -89 ps into the loader's beat, -41 ps into the
  previous-frame buffer). The take waited on ``win_keep_seq + 48`` and a
  17-bit compare, then fanned out across the warp unit.
- Band macro address (run 19, -68 ps). One half register of the band writer
  decoded the select of all eight macros along the north edge.
- Reset into the unit resets (run 20, -197 ps). The synchronizer was placed
  590 ps from the pin, and the path from ``core_rst_n`` through its
  test-mode select into ``front_rst`` has one cycle::

      2    7.34   45.72  587.16 v load_slew14723/Y (BUFx4f_ASAP7_75t_R)
      1    1.78   38.01  652.85 ^ _151241_/Y (OA222x2_ASAP7_75t_SL)
                   1.14  998.31 ^ front_rst$_DFF_P_/D (SDFHx2_ASAP7_75t_SL)

- Phase B credits (run 20, -54 ps), with 330 ps of wire from the output
  queue's ``beat_sent`` register, and the warp lane's ``prev_px`` select
  behind ``first_frame`` from the frame control (-28 ps).
- Forward loop add (run 22, -75 ps). With its own copy of y, the loop's add
  drove both copies, and the wire to the output's copy sat in the add cycle::

      1   21.56   57.24  556.65 v load_slew13606/Y (BUFx3_ASAP7_75t_R)
      2   22.88   88.81  757.89 ^ _160008_/Y (OR2x2_ASAP7_75t_L)

- Band write data (run 22, -39 ps). The filter's reset and the banks' load
  enables met at all 1,024 write data registers.

Fixes
~~~~~

- The row passes feed their loop from a copy of y with no other load, and
  the output has its own copy of the sum and carry words and its own add.
  The wire to the output's loads now starts at the end of the compressor
  cycle, which has about 100 ps to spare. The down chain keeps its outside
  p. These copies cost 1,750 cells.
- The loader registers the keep bound and the keep test. The test looks at
  the line of the next cycle, so it is exact when the line advances.
- The band writer registers a chip enable for each half and bank, and its
  write data registers reset from a local copy of ``rst``.
- Each warp lane keeps a copy of ``first_frame``, phase B registers the
  returned credit beside its counter, and the frame control registers
  ``match_drop`` and ``flow_drop`` before the dropped-beat counter.
- The loader's count of loaded lines loads a successor formed a cycle before.

Results
~~~~~~~

===================  ========  ========  =========  =======  ==========
run                  WNS (ps)  TNS (ps)  hold (ps)  cells    area (um2)
===================  ========  ========  =========  =======  ==========
18, start of round   -146.4    -1,344.3  -6.0       105,537  76,566
19                   -67.8     -109.5    -6.5       106,235  76,657
20                   -197.4    -505.8    -6.5       106,366  76,678
21                   -3.5      -4.5      -8.7       106,498  76,670
22                   -75.3     -290.9    -6.3       106,106  76,674
23, present RTL      -9.3      -23.5     -5.9       107,856  76,958
===================  ========  ========  =========  =======  ==========

In run 23 the worst paths are the warp lane's column clamp (-9 ps, from
``column_2`` through a 13 fF wire into the compare), the previous-frame port
counters behind ``prev_valid`` (+0.2 ps) and the lane's position registers
(+1 to +5 ps). The four port gates have 57 ps or more from the
synchronizer, the paths from the reset pin 100 ps or more, and the row
passes 13 ps or more. Hold is the SRAM inputs' 50 ps against ideal clocks,
as before.

Changes a reader of the specification needs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A rise of ``win_keep_seq`` reaches the loader's take two cycles later.
  It can only delay a beat.
- Phase B's credits return a cycle later, so a strip start and the frame
  end that waits for all credits can come a cycle later.
- ``input_dropped`` counts each drop a cycle after the drop.
- The warp lane's first-frame select sees ``settings.first_frame`` a cycle
  later, long before the first pixel of a frame.
- No unit latency changed.

Not done or not checked
~~~~~~~~~~~~~~~~~~~~~~~

- The spread between runs is still about 100 ps for a small netlist change:
  runs 20 and 22 each showed a path that had met with margin in the run
  before. We did not reach the aim of +30 ps in one run.
- The reset synchronizer is placed between the pin on the south edge, the
  four port gates on the west and east edges and the five unit reset
  registers. In run 20 it went 590 ps from the pin, and the one-cycle path
  from ``core_rst_n`` into the unit resets missed by 197 ps. No RTL change
  was made for it; it met with 68 ps or more in runs 21 to 23.
- The port gate on ``out_valid`` had 4.7 ps in run 21, from the
  synchronizer's register through 40 fF of wire.
- The clock tree, routing, equivalence and the mutant runs of sign-off were
  not run on these changes.
