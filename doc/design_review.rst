Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and saw only the requirements and the plan. Each finding below came with a
failing case; the plan was fixed, and the fix is in the specification. The last
column names the test or run that covers it. A second review of the plan
brought the findings S1 to S3, which we took the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two lanes, group 1: vertical weights formed left to right in one group
       time are used right to left in the next, and no word or bank could
       hold them.
     - serious
     - The row buffer keeps luma; every pass computes its own weights from
       luma, the first row of a group from the previous guide line in the
       column state.
     - bench runs ``workload`` and ``stalls``: luma edges inside groups and
       at every group boundary, checked bit-exact against the model
   * - R2
     - First frame, c = 3, d = 1000: C halved to 1 gives 1500. c_n = 1,
       c_w = 2, d = 4095: the quotient rounds to 4096 and wraps to 0.
     - serious
     - N and C keep every bit (21 bits in the passes); the divide saturates
       at 4095; C = 0 gives 0 and 0.
     - bench run ``divide``; model check ``test_divide_limits``
   * - R3
     - The monitor's M4 pins lie under an M1 to M5 blockage over the whole
       outline, so no via can reach them.
     - serious
     - The monitor LEF blocks M1 to M5 below the pin row only; the keep-out
       check allows access vias on the pins.
     - routing runs r10 and r11 (every net routed, no router marker at the
       monitor) and ``make check-monitor`` on their ECO'd layouts, which
       pass once the LEF also closes M6 and leaves two tracks round each pin
       (runs/signoff.rst); on r21, the released layout, no router marker at
       all and ``make check-monitor`` passes in ``make signoff``; on r42,
       routed with obstructions on M4 and M5 over the LEF's openings above
       the supply pins, ``make check-monitor`` passes on the development
       build (runs/release_1_4.rst)
   * - R4
     - Monitor midway between two landings reads 1.2 to 2.5% drop against 1%.
     - serious
     - Landings modelled as 16 µm pads at a 50 µm pitch; the monitor sits
       under a landing with its own strap pair.
     - sign-off's ``ir`` check with the pad landings as sources
       (``signoff/havelock_tdr.landings.toml``) and ``make
       check-monitor-ir``: on r10 5.9% at the monitor's pins and 36.5% at a
       memory column (runs/signoff.rst); after the grid changes of r13
       (supply pins of seven bars, each with its own via stack, and M8
       straps between the memories' supply bars) 0.62% at the monitor's
       pins and 2.97% at worst (runs/ir.rst); on r21, with M8 on every rail
       midpoint off the memories, 0.62% at the monitor's pins, 1.85% on VDD
       and 2.65% on VSS (runs/closure.rst)
   * - R5
     - A ring write completes, then core_rst_n pulses and the write is
       repeated; a ring reset alone makes a toggle edge with half-reset data.
     - serious
     - Toggles and held request and reply words change only on an access
       (cleared only while both sides are in reset); each side acts on an
       edge only while neither side is held; the slave drops an outstanding
       request and answers with an error.
     - bench runs ``core_reset`` and ``ring_reset``: each reset alone in
       mid-frame, with the streams on offer in the first core cycle after a
       core reset and a ring access in the first ring cycle after each reset
   * - R6
     - ``match_ready`` launched high just before core_rst_n falls lets one
       more transfer complete at the next edge, and the beat is lost.
     - serious
     - Every ``_ready`` and ``out_valid`` is gated by the reset
       synchronizer's output after its register. The gate's path crosses the
       block within 1,666 ps of the pin, so the drop reaches the sources
       within two core cycles of the fall, and the integration notes give
       the sources their rule.
     - bench run ``core_reset`` (assertion on every stream port, with no
       wire delay); the bound in the functional constraints, timed at
       placement
   * - R7
     - Three lanes: a group straddling two tiles writes band bank 0 while
       phase B still reads it.
     - serious
     - Rows 0 and 1 are never written; a half goes back to phase A only when
       phase B has finished with it.
     - bench runs ``lanes3_workload``, ``lanes3_stalls`` and
       ``lanes3_core_reset`` (``LANES=3 tb/run.sh``); the last group of a
       tile at three lanes holds rows 18 and 19 only and straddles nothing
   * - R8
     - Lanes 0 and 1 read rows 0 and 2 of one reorder bank in one cycle.
     - minor
     - Each row reads a whole beat into a register, once every 8 cycles.
     - RTL assertion of one access a cycle at every reorder bank, in every
       bench run
   * - R9
     - Column-state fields straddling words needed 39 writes in 32 cycles.
     - minor
     - One 34-bit stream, packed and written as whole words.
     - bench runs against the model (the column state is checked through the
       output); no assertion on the write port
   * - R10
     - The backward pass could read columns 255 to 248 before the forward
       pass wrote them.
     - minor
     - It starts exactly the forward latency after the slot, and both run
       without stalls inside a group time.
     - bench runs against the model; RTL assertion that a row buffer never
       sees a forward write and a backward read in one cycle
   * - R11
     - The logic budget assumed 50 ps clock-to-output; the scan flop takes
       77 to 94 ps at the slow corner.
     - minor
     - Stages are sized to about 650 ps of logic.
     - placement run 32: +25.3 ps at the slow corner
   * - R12
     - SRAM hold buffers (up to 18,000) were missing from the cell and
       channel budgets.
     - minor
     - Counted in the estimate and the channels; SRAM clock pins on the
       register tree.
     - first synthesis (93,847 cells); routing run r9: about 8,900 hold
       cells, hold +11.8 ps after the ECO
   * - R13
     - 2 stripes of 4 tiles read 3,000 cycles a tile because of fill.
     - minor
     - The workload runs 12 tiles across a stripe change and reports the
       steady interval.
     - bench run ``workload`` (``FIGURE cycles_per_tile``)
   * - R14
     - The locked cell count is twice the estimate.
     - none
     - No change: it is a ceiling against a runaway synthesis.
     - cell count of the first synthesis (runs/)
   * - S1
     - Flat luma, w = 240/256, constant disparity 2,000: C held in whole
       counts sticks 8 above its input and the output reads 1,765.
     - serious
     - N and C are carried at 21 bits in every pass, 8 bits below the 13
       that a narrow word stores, and rounded only where stored.
     - bench run ``flat``; model check ``test_flat_disparity``
   * - S2
     - An odd number of accesses leaves the request toggle at 1; a core reset
       clears the core's last-seen toggle and the last write runs again.
     - serious
     - The last-seen toggles follow their synchronizers in every cycle and an
       edge is acted on only while neither side is held; the toggles and held
       words are cleared only while both sides are in reset.
     - bench run ``core_reset``, passes 1 and 2: a core reset alone in
       mid-frame right after a write, at toggle 1 and at toggle 0, and the
       first access in the first ring cycle after it; bench run
       ``ring_reset``: a ring reset alone right after a write at both toggle
       values, in mid-frame and after a core reset that undid the write
   * - S3
     - A core reset near a frame end leaves match one frame ahead of flow, and
       every later frame pairs the wrong flow.
     - serious
     - After a core reset every ready stays low until software sets START,
       having restarted all sources at one frame's first beat.
     - bench run ``core_reset`` (reset at a frame boundary)

Band read chain
---------------

The distributed band read select (Band buffers in the plan) was reviewed the
same way before it went into the layout: a reviewer with no part in it, given
the requirements, the plan and the change, worked the last read of a half
against its release, the hand-over between tiles, a stall of the output
queue, a reset in the middle of a strip, scan shift and the builds at one and
three lanes through the RTL. The hand-over, the reset and the lane builds
showed no fault. The findings:

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The output queue's 32 credits cover two strips, and each credit comes
       back a cycle after its beat leaves the port. The chain's 3 cycles made
       that loop one cycle longer than two strip times, so every second
       strip waited a cycle: 288 cycles of waiting over 600 strips with
       ``out_ready`` always high, and 2,055 cycles a tile at three lanes
       against 2,048.
     - minor
     - The queue holds 36 beats, and its write pointer wraps at its depth.
     - bench run ``workload``; ``LANES=3`` run ``lanes3_workload``
       (``FIGURE cycles_per_tile`` back at 2,048)
   * - B2
     - The change's first commit held no stage in the channels, and the
       channels' budget took no stage register or select into account.
     - serious
     - Regions in the floorplan hold each stage at its pair, and the global
       route is judged with them (runs/band_select.rst).
     - CI flow through detailed routing, ``grt_overflow`` in the routed check
   * - B3
     - The half's release was moved 3 cycles later for a last read of bank
       3, but a strip's last reads are always of bank 0, which the chain
       does not delay. The 3 cycles only delayed phase A.
     - minor
     - Release 4 cycles after the last strip, as before; the plan gives the
       reason.
     - the assertions of B4 in every bench run
   * - B4
     - The first assertion fired only when a phase A access and a phase B
       read met in one cycle. With phase A's wait for the half forced off
       (run ``stalls``), phase A touched a busy half 48 cycles before it
       fired.
     - minor
     - Two assertions per half: phase A accesses no half that phase B holds
       or still reads along the chain, and phase B reads only a half that it
       holds.
     - every bench run; with phase A's wait forced off, run ``stalls``
       fails on the new assertion at 7,747 ns, phase A's first access of
       the busy half
   * - B5
     - Texts still described the single 8:1 select and a release of 2L
       cycles, and bank 0's stage had valid registers without a load.
     - minor
     - Texts renewed; bank 0's stage has no valid registers.
     - none (text)

Merge and pair word at the band pins
------------------------------------

Phase A's merge and phase B's choice of half were moved to each bank's
pins (Band buffers in the plan, commit 6e2b7f2). A reviewer with no part in
the change, given the requirements, the plan and the change, worked the
last read of a half against its release, the hand-over between tiles, a
stall of the output queue, a reset in the middle of a strip and of a merge,
the merge's words at one, two and three lanes, scan and the floorplan
script. The reviewer traced every band write, phase B read and word leaving
the chain in the old and the new RTL over the runs ``workload``, ``stalls``
and ``core_reset`` at one, two and three lanes: the nine pairs of traces are
identical. In the two-lane workload a bank's merge fell in the same cycle as
its stage taking the other half 1,662 times. A harness of the old and new
merge formulas over every group and bank found no mismatch, bits 255:250
included. Scan was read, not simulated. The finding:

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The floorplan script failed a bank only when no stage input stopped
       at a pair word. With bit 7 of bank 1's pair word renamed, 255 inputs
       still stopped there and the script passed, while that bit's choice
       of half was pulled into the foot region.
     - minor
     - A region fails when any cell of its cone reads a half's read
       register, and its log line gives the count of inputs from the pair
       word (commit 9558cdf).
     - the floorplan stage of every flow run; seen to fail on r28's
       netlist and on r29's with that bit renamed

The reviewer left three points open, which later runs settled. The mouths
were measured on r29's placement (321 to 505 nets, runs/band_select.rst).
The merge cycle's timing, with the writer's long wire now in front of the
write data register, is met on the routed layout (setup +59.5 ps at SS in
the flow). The netlist's equivalence with the RTL and scan shift are checked
by the whole sign-off run and ``make check-scan``, whose results are in
runs/release_1_1.rst.

Warp word reuse and the monitor result pair
-------------------------------------------

Each lane now keeps its row's last window word and skips a bank read that
names it again, and the monitor controller stores MON_RAW[i] with
MON_CORR[i] (commit 813abfb). A reviewer with no part in the change, given
the change and its documents, added to a copy of the warp a checker that
compares every word a lane uses with what its bank held when the read
would have reached it. Over every run of ``tb/run.sh`` at one, two and
three lanes, stalls runs with three more seeds and sixteen cases of the
reviewer's own (widths 4 to 448, one and two stripes, zero, smooth,
random, jittered and clamped flow) it found no mismatch. A standalone
bench of the controller and the monitor model abandoned a round at every
cycle from 0 to 4,179 and found every result pair wholly old or wholly new
(32 mixed pairs on the RTL before the change). Synthesis, timing and the
gate-level checks were not part of the review. The findings:

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - A 32-column stripe whose sources pad the pixels beyond W with flow
       that changes from pixel to pixel (random within 8 pixels) took
       2,820 cycles a tile at two lanes (2,945 at W = 4), because the
       clamped pixels read a different line of one bank in nearly every
       slot.
     - minor
     - Each window slot's edge word in every bank, read by clamped pixels
       from the bank of their tile column (commit a6390d4, section Window
       edge words).
     - bench run ``geometry``, cases ``padflow_32``, ``padflow_4`` and
       ``padflow_lines``
   * - W2
     - The plan's phase A step 2 left out that a row's first column always
       reads its bank.
     - minor
     - Text completed.
     - none (text)
   * - W3
     - The interface notes took a MON_LAMBDA entry at the edge where the
       raw count is taken, which now reads as step 4.
     - minor
     - The entry is taken at the edge of step 3.
     - none (text)

