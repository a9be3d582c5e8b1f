Port buffers at their pins, and the model of ring_in[0]
=======================================================

Release 1.1's view check found the timing model of ``ring_in[0]`` 9.0 to
10.8 ps optimistic on hold at SS, TT and FF against flat timing of the same
layout (r26). This record gives the cause and the fix.

Reproduction
------------

Commit 4ee2478 was rebuilt as r27 (``make eco`` at 8 threads). It came out
equal to r26e: 116,166 cells, final setup +33.08 ps at SS and hold +9.03 ps
at FF. Sign-off's slack check was run on it, and then the views were written
and checked::

    signoff run signoff/havelock_tdr.toml -D layout=eco -D work=build/r27 --only slack --out build/slack_r27 -j 4
    make views-write WORK=$PWD/build/r27
    make check-views WORK=$PWD/build/r27 VIEWS_SIGNOFF=build/slack_r27

The check gave the same nine open figures as on r26. Examples are
``ring_in[0]`` hold at SS (model -99.42 ps, flat -89.89 ps, so 9.54 ps
optimistic), and ``match_ready`` earliest output at SS (21.01 ps
pessimistic).

Cause
-----

The worst paths of ``ring_in[0]`` and ``ring_in[7]`` were reported by the
check's own timing script. The paths were read on the flat netlist with
sign-off's SS parasitics, and on the model:

- Flat: the port drives 21.3 fF of wire to an inverter, ``rebuffer2842``, at
  (214.8, 300.8). The pin is at (288.8, 305.6), 74 um away. The port's own
  delay is 57.4 ps on the fall and 82.0 ps on the rise.
- Model: the pin's capacitance is 21.31 fF, against 1.82 fF for
  ``ring_in[7]``. The driver in the model session charges that capacitance as
  one lump.

The model's input delay is therefore longer than the flat one. Its hold
requirement is smaller (optimistic) and its setup requirement larger
(pessimistic). Both appear in the check, by 9 to 11 and 13 to 14 ps.

Stage by stage, from a script that lists each port net's cells and their
distance to the pin:

- At placement (``3_place``): ``ring_in[0]`` reached an inverter
  ``rebuffer2841`` at (287.8, 302.7), next to its pin.
- From the clock tree on (``4_cts``): the repair after the tree had replaced
  that inverter with ``rebuffer2842``, 74 um away. ``ring_in[1]`` fared the
  same way, 77 um away. Its figure is not among the check's ports.
- Across all ports at placement: 307 of 411 port nets reached a cell more
  than 15 um from the pin, up to 96 um. Global placement pulls the buffers
  that the flow puts on the ports towards the logic.
- On the final layout: 342 of 409 were over 15 um, with ``ring_out[6]`` at
  282 um.

Fix
---

``flow/port_buffers.tcl`` now works as follows:

- It runs after global placement, and again after the placed setup repair.
- It moves every port buffer that lies farther than 8 um (plus one row) from
  its pin to the nearest point of the core. Detailed placement then
  legalises it.
- It keeps the buffer and the port's net from every later repair, so that
  repairs, hold cells included, buffer inside the block.
- On the routed layout, in the ECO, it only lists the ports whose buffers
  lie farther away.

r28 is built from commit 6e2ad96. At placement, 12 of 411 ports reach a cell
more than 15 um away. The farthest is 31.5 um, for ``scan_en``, where the
rows next to the pin are blocked.

r28 was built from commit 6e2ad96 (``make eco`` at 8 threads), with the
ECO and the final report reading sign-off's extraction
(runs/hold_agreement.rst). Sign-off's placement, slack, routing, power,
electrical and constraint checks were then run on it with ``--record``, out
to ``build/rec_r28``, and the views were written and checked against that
run::

    make views-write WORK=$PWD/build/r28
    make check-views WORK=$PWD/build/r28 VIEWS_SIGNOFF=build/rec_r28

Results
-------

===================================  ====================  ====================
figure                               r27 (port buffers     r28 (held at their
                                     free)                 pins)
===================================  ====================  ====================
ports reaching a cell over 15 um     307 of 411            12 of 411
from the pin, at placement
the same, on the final layout        342 of 409            95 of 409
farthest, on the final layout        282 um (ring_out[6])  46 um (out_tag[0])
``ring_in[0]`` pin capacitance in    21.31 fF              not read
the SS model
model figures optimistic             3 (ring_in[0] hold)   0
figures over 12 ps pessimistic       6                     0
largest model pessimism, SS/TT/FF    21.0 / 13.6 / 12.9    7.25 / 6.00 / 4.31
worst setup at SS, sign-off          +39.39 ps             +44.23 ps
worst hold at FF, sign-off           +8.47 ps              +9.06 ps
cells after the ECO                  116,166               117,760
===================================  ====================  ====================

The check of the whole-block slack then failed once on r28, by 1.35 ps at
SS setup. The hand-off constraints, written with all three corners loaded,
count the port budgets from another register than sign-off does at SS, and
with the port buffers at their pins the worst SS setup path had become an
input path (``prev_valid`` to ``u_warp.u_prev_input.port_data[71]``).
``make views-write`` therefore also writes each mode's constraints for each
corner with that corner alone loaded, and the check times each corner with
its own file. On r28 all eight worst figures then equal sign-off's within
0.01 ps, and ``make check-views`` passes.

What is still open:

- Port buffers drift after placement. 95 ports end more than 15 um from
  their pins, because detailed placement moves them when the tree's and the
  ECO's cells are legalised. Their placement status is not fixed. The check
  compares 16 ports and passes; the other ports' models were not compared
  with flat timing.
- After the tree's repair, ``scan_out[15]`` misses its 833 ps bound by
  26.4 ps at SS. Its buffer stands 17 um from the pin on the south edge, and
  the repair may not touch it. The repair at global route meets it. It is
  listed in ``signoff/pending`` as ``cts_setup_slack``.

The ``scan_out[15]`` path after the tree
-----------------------------------------

The path that misses after the tree's repair on r28 (the flow's report of
the worst paths after the tree) starts at ``u_phase_b.u_queue.beats[23][8]``, the last
register of scan chain 15, at (366.8, 171.4) um, and ends at
``scan_out[15]`` at (158.9, 0) um: 380 um apart. The flow stitches each
chain in a stripe of the die by x, so chain 15 lies along the east edge,
while the 32 scan ports sit together on the south edge between x = 51.6 and
158.9 um. The repair built the 380 um as nine buffers and inverters, and the
port's own buffer, a BUFx2_ASAP7_75t_R fixed by the port buffer step, took
58 ps of the path. Two trial placements of the same netlist with other
regions in the band foot (runs/band_select.rst, r28a and r28b) met the bound
after the tree, by +16.4 and +28.3 ps; r28b also had every output port's
buffer made BUFx4f_ASAP7_75t_SL. The miss is thus within the spread between
placements of a long path whose length the pin plan sets, and the global
route's repair met it on r28 (worst setup +34.3 ps at global route). Making it hold on
every placement needs either the scan ports spread along the south edge
under their chains, which changes the block's pin plan, or chains cut by
distance to their ports rather than by stripes. Neither was done; the row
stays.
