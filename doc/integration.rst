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

``make views`` writes the views of the ECO'd layout to ``build/views``:

- ``havelock_tdr.gds``, the merged layout; the memories and the monitor are
  left as their abstracts and come from their own owners.
- ``havelock_tdr.lef``, an abstract with the VDD and VSS pins on M9, every
  layer that the block uses obstructed over the block, and
  ``havelock_tdr.v``, the netlist with the scan chains.
- ``havelock_tdr.spef``, the parasitics of the routed block.
- ``havelock_tdr_ss.lib``, ``_tt.lib`` and ``_ff.lib``, a timing model for
  each corner in the functional mode, each written with only that corner's
  Liberty loaded, so that the fast model keeps the fast clock-to-output and
  hold figures.
- ``havelock_tdr_func.sdc`` and ``havelock_tdr_shift.sdc``, the constraints of
  each mode with the port budgets written out as numbers.
- the monitor's LEF and Liberty views and ``landings.csv``.

The views are built, not committed: they follow from the committed sources
through the flow.
