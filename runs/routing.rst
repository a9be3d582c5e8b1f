Clock tree, routing and ECO at 833 ps
=====================================

The flow goes on from the placed database to a routed block with fill, its
final DEF and GDS, and an ECO variant. All runs used 8 threads in a work folder
of their own (``build/flow_route``), one at a time. Figures are those of
``make flow-report``: worst and total slack of every scene (both modes at the
slow and fast corner), the global route's overflow, the detailed router's
markers, the standard cells less taps and fill, and the run time of each
stage. Each run is a row of the run table in this folder, named ``r``.

The flow in short:

- The memories' and the monitor's clock pins come off the clock net before the
  tree is built. Afterwards each gets a BUFx12 of its own beside the pin, fed
  from the net that feeds the leaf passing nearest the pin, never past a clock
  gate.
- After the tree the functional constraints are read again, so the port
  budgets count from the mean arrival, and the shift mode is loaded as a second
  mode. Every repair from then on sees both modes at both corners, with 10 ps
  of setup and hold margin and the HB delay cells allowed.
- The scan enable tree is repaired with the enable free, then kept.
- Signals route on M2 to M7 (cell pins on M1), supplies stay on M8 and M9.
- ``make eco`` repairs the routed block on the flow's extraction or on a SPEF
  from sign-off, reroutes only the nets it touched, and writes the ``eco``
  variant.

Memory clocks (r1 to r4)
------------------------

In r1 each memory hung on the leaf net that clocked most of the registers on
its pins. For the band buffers that leaf lay across the die::

    clkbuf_leaf_13__027591_/Y (BUFx12_ASAP7_75t_L)           258.78
    u_filter.u_band_buffers.g_half[1].g_bank[3].u_sram.u_macro/clk   617.21

so the memory was clocked 358 ps late and hold into it missed by 374 ps after
4,228 buffers. The nearest leaf (r2) met hold but needed 10,519 buffers after
the tree and 4,765 more at global route. Two faults remained. Nets that drove
both buffers and sinks counted as leaves, so the warp memories sat on a trunk
that spanned the die, and the monitor controller's clock gate on the same
trunk arrived 150 ps late. A memory's clock pin is 25 fF, and at the end of a
leaf's branch it saw 129 ps of slew and came 56 ps after the leaf's registers.

We counted as leaves only nets that drive sinks alone, and gave each macro a
leaf buffer of its own (r3). The HB delay cells, which the platform's ``*xp*``
pattern bars, then halved the buffers again (r4).

===  ======================================  ==============  ==========  ========
run  memory clock                            hold after CTS  hold cells  cells
===  ======================================  ==============  ==========  ========
r1   leaf of the memory's own registers      -373.9 ps       4,228       105,415
r2   nearest leaf driver, trunks included    +10.0 ps        10,519      111,621
r3   own BUFx12 beside the pin               +10.0 ps        7,260       108,376
r4   as r3, HB delay cells allowed           +10.0 ps        3,831       104,818
===  ======================================  ==============  ==========  ========

Most hold cells still sit in front of memory inputs. A fakeram input needs
50 ps of hold, with 8 ps of uncertainty and the 10 ps margin, against some
40 ps of clock-to-output and wire at the fast corner, so even with a balanced
clock about one delay cell an input remains (3,600 inputs).

Routing (r4, r5)
----------------

The first detailed route of r4 ended with 8 markers on signal nets, all of
the same kind, and sign-off's routing check failed on them::

    Metal Spacing/M4: _024397_ and inst:u_filter.g_lane[0].u_row_filter.g_buffer[0].u_sram.u_macro at 96.564 44.184 um

The row buffers and the input reorder banks were stacked with no gap. The
wire into the lowest pin of the upper memory ran 0.048 um from the lower one's
M4 obstruction, which as wide metal needs 0.072 um. The floorplan now stands
stacked memories one M4 track (0.048 um) apart, and r5 routed with no marker
on a signal net.

The router's own final check also counted about 80,500 markers that are not
on signal nets: 53,578 cut spacings on V8 and 26,948 metal spacings on M8, all
within the supply grid's own wires, and 24 M4 spacings between abutting
macros (band banks side by side, the row buffer stacks back to back).
Sign-off's routing check reports none of these, but its DRC deck found the
grid's (see below). The global route ends 580 to 742 tracks
over its adjusted capacity (25% reserved on M2 to M7) at the foot of the band
row, with free tracks on every edge, and the detailed route closes in 20 s.

Sign-off findings (r5, r6, r7)
------------------------------

Sign-off on r5 failed electrical on 66 pins of the scan enable tree::

    fail slew/func/SS: 66 pins over; worst rebuffer1208/A 0.497 ns (at most 0.32)

