Static IR drop: the supply grid over the macros
===============================================

The whole sign-off run on r10 failed on static IR drop (runs/signoff.rst):
36.5% at the row-filter memories of lane 0, against 3%, and 5.9% at the
monitor's supply pins, against 1%. Runs r12 and r13 of the run table rebuilt
the layout from the same RTL (commit 067dd9d) with two changes to the grid
each, and ran sign-off's ``ir``, ``drc`` and ``grid`` checks on the ECO'd
layout (``--only``, 8 jobs). The supply landings were written again from
each layout by ``scripts/gen_landings.py``, since they follow the monitor.

r12: M8 over the macros, monitor centred under its straps
---------------------------------------------------------

Changes, from the diagnosis of r10:

- The M8 straps ran over every macro. Before, temporary M8 obstructions kept
  them off, and the M9 straps over a memory column were fed from its ends.
- The monitor's supply pins went from one M4 track to seven (0.312 um high),
  and the floorplan script placed the VDD pin at 4.36 um from the core edge
  plus a multiple of 6.72 um, where the grid puts the VDD straps' centres;
  it had assumed 5.16 um.

The first try stopped in the grid step: the monitor got no via stack at all
(``The grid "monitor - u_monitor" (Instance) does not contain any shapes or
vias``). M8 straps of both nets alternate every 0.27 um, so one of the other
net always came within M8 spacing of a stack on a pin 0.312 um high. M8 was
then kept off the monitor only, and the flow ran through.

Result, sign-off ``ir`` on r12::

    fail drop/VDD: 19.073 % (at most 3), 134 mV at u_filter.u_column_state.u_regfile.u_macro (67.9, 202.8)
    fail drop/VSS: 13.195 % (at most 3), 92.4 mV at u_filter.u_column_state.u_regfile.u_macro (67.9, 202.416)

and 3.33% (23.3 mV) at the monitor's pins. Counting the via stacks on the
memories' supply bars in the DEF showed the cause: most memories kept 3 to 6
stacks a net, where their bars and the M9 straps cross several hundred
times. A memory's supply bars are 0.096 um high every 0.384 um, VSS and VDD
in turn, and a stack on a bar must keep M8 spacing to the straps; with a
strap every 0.27 um almost none could. The grid's current file showed each
stack carrying about 0.75 mA of a row-filter memory's 4.3 mA. The monitor
had one stack a pin, and each stack one V5 cut: the kit's default V5 rule
allows a single cut on an M6 pad of any other width than 0.288 um.

r13: M8 between the bars, monitor pins of seven bars
----------------------------------------------------

- ``flow/macros.tcl`` puts every memory's lower edge on a multiple of
  0.384 um from the core edge, and memory columns at a pitch rounded up to
  it. All memories then have their bars at the same place against the rows.
- ``flow/pdn.tcl`` keeps M8 straps only at the rail midpoints that fall
  0.187 to 0.293 um past a bar's lower edge, where a strap keeps M8 spacing
  to the stacks on both neighbouring bars: 18 of every 64 midpoints, VDD and
  VSS in turn, repeating every 17.28 um.
- Each monitor supply pin is seven bars one track high, three tracks apart,
  each with its own stack. A single pin 0.288 um high would take the wide
  V5 rule (9 cuts) but breaks the deck's M4 width rule (no even multiple of
  24 nm), and bars two tracks apart would put the stacks' M8 pads 16 nm and
  their V8 cuts 56 nm apart, under the 40 and 57 nm rules.

A floorplan-only trial counted the stacks before the full run: every
memory now has one stack on each bar under each M9 strap (55 to 868 a net),
and the monitor seven a pin.

Sign-off on r13 (``--only ir,drc,grid``)::

    PASS  grid         7 of 7 items passed, 227 s
    FAIL  ir           2 of 4 items passed, 1552 s
            fail pending/drop/VDD: nothing fails under the pending row havelock_tdr:ir:drop/VDD: remove the row
            fail pending/drop/VSS: nothing fails under the pending row havelock_tdr:ir:drop/VSS: remove the row
    PASS  drc          3 of 3 items passed, 2045 s

The two failing items are only the pending rows, which were then removed.
The worst nodes in the grid's voltage files:

================  ==========================  ==========================
figure            r12                          r13
================  ==========================  ==========================
VDD drop          19.1% (134 mV), regfile     2.84% (19.9 mV), lane 0 row filter
VSS drop          13.2% (92.4 mV), regfile    2.97% (20.8 mV), regfile
monitor pins      3.33% (23.3 mV)             0.62% (4.34 mV)
stacks a memory   3 to 60 a net               55 to 868 a net
placed setup      -26.6 ps                    -45.2 ps
setup after ECO   +16.0 ps                    +45.8 ps
hold after ECO    +11.1 ps                    +11.2 ps
cells after ECO   119,208                     117,859
router markers    0 signal, 24 at macros      0 signal, 10 at macros
================  ==========================  ==========================

The rail limit is met with little margin: VSS at the column-state register
file reads 2.97% against 3%. That memory draws 6.6 mW, twice any other, and
in the grid's current file its current enters at the memory's centre and
reaches the stacks along its M4 bars, through one V5 cut a stack (11.8 ohm
in sign-off's model). More
margin would need a second M9 strap over it or fewer, wider M8 straps; that
has not been tried. The drc check ran the deck on 242 of the die's 1,209
windows, as it does on every run; the others were not checked.

Checks changed with the grid
----------------------------

``scripts/check_monitor.py`` and ``scripts/check_floorplan.py`` now take
the monitor's body to end below its signal pins, since the supply pins
reach further down. On r13's ECO'd DEF with one M4 wire added across the
monitor's body, ``check_monitor.py`` failed as it should::

    FAIL keep-out: 1 signal nets on M1 to M5 over the monitor: _000001_ (M4)

and passed on the DEF as routed.
