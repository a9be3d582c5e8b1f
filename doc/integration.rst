Integration notes
=================

havelock-tdr is one flat ASAP7 block of 382.32 x 305.64 µm. It holds 29
memories and the aging monitor, both as black boxes, and on run r42 118,257
placed cells. Four valid/ready streams and the registers run on
``core_clk``, the register ring runs on ``ring_clk``, and 16 scan chains
cover every register but the reset synchronizers. The ports and registers
are described in the interface notes, and the design in the specification.

Every figure below comes from run r42, the layout of release 1.4, and the
whole sign-off run on it (runs/release_1_4.rst), unless its row names
another run. Release 1.3's figures were those of run r32 (commit 84d62f0),
release 1.2's those of run r30 (commit 3e4bca4), release 1.1's those of
run r29 (commit 0bfd82a) and release 1.0's those of run r21e (commit
fd38798). The landings that r42's layout gives equal the committed ones.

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
north  ``ring_clk``, ``ring_rst_n``,                M5     x 287.820 to 295.836  0.47
       ``ring_in[7:0]``, ``ring_out[7:0]``
south  ``scan_in[0]``, ``scan_out[0]`` and so on    M5     x 51.660 to 97.644    3.07
       to ``scan_in[7]``, ``scan_out[7]``
south  ``core_clk``                                 M5     x 100.716
south  ``core_rst_n``                               M5     x 103.740
south  ``scan_en``                                  M5     x 106.812
south  ``test_mode``                                M5     x 109.884
south  ``scan_in[8]``, ``scan_out[8]`` and so on    M5     x 112.956 to 158.940  3.07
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
core_clk   383.3       283.7       227.1       whole sign-off run, r42
ring_clk   245.9       189.4       156.5       whole sign-off run, r42
=========  ==========  ==========  ==========  ==========================

The registers on core_clk port paths arrive within 12.4 ps (SS), 14.2 ps (TT)
and 15.4 ps (FF) of the mean, against a limit of 41.7 ps (5% of the period)
(sign-off ``clocks``, r42).

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer of its own clock inside the block, so the chip needs no
synchronizer of its own. The synchronizer's output rises at the second
rising edge of its clock after the pin rises. Core registers are reset from
the third ``core_clk`` edge after ``core_rst_n`` falls, the fourth in units
that copy the reset once more, and leave reset two or three cycles after the
synchronizer. A core reset must span at least two ``core_clk`` edges. The
ring slave takes a frame only if its S0 is sampled at the fourth
``ring_clk`` edge after ``ring_rst_n`` rises or later. In test mode the
synchronizers are bypassed.

Every ``_ready`` and ``out_valid`` is a register ANDed with the core reset
synchronizer's output, which falls as soon as ``core_rst_n`` does. The drop
crosses the block from the reset pin to both stream edges within 1,666 ps,
the output budget included, so it reaches a source's register within two
``core_clk`` cycles of the fall. The sources must follow two rules:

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
drop.

=========================  ================  ================  ==============
figure                     VDD               VSS               run
=========================  ================  ================  ==============
limit                      3% (21.0 mV)      3% (21.0 mV)
block's own drop           1.85% (12.9 mV)   2.58% (18.0 mV)   r42, sign-off
left to the chip's grid    1.15% (8.1 mV)    0.42% (3.0 mV)    r42
monitor pins, limit 1%     0.75% (5.22 mV)   0.76% (5.30 mV)   r42
left at the monitor        0.25% (1.78 mV)   0.24% (1.70 mV)   r42
=========================  ================  ================  ==============

The worst VDD node is a row-filter memory of lane 0 and the worst VSS node
the flow reorder memory on the west edge, whose nearest VSS pads lie 30 µm
east. The chip's grid has 3.0 mV on VSS, so the budget between block and
chip has to be agreed before chip use; a VSS landing nearer the west edge
would give the block more.

Views
-----

The views are written from the ECO'd layout into ``build/views``. Each is
checked against the layout and against sign-off's timing of the same layout
before chip integration receives it.

=========================== ===================================================
file                        content
=========================== ===================================================
``havelock_tdr.gds``        the merged layout, with the memories and the
                            monitor as empty cells
``havelock_tdr.lef``        the abstract, with signal pins on the die edge, VDD
                            and VSS pins on the M9 straps, and M1 to M9
                            obstructed over the whole block
``havelock_tdr.v``          the netlist with the scan chains, fillers, decaps
                            and taps
