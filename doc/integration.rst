Integration notes
=================

havelock-tdr is one flat ASAP7 block of 382.32 x 305.64 µm. It holds 29
memories and the aging monitor, both as black boxes, and on run r13
117,859 placed cells. Four valid/ready streams and the registers run on ``core_clk``, the
register ring runs on ``ring_clk``, and 16 scan chains cover every register
but the reset synchronizers. The ports and registers are described in the
interface notes, and the design in the specification.

Every figure below comes from run r13 (commit 4fa2825, RTL 067dd9d), the
layout that passed the whole sign-off run, unless its row names another run.
The layout rebuilt from commit 7ae477c has the same routed DEF as r13, byte
for byte. The tables that hold layout figures are refreshed from the release
layout.

Ports
-----

Signal pins lie on the die edge as 0.024 x 0.084 µm shapes. Places are the
pin centres in µm from the die's lower-left corner, measured along the edge.
Within a group the pins are spread evenly in the order given, with bits in
ascending order.

=====  ===========================================  =====  ====================  ==========
edge   ports, in order                              layer  place (µm)            pitch (µm)
=====  ===========================================  =====  ====================  ==========
west   ``match_valid``, ``match_ready``,            M4     y 171.276 to 191.916  0.27
       ``match_sof``, ``match_data[75:0]``
west   ``flow_valid``, ``flow_ready``,              M4     y 192.156 to 218.124  0.27
       ``flow_sof``, ``flow_data[95:0]``
east   ``prev_valid``, ``prev_ready``,              M4     y 169.740 to 227.196  0.74
       ``prev_sof``, ``prev_data[75:0]``
east   ``out_valid``, ``out_ready``,                M4     y 229.164 to 285.900  0.74
       ``out_data[75:0]``
east   ``out_tag[21:0]``                            M4     y 286.668 to 302.124  0.74
north  ``ring_clk``, ``ring_rst_n``,                M5     x 287.676 to 295.692  0.47
       ``ring_in[7:0]``, ``ring_out[7:0]``
south  ``scan_in[0]``, ``scan_out[0]`` and so on    M5     x 51.660 to 97.836    3.08
       to ``scan_in[7]``, ``scan_out[7]``
south  ``core_clk``                                 M5     x 100.908
south  ``core_rst_n``                               M5     x 103.980
south  ``scan_en``                                  M5     x 107.052
south  ``test_mode``                                M5     x 110.124
south  ``scan_in[8]``, ``scan_out[8]`` and so on    M5     x 113.196 to 159.372  3.08
       to ``scan_in[15]``, ``scan_out[15]``
=====  ===========================================  =====  ====================  ==========

The supply pins are the M9 straps, 1.6 µm wide, which run the full height of
the core from y = 2.16 to 303.48 µm. There are 56 VDD straps with centres at x = 6.52 + 6.72k µm and 57
VSS straps with centres at x = 3.16 + 6.72k µm. The abstract obstructs M1 to
M9 over the whole block, so the chip routes no wire across it.

Streams and sources
-------------------

- All four streams are valid/ready on ``core_clk``. A source must hold valid
  and data until the transfer, and the sink of ``out_`` may drop ready at any
  time. There is no combinational path from a stream input to any output.
- The match and flow sources send every tile's 20 rows, padding pixels outside
  the frame themselves, with rows shared by two tiles sent twice. The DMA
  read of the previous frame sends 320-pixel line segments, stripe by stripe.
- The DMA write places each output beat by its tag. Within a strip of columns
  the lines leave bottom to top, so the writes are not in raster order.
- Frame width W must be a multiple of 4 and lie between 224(S-1)+4 and 224S.

Clocks and port budgets
-----------------------

=========  ==========  ======  =================================================
clock      functional  shift   relation
=========  ==========  ======  =================================================
core_clk   833 ps      10 ns   asynchronous to ``ring_clk`` in functional mode
ring_clk   5 ns        10 ns   in phase with ``core_clk`` in shift mode
=========  ==========  ======  =================================================

Both modes carry 25 ps of setup and 8 ps of hold uncertainty, 5% early and
late derates on cells and nets, and 10% on the memories and the monitor,
whose views are typical only or come from a data sheet. Every input is driven
by a BUFx2_ASAP7_75t_R and every output drives 5 fF.

