Integration notes
=================

These notes are for the chip integration of havelock-tdr: what the sources,
the sink and software must do, and what the block assumes of the chip. The
ports and registers themselves are in the interface notes, and the design is
in the specification.

Streams and sources
-------------------

- All four streams are valid/ready on ``core_clk``. A source must hold valid
  and data until the transfer, and the sink of ``out_`` may drop ready at any
  time. There is no combinational path from any input to any output.
- The match and flow sources send every tile's 20 rows, padding pixels outside
  the frame themselves, with rows shared by two tiles sent twice. The DMA
  read of the previous frame sends 320-pixel line segments, stripe by stripe.
- The DMA write places each output beat by its tag. Within a strip of columns
  the lines leave bottom to top, so the writes are not in raster order.
- Frame width W must be a multiple of 4 and lie between 224(S-1)+4 and 224S.

Starting and resets
-------------------

After a core reset every ready is low until software sets START. Before that,
software must restart the match, flow and previous-frame sources at the first
beat of one and the same frame, so that the three streams stay paired. A
frame that was in flight when the reset came is lost and must be sent again.

Every ``_ready`` and ``out_valid`` is a register ANDed with the core reset
synchronizer's output, which falls as soon as ``core_rst_n`` does. The gate
is on the pin side of the register, so the ready pins follow ``core_rst_n``
through a path that crosses the block from the reset pin to both stream
edges. The constraints bound that path so that the drop reaches a source's
register by the second ``core_clk`` edge after ``core_rst_n`` falls at the
block's pin (1,666 ps from the reset pin to the source's register, the
ports' output budget included). A source must therefore treat ready as low
while the core reset is asserted, and must not count a beat at the first two
``core_clk`` edges after ``core_rst_n`` falls. In simulation, with no wire
delay, no transfer completes at or after the first edge, and the testbench
asserts that.

A ring reset alone idles ``ring_out`` and leaves the refiner running with its
settings. A core reset alone leaves the ring forwarding, and the ring slave
answers this node's frames with an error status until the core is out of
reset.

Clocks and test
---------------

``core_clk`` runs at 1.2 GHz (833 ps) and ``ring_clk`` at 200 MHz,
asynchronous to each other. In shift mode both run at 10 ns with
``scan_en`` = 1 and ``test_mode`` = 1. There are 16 scan chains on
``scan_in[15:0]`` and ``scan_out[15:0]``; the chains invert, because the
scan flop has only an inverted output. The ``ring_clk`` registers sit at the
start of one chain behind a lockup latch.

Supply
------

For static IR analysis we assume the chip's supply lands on the block's M9
straps through pads of 16 µm at a 50 µm pitch for each rail. Along each row
of pads VDD and VSS alternate every 25 µm, and the rows are 50 µm apart: 48
VDD and 42 VSS pads on the die. The grid is anchored on the aging monitor:
its VDD pin lies 4 µm east of a VDD pad's centre and its VSS pin inside the
next VSS pad. ``views/landings.csv`` lists every pad (net, centre, size and
the number of M9 source points under it); ``scripts/gen_landings.py`` writes
it, and the sign-off sources in ``signoff/havelock_tdr.landings.toml``, from
the routed layout, and ``make signoff`` fails when the committed files differ
from the layout. The drop budget of 3% is the block's share; the chip's own
grid adds to it.

Hand-off views
--------------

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
                            loaded
``havelock_tdr_func.sdc``   the constraints of each mode, read on the layout and
``_shift.sdc``              written out with every port budget resolved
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
hold at FF 4.1 ps better than sign-off and setup at SS 2.6 ps worse. The SDC now counts each port budget from the
register nearest the mean clock arrival at SS, TT and FF together, and names
the memories' and the monitor's library cells without their library, so
that it reads with any one corner loaded.

Building and checking
~~~~~~~~~~~~~~~~~~~~~

The timing checks compare with a sign-off run on the same layout, so the
slack check of sign-off runs first::

    signoff run signoff/havelock_tdr.toml --only slack -D layout=eco --out build/signoff_slack
    make views

``make views`` writes the views and then runs ``make check-views``.
``VIEWS_SIGNOFF`` names another report folder. ``make signoff`` runs both
steps ahead of the whole sign-off run, whose ``rebuilt`` check needs the
views. Each check prints a PASS or FAIL line, and every check runs even
after another has failed.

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
SDC              Each mode's file holds no path, environment variable or
                 command that reads another file, and reads in OpenSTA on the
                 hand-off netlist with no message.
GDS              Every master of the DEF but the black boxes is a cell with
                 shapes, placed as often as in the DEF.
timing           The netlist, SPEF and SDC alone give sign-off's worst setup and
                 hold slack of each mode at SS and FF within 1 ps, with
                 sign-off's derates and on-chip variation. The setup, hold and
                 clock-to-output of 16 ports across the west, east and ring
                 interfaces agree between each corner's model and sign-off's
                 parasitics on the flat netlist, within 1% or 1 ps.
================ ==============================================================

The timing sessions take the kit's sequential Liberty with the clock gates'
enable conditions removed, in a copy under ``build/views_work``. OpenSTA
otherwise passes no clock through a gate whose enable is held, and sign-off
times the registers behind such gates.

On r13 every check passes but the models' port figures (runs/views.rst).
The netlist, SPEF and SDC give sign-off's worst slack of both modes at SS
and FF within 0.2 ps. The models of ``ring_in`` are up to 2.1 ps
pessimistic in setup and up to 1.8 ps optimistic in hold at every corner,
and ``out_ready``'s hold is 4.7 ps pessimistic at SS. The chip should
therefore keep 2 ps of hold margin at ``ring_in``, or time the block flat
with the netlist and SPEF. The miss stands in ``signoff/pending``.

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
