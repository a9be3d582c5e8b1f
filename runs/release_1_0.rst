Release 1.0
===========

Release 1.0 is the layout of run r21e, commit fd38798. Its whole
``make signoff`` ended SIGNOFF PASS in both modes at SS, TT and FF, and every
check of the project's own passed, the views' checks among them
(runs/signoff.rst). The hand-off views are those that ``make views``
writes from that layout. The LEF and the three timing models are committed
in ``views/`` and held to the rebuilt ones by sign-off's ``rebuilt`` check.

Release run
-----------

``signoff run signoff/havelock_tdr.toml --release -D layout=eco -j 6`` ran
on the same build as the whole run, with its own report folder, under a
time-out of 75 minutes, and the time-out stopped it before its ``mutants``
and ``drc`` checks had finished. It printed no verdict. Each of the 28
checks that finished passed or was not applicable with the same reasons as
in the whole run: lock, rebuilt, size, design, placement, structure, bench,
grid, coverage, crossings, equiv, parasitics, electrical, slack, corners,
lvs, rtl, exceptions, clocks, constrained, sdc, power, routing, ir, macros
and gatesim passed, frozen and antenna were not applicable. The whole run
had passed mutants and drc on this layout.

The release bar allows nothing open, and ``signoff/pending`` holds five
rows, so the release run cannot end in a pass on this layout; it was not
run to its end again.

Open at 1.0
-----------

Each of these has a row in ``signoff/pending`` with its figure and cause:

- ``placed_setup_slack``: -135.3 ps at placement (the match input), with
  the row filters held at +52.7 and +61.6 ps; met after the tree.
- ``placed_hold_slack``: -7.7 ps at placement, the memories' 50 ps of hold
  against ideal clocks; repaired after the tree.
- ``grt_overflow``: 164 tracks at phase B's band read select; the detailed
  route has no marker.
- ``lanes3_cycles_per_tile``: 2,048 cycles a tile at three lanes against
  1,813.
- ``view_model_ports``: 11 of 96 model figures outside 1% or 1 ps, all on
  the safe side.

Not checked: DRC ran on 242 of the die's 1,209 windows; the memories have
typical views only and no layout; only static IR drop was analysed; the
lane runs at one and three lanes are not in sign-off's bench, which holds
twelve runs at two lanes.