A budget is the time that the chip takes outside the block. An input budget
runs from the clock edge to the data at the pin, and an output budget from
the pin to the chip's capturing register. The block has the rest of the
cycle. In functional mode the budgets are as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 14 13 13

   * - ports
     - clock
     - max (ps)
     - min (ps)
   * - inputs ``match_valid``, ``match_sof``, ``match_data``, ``flow_valid``,
       ``flow_sof``, ``flow_data``
     - core_clk
     - 375
     - 0
   * - outputs ``match_ready``, ``flow_ready``
     - core_clk
     - 375
     - 0
   * - inputs ``prev_valid``, ``prev_sof``, ``prev_data``, ``out_ready``
     - core_clk
     - 415
     - 0
   * - outputs ``prev_ready``, ``out_valid``, ``out_data``, ``out_tag``
     - core_clk
     - 415
     - 0
   * - input ``ring_in``
     - ring_clk
     - 2,000
     - 0
   * - output ``ring_out``
     - ring_clk
     - 2,000
     - 0
   * - inputs ``scan_in[14:0]``
     - core_clk
     - 375
     - 0
   * - input ``scan_in[15]``
     - ring_clk
     - 375
     - 0
   * - outputs ``scan_out``
     - core_clk
     - 0
     - 0

``scan_en`` and ``test_mode`` are held at 0 in functional mode, and nothing
reads ``scan_out`` there. The path to ``scan_out`` is bounded to 833 ps. The
two resets are asynchronous and have input delays of 0, with these bounds on
the block's side:

- ``core_rst_n`` to any register, 833 ps.
- ``core_rst_n`` to ``match_ready``, ``flow_ready``, ``prev_ready`` and
  ``out_valid``, 1,666 ps with the ports' output budget inside it (Resets).
- ``ring_rst_n`` to any register, 5,000 ps.

In shift mode every input has a budget of 3,000 ps max and 0 min, and every
output the same, each on the clock of its port. ``scan_en`` and
``test_mode`` are held at 1. The chains invert, because the scan flop has
only an inverted output, and the ``ring_clk`` registers sit at the start of
the chain of ``scan_in[15]`` behind a lockup latch.

Every budget counts from the mean arrival of its clock at the block's
registers, not from the clock pin. The constraints take as reference the
register whose arrival lies closest to that mean at every corner, and the
written constraints of the views name it with ``-reference_pin``. At chip
level a stream's source and sink registers must be clocked to meet that
arrival, or the difference must come out of the budget. The arrivals are the
same in both modes.

=========  ==========  ==========  ==========  ==========================
clock      SS (ps)     TT (ps)     FF (ps)     run
=========  ==========  ==========  ==========  ==========================
core_clk   354.3       265.6       214.8       whole sign-off run, r13
ring_clk   240.1       179.0       144.3       whole sign-off run, r13
=========  ==========  ==========  ==========  ==========================

The registers on core_clk port paths arrive within 19.6 ps (SS), 18.0 ps (TT)
and 20.6 ps (FF) of the mean, against a limit of 41.7 ps (5% of the period).

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer of its own clock inside the block, so the chip needs no
synchronizer of its own. A reset ends at the second rising edge of its clock
after the pin rises. Core registers are reset from the second ``core_clk``
edge after ``core_rst_n`` falls, so a core reset must span at least two
``core_clk`` edges. In test mode the synchronizers are bypassed.

Every ``_ready`` and ``out_valid`` is a register ANDed with the core reset
synchronizer's output, which falls as soon as ``core_rst_n`` does. The drop
crosses the block from the reset pin to both stream edges, and the
constraints bound it to reach a source's register by the second ``core_clk``
edge after the fall. The sources must follow two rules:

- Treat every ready as low while ``core_rst_n`` is low.
- Count no beat at the first two ``core_clk`` edges after ``core_rst_n``
  falls.

In simulation, with no wire delay, no transfer completes at or after the
first edge, and the testbench asserts that.

After a core reset every ready and ``out_valid`` stays low until software
sets START. Before that, software must restart the match, flow and
previous-frame sources at the first beat of one and the same frame, so that
the three streams stay paired. A frame in flight at the reset is lost, with
any of its beats that the sink already took, and must be sent again. The
ring answers this node with status 0x03 until the core is released, and a
request issued more than 36 ns (19 core cycles and 4 ring cycles) after
``core_rst_n`` rises is always accepted. ``match_ready`` rises at the first
``core_clk`` edge after the write that sets START.

A ring reset alone idles ``ring_out`` from the moment ``ring_rst_n`` falls
and leaves the refiner running with its settings. A core reset alone leaves
the ring forwarding.

Supply
------

The static IR analysis feeds the block at the chip's supply landings on its
M9 straps, which it takes as ideal sources. The landings are pads of 16 µm at
a 50 µm pitch for each rail. Along each row VDD and VSS alternate every
25 µm, and the rows are 50 µm apart.

=====  ====  ===================================  ===================  =============
net    pads  pad centres (µm)                     M9 source points     run
=====  ====  ===================================  ===================  =============
VDD    48    x = 23.47 + 50i, y = 28.108 + 50j    612                  r13
VSS    42    x = 48.47 + 50i, y = 28.108 + 50j    576                  r13
=====  ====  ===================================  ===================  =============