Window edge words
-----------------

Each window slot now has an edge word in every bank with the line's pixels
at the warp's left and right clamp columns, and a read clamped in x takes
it from the bank of its tile column (commit a6390d4). It replaced a first
mend, banks turned with the line slot (commit 00de685), whose review
found the case E1 below. A reviewer with no part in either change, given
the change and its documents, added to a copy of the warp a checker that
keeps its own copy of the window, forms each line's edge word from the
frame settings, and checks every bank write, every edge push and every
word and pixel a lane uses against it. Over every run of ``tb/run.sh`` at
one, two and three lanes and 21 cases of the reviewer's own (widths 4 to
3,840, one to eighteen stripes, narrow last stripes, zero, smooth, random
and extreme flow, random pad flow, pad flow alternating between lines 4 or
8 apart, two frames with the same and with different settings), each with
and without source stalls, it found no mismatch. Three mutants of the
change (the left capture always at beat 0, the right column without the
stripe, the halves of the edge word swapped) were each caught by the
checker and by the bench's model comparison. A model checker proved, at
one, two and three lanes with reads, beats, resets, frame starts and
settings left free, that no window queue overflows and that no bank is
pushed in three consecutive cycles. Timing was judged from synthesis of
the loader and the lane alone; full synthesis, layout and the gate-level
checks were not part of the review. The findings:

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - With the banks turned by line slot, pad flow that takes each row's
       clamped reads to two lines 4 apart named one bank in nearly every
       slot: 3,486 cycles a tile at two lanes on a 32-column stripe.
       With 48 slots over 4 banks some lines always share a bank.
     - major
     - The turn was taken back; clamped reads take the edge word from the
       bank of their tile column.
     - bench run ``geometry``, case ``padflow_lines``
   * - E2
     - The take is one gate deeper than before, and the edge push selects
       about 92 push register inputs. Synthesis of the loader alone left
       slack on both as before the change.
     - low
     - None. The routed layout meets timing (runs/release_1_3.rst).
     - sign-off ``slack``
   * - E3
     - At a stripe change the right clamp column is valid in the cycle in
       which the next line's first beat can be taken. A capture at that
       beat happens only for a right column below 4, which no stripe of a
       valid geometry has.
     - low
     - None.
     - bench run ``geometry`` (20 stripes)
   * - E4
     - A flow field that aims every unclamped read of a lane at a
       different word of one bank still starves the loader: 3,527 cycles
       a tile at two lanes at worst (3,500 before the change, which let
       clamped pad pixels reuse the kept word).
     - known limit
     - None. Listed in ``signoff/pending``.
     - none (probe)
   * - E5
     - Clamped reads take two consecutive slots in every eight of a bank,
       not one in four at every moment.
     - minor
     - Interface notes worded so.
     - none (text)