``havelock_tdr.spef``       the parasitics, extracted in OpenROAD from the final
                            DEF with the platform's via resistance
``havelock_tdr_ss.lib``     a timing model for each corner in the functional
``_tt.lib``, ``_ff.lib``    mode, each written with only that corner's Liberty
                            loaded and with a guard of 1.5 ps (Timing models)
``havelock_tdr_func.sdc``   the constraints of each mode, read on the layout and
``_shift.sdc``              written out with every port budget resolved, for
                            all three corners at once
``havelock_tdr_func_ss.sdc`` the same for each corner alone, with the port
and the other corners       budgets counted as sign-off counts them there;
                            ``_func_tt``, ``_func_ff``, ``_shift_ss``,
                            ``_shift_tt`` and ``_shift_ff`` likewise
``aging_monitor*``          the monitor's LEF and Liberty views
``landings.csv``            the supply landings (see Supply)
=========================== ===================================================

The memories and the monitor are black boxes. The kit gives the memories an
abstract and a Liberty view but no layout, and the monitor has only the views
that we wrote from its data sheet. The chip must merge their layouts from
their owners.

The SPEF and the SDC come from OpenROAD on the final DEF, as sign-off times
the block. The flow's own SPEF leaves out the via resistance, and an SDC
written at the slow corner alone counts the port budgets from another
register than sign-off does. With the flow's SPEF, the hand-off files read
hold at FF 4.1 ps better than sign-off and setup at SS 2.6 ps worse. Each
mode's SDC counts each port budget from the register nearest the mean clock
arrival at SS, TT and FF together, and names the memories' and the
monitor's library cells without their library, so that it reads with any
one corner loaded. That register is not the one that sign-off takes at each
corner: on r28 the file for all corners read SS setup 1.35 ps from sign-off.
The files for one corner each count from that corner's register, as
sign-off does, and give sign-off's worst slack at SS and FF within 0.01 ps.
A chip that times by corner reads the file of each corner.

Building and checking
~~~~~~~~~~~~~~~~~~~~~

The timing checks compare with a sign-off run on the same layout, so the
slack check of sign-off runs first::

    signoff run signoff/havelock_tdr.toml --only slack -D layout=eco --out build/signoff_slack
    make views

``make views`` writes the views and then runs ``make check-views``.
``VIEWS_SIGNOFF`` names another report folder. ``make signoff`` writes the
views (``make views-write``) ahead of the whole sign-off run, whose
``rebuilt`` check needs them, and runs ``make check-views`` after it against
that run's own report. Each check prints a PASS, OPEN or FAIL line, and every
check runs even after another has failed.

================ ==============================================================
check            what must hold
================ ==============================================================
LEF              Every port of the DEF is a pin of the same name, direction,
                 use, layer and side, with the same shapes. The macro is the
                 size of the die. M1 to M7 and every layer of the supply grid
                 are obstructed over the whole block.
Liberty          At SS, TT and FF every port is a pin of the model. Each clock
                 has pulse-width and clock-tree arcs, each input a setup and a
                 hold arc to a clock (the resets setup only, as their hold is
                 false), and each output a clock-to-output arc. ``scan_en`` and
                 ``test_mode`` have none, as case analysis holds them in the
                 functional mode. OpenSTA reads each file with no message.
SDC              Each mode's files, for all corners and for each corner,
                 hold no path, environment variable or command that reads
                 another file, and read in OpenSTA on the hand-off netlist
                 with no message.
GDS              Every master of the DEF but the black boxes is a cell with
                 shapes, placed as often as in the DEF.
timing           The netlist, SPEF and each corner's SDC alone give sign-off's
                 worst setup and hold slack of each mode at SS and FF within
                 1 ps, with
                 sign-off's derates and on-chip variation. The setup, hold and
                 clock-to-output of 16 ports across the west, east and ring
                 interfaces, timed on each corner's model, are never
                 optimistic against sign-off's parasitics on the flat netlist,
                 and at most 12 ps pessimistic.
================ ==============================================================

The timing sessions take the kit's sequential Liberty with the clock gates'
enable conditions removed, in a copy under ``build/views_work``. OpenSTA
otherwise passes no clock through a gate whose enable is held, and sign-off
times the registers behind such gates.

Timing models
~~~~~~~~~~~~~