The pads are anchored on the aging monitor. Its VDD pin lies 4 µm east of a
VDD pad's centre and its VSS pin inside the next VSS pad. ``views/landings.csv``
lists every pad with its net, centre, size and the number of M9 source points
under it. ``scripts/gen_landings.py`` writes it, and the sign-off sources in
``signoff/havelock_tdr.landings.toml``, from the routed layout, and
``make signoff`` fails when the committed files differ from the layout. A chip
whose landings differ must have the analysis run again with its own.

The limit of 3% of the 0.7 V supply covers the whole static drop from the
pad to the cell. The chip's grid up to the landings adds to the block's own
drop, and the block's own drop uses almost all of the limit.

=========================  ================  ================  ==============
figure                     VDD               VSS               run
=========================  ================  ================  ==============
limit                      3% (21.0 mV)      3% (21.0 mV)
block's own drop           2.84% (19.9 mV)   2.97% (20.8 mV)   r13, sign-off
left to the chip's grid    0.16% (1.1 mV)    0.03% (0.2 mV)    r13
monitor pins, limit 1%     0.62% (4.34 mV)   0.62% (4.34 mV)   r13
left at the monitor        0.38% (2.66 mV)   0.38% (2.66 mV)   r13
=========================  ================  ================  ==============

The worst VDD node is a row-filter memory of lane 0 and the worst VSS node
the column-state register file. Because 0.2 mV on VSS is less than any chip
grid can be expected to hold, the budget between block and chip has to be
agreed before chip use. A second M9 strap over the register file or wider M8
straps would lower the block's drop, and neither has been tried. The figures
are refreshed at release.

Views
-----

``make eco`` builds the layout from the RTL through routing and the ECO in
``build/flow``, each stage only when its inputs have changed. ``make views``
then writes the views of the ECO'd layout to ``build/views``, and fails with
a message when there is no ECO'd layout yet.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file
     - contents
   * - ``havelock_tdr.gds``
     - the merged layout, with the memories and the monitor as their
       abstracts, to come from their owners
   * - ``havelock_tdr.lef``
     - the abstract, with VDD and VSS pins on M9 and M1 to M9 obstructed over
       the block
   * - ``havelock_tdr.v``
     - the netlist, scan chains included
   * - ``havelock_tdr.spef``
     - parasitics of the routed block
   * - ``havelock_tdr_ss.lib``, ``havelock_tdr_tt.lib``,
       ``havelock_tdr_ff.lib``
     - a timing model for each corner in functional mode, each written with
       only that corner's Liberty loaded, so that the fast model keeps the
       fast clock-to-output and hold figures
   * - ``havelock_tdr_func.sdc``, ``havelock_tdr_shift.sdc``
     - the constraints of each mode, with the port budgets written out as
       numbers
   * - ``aging_monitor.lef``, ``aging_monitor_ss.lib``,
       ``aging_monitor_tt.lib``, ``aging_monitor_ff.lib``
     - the monitor's abstract and timing views
   * - ``landings.csv``
     - the supply landings of the IR analysis

The views are built, not committed. They follow from the committed sources
through the flow. The views of r13 were written after its whole sign-off run,
and nothing beyond their writing was checked.

What was not checked
--------------------

Some parts of the sign-off rest on samples, on typical-only models or on
black boxes. The estimates that rest on them carry the same limits.

==================================  ==========================================  ================================
item                                what was and was not checked (r13)          figures that rest on it
==================================  ==========================================  ================================
DRC windows                         The deck ran on 242 of the die's 1,209      0 DRC violations
                                    windows, as on every run. The other 967
                                    were not checked. 143,622 markers in 16
                                    rules that stock blocks break too were
                                    not judged.
memory timing                       The memories have typical Liberty only,     setup +40.0 ps at SS and hold
                                    timed at SS and FF with 10% derate. Their   +7.1 ps at FF, the SS and FF
                                    own slow and fast timing is unknown.        timing models of the views
memory power                        Typical views only.                         239.3 mW at the workload, 165.0
                                                                                mW of it in the macros, and the
                                                                                IR drop above
black-box memories and monitor      No layout inside. DRC and LVS took them     DRC and LVS passes at the
                                    as their LEF pins, so neither their         macros, where the router's own
                                    insides nor the shapes across their edges   check counts 10 M4 spacing
                                    were checked.                               markers between memories side
                                                                                by side
LVS                                 The kit has no LVS deck. The GDS metal      LVS pass
                                    was traced to the cells' pins and no
                                    device was extracted.
antenna                             The kit has no antenna rules.
supply                              Static drop only. Dynamic drop and          IR figures above
                                    current density were not analysed.
views                               Written, not compared against the block's   every chip-level figure that
                                    own timing or routed at chip level.         uses them
==================================  ==========================================  ================================