scan_en is constant in both modes, so the repairs saw no slew there and sized
its buffers down to HB1xp67. The clock tree step now repairs the tree with the
enable free (20% slew and load margin) and marks its cells don't-touch; r6
passed electrical.

Hold read 4 ps worse at sign-off than in the flow's own extraction
(-7.4 against -3.3 ps at the same band buffer input), so the ECO keeps 6 ps of
hold margin. With setup left at zero margin, sign-off read input paths 6.5 ps
short, for example ``prev_valid`` into the previous-frame port, which the flow
had met; r7 and later keep 10 ps of setup margin.

Supply grid (r8, r9)
--------------------

Run r8 was the first from a commit with synthesis included (0ed73c6). Its ECO
read sign-off's SPEF of the base layout, and the flow then timed exactly what
sign-off had (setup +20.6 ps, hold -5.8 ps on 21 ends); the ECO added 1,644
hold cells, and sign-off passed every timing and layout check on the result
but the DRC deck, which failed on the supply grid::

    fail rule/M8.S.1: 21440 of 'Min. spacing between two M8' ... at (124.12, 221.96)
    fail rule/V8.S.1-2: 21372 of 'Min. spacing between V8 : 57.nm' at (127.42, 226.58)

The markers lay along every rail, in a fifth of the die's windows. pdngen
takes the M8 offset as a strap's centre, so the straps sat 0.035 um from the
rails' via stacks where 0.04 um (metal) and 0.057 um (cuts) are needed. These
were the 80,500 markers that the router had counted on the grid. With the
straps centred between the stacks the router counts none (r9), and sign-off's
grid check still passes.

Final run (r9)
--------------

Run r9 is commit 305cb08, from synthesis to the ECO'd GDS, with the flow's
own extraction for the ECO.

==========  =======  ==========  ==========  ==========  ========  =======  ========
stage       time     setup slow  setup fast  hold fast   overflow  markers  cells
==========  =======  ==========  ==========  ==========  ========  =======  ========
place       40 s     0.0         --          -6.6        --        --       --
cts         80 s     +11.2       +171.7      +10.0       --        --       110,395
grt         61 s     +53.1       +206.9      +10.7       625       --       115,272
route       25 s     --          --          --          --        0        115,272
final       58 s     +55.9       +214.7      +4.5        --        --       115,272
eco         38 s     +55.9       +214.7      +4.5        --        0        116,005
eco final   40 s     +55.9       +207.2      +11.8       --        --       116,005
==========  =======  ==========  ==========  ==========  ========  =======  ========

Slacks are in ps. At placement both corners are one figure, on ideal clocks.
The eco row gives the timing that the ECO read, then its own routing markers.
The shift mode's hold equals the functional one at each corner, and its
setup has more than 2.7 ns to spare. Final means after extraction, and its
time includes the 27 s GDS merge. Synthesis and floorplan add about a
minute; from the RTL to the ECO'd GDS and its picture took 6.6 minutes.
Utilization is 68.0%, and the cells, taps and macros cover 77,508 um2.

The memories took 3,312 hold cells after the tree, 4,860 at global route and
733 in the ECO. Hold fell by 6 ps between the global route and extraction
(15 ps in r8), and the ECO brought it back over its 6 ps margin, rerouting
1,409 nets with no marker.

Sign-off on the ECO'd layout of r9 (``-D work=build/flow_route -D
layout=eco``) passed every check that was run: placement, macros, grid,
routing, parasitics, slack, clocks, electrical and the DRC deck, the last on
242 of the die's 1,209 windows, with 154,532 markers in rules that stock
blocks break too::

    figures: ... period_ns=0.833 setup_slack_ns=0.04128 hold_slack_ns=0.011486
    SIGNOFF PARTIAL havelock_tdr (not signed off): 9 passed; not run: lock, design, ...

Sign-off read setup 14.6 ps worse than the flow (+41.3 against +55.9 ps) and
hold 0.3 ps worse (+11.5 against +11.8 ps).

Not checked
-----------

- Sign-off's LVS deck, power, drop, the gate-level bench, equivalence and the
  constraint checks were not run on these layouts, nor sign-off on r9's base
  layout. The flow's own drop analysis reads 4.07% at the slow corner, with
  its default sources, against the 3% budget at the typical corner that
  sign-off judges.
- The global route's overflow is against the adjusted capacity only; every
  edge had free tracks.
- 24 markers between abutting macros (band banks side by side, the row buffer
  stacks back to back) remain in the router's own check. Sign-off's routing
  check did not report them, and its DRC deck takes the memories as black
  boxes.
- The total of hold cells stays large. Clocking the memories a little ahead
  of their registers would save most of them, at the cost of setup into the
  memories, which the warp address paths need.
- The runs before r8 used a netlist synthesized from the working tree of the
  time, named by the last commit with a ``+``.
