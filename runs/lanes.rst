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
before it.

Before the fix, lanes1_workload stopped on the assertion "tile_done for a half
that is not free" after beats whose pixels 2 and 3 were 0, lanes1_core_reset
had 4,775 beats wrong, and both three-lane frame runs gave beats of the wrong
columns and tags from strip column 4 on. The twelve two-lane runs passed
before and after, at 2,560 cycles a tile.

Three lanes miss their throughput by 253 cycles a tile. The tile's four
groups take 512 cycles each, the last one for two rows, so phase A alone
needs 2,048 cycles. This stands in ``signoff/pending``.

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