Each model is written in a session of its own with only its corner's
Liberty loaded. With several corners loaded, a fast model takes the slow
corner's clock-to-output and hides hold misses at chip level. Its
constraints have no ``set_driving_cell``, which some writers count into
every arc. The writer's output does not change with the driver, the output
load, the resets' input delays or the order of SDC and SPEF (runs/views.rst),
so the remaining gaps lie in its arcs.

Those arcs came out up to 1.2 ps on the unsafe side at some ports: the setup
and hold of several inputs too small and the earliest arrival of several
outputs too late. ``flow/handoff.tcl`` therefore raises every setup and hold
table of a model by 1.5 ps and lowers every early clock-to-output table by
1.5 ps.

A port whose buffer stands far from its pin drives a long wire, which the
model lumps into the pin's capacitance. On r26 and r27 the repair after the
clock tree had moved the buffer of ``ring_in[0]`` 74 um from its pin. Its
model then read hold 9 to 11 ps on the unsafe side, with a pin capacitance
of 21.3 fF. The flow now keeps every port buffer at its pin and out of the
repairs (runs/port_buffers.rst).

On r42 no compared figure is optimistic. The SS model carries its largest
pessimism at the earliest output of ``match_ready``, 13.32 ps (540.23 ps
in the model against 553.55 ps flat); the TT and FF models stay within
5.65 and 4.41 ps (``make check-views`` against the r42 record run). That
one figure beyond 12 ps is listed in ``signoff/pending``
(``view_model_ports``), and its cause was not read. The causes of the
pessimism at other ports were read on r21e:

- ``out_ready``: the hold table. The 50 ps slew that a BUFx2 gives
  ``core_clk`` lies between its rows for 40 and 80 ps.
- ``match_ready``, ``out_valid`` and ``flow_ready``: the late arc of an
  output gated by the core reset synchronizer.

The chip's budget must allow 12 ps of model pessimism at every port of the
block, and 13.32 ps at the earliest output of ``match_ready`` on r42.
``check-views`` fails on any optimistic figure and on any figure beyond
12 ps that ``signoff/pending`` does not list. Timing the block flat at chip
level removes the pessimism.

What is not checked:

- the shift mode's timing model, which is not written,
- the models' tables away from the SDC's driver (``BUFx2``) and 5 fF load,
  and ports other than the 16 compared,
- the GDS's shapes beyond the masters and their count (sign-off's DRC and LVS
  judge the layout itself),
- the netlist against the layout (sign-off's equivalence and LVS cover it).

Release
~~~~~~~

The block's LEF and its three timing models are committed in ``views/``, so
that sign-off's ``rebuilt`` check holds them to what ``make views`` rebuilds
(Liberty figures within 1% or 0.5 ps). At release the integrator renews
them from the final layout with ``make release-views``, after ``make views``
has passed.


What was not checked
--------------------

Some parts of the sign-off rest on samples, on typical-only models or on
black boxes. The estimates that rest on them carry the same limits.

==================================  ==========================================  ================================
item                                what was and was not checked (r42)          figures that rest on it
==================================  ==========================================  ================================
DRC windows                         The deck ran on 242 of the die's 1,209      0 DRC violations
                                    windows, as on every run. The other 967
                                    were not checked by the deck; the
                                    project's gap check covers the whole
                                    die for gaps at short edges and line
                                    ends only. 150,468 markers in
                                    rules that stock blocks break too were
                                    not judged.
memory timing                       The memories have typical Liberty only,     setup +24.31 ps at SS and hold
                                    timed at SS and FF with 10% derate. Their   +10.13 ps at FF, the SS and FF
                                    own slow and fast timing is unknown.        timing models of the views
memory power                        Typical views only.                         238.5 mW at the workload, 164.9
                                                                                mW of it in the macros, and the
                                                                                IR drop above
black-box memories and monitor      No layout inside. DRC and LVS took them     DRC and LVS passes at the
                                    as their LEF pins, so neither their         macros; the router's own check
                                    insides nor the shapes across their edges   counts no marker there
                                    were checked.
LVS                                 The kit has no LVS deck. The GDS metal      LVS pass
                                    was traced to the cells' pins and no
                                    device was extracted.
antenna                             The kit has no antenna rules.
supply                              Static drop only. Dynamic drop and          IR figures above
                                    current density were not analysed.
views                               Checked against the layout and sign-off     every chip-level figure that
                                    (Views above), but not routed at chip       uses them
                                    level.
==================================  ==========================================  ================================
