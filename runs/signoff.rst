First whole sign-off run
========================

The RTL of commit 067dd9d went through the whole flow, ECO included, and the
whole sign-off command ran on the ECO'd layout in both modes at SS, TT and
FF. The runs are rows r10 and r11 of the run table. Flow runs used 8 threads,
the sign-off run 6 jobs.

Keep-out over the monitor (r10)
-------------------------------

An earlier layout with the monitor's M6 left open failed the keep-out check
on the routed DEF. A signal wire crossing on M7 dropped through M6 into the
stress pin's M5 window::

    FAIL keep-out: net7715 on M5, VIA56 over the monitor body

The monitor LEF now closes M6 over the body but above the supply pins, and
keeps two tracks (0.096 um) between every pin and the obstructions, because
the router spaces an obstruction as wide metal (0.072 um). A first try with
one track of clearance stopped global routing on pins with no access point.
On r10 and r11 the check passes::

    PASS keep-out: no signal wire or via on M1 to M5 over the monitor but those on its pins

Whole run on r10
----------------

``signoff run signoff/havelock_tdr.toml -D layout=eco -j 6`` on r10 (commit
2a4092c) ended::

    SIGNOFF FAIL havelock_tdr (not signed off): 25 passed; failed: crossings, ir, electrical, record

Every other check passed, among them drc, lvs, equiv, gatesim, bench,
coverage (99.9% of lines, 99.8% of branches), mutants (90%), slack (45 of
45), corners, clocks, exceptions and power (240 mW at the workload, 165 mW
of it in the macros). LVS traced the GDS metal to the cells' pins, since the
kit has no LVS deck.

===================  ========================================================  ===========================================
check                report line                                               fix
===================  ========================================================  ===========================================
crossings            ``other/u_control.u_ring_slave.*: ring_rst: matches no    ``ring_rst`` dropped from the entry's
                     crossing``                                                names; passes on r11 (``--only crossings``)
electrical           ``port_buffers: 1 ports meet logic with no buffer or      buffers put back after global placement
                     pad between: prev_valid``                                 (r11)
ir                   ``drop/VDD 36.508 % (at most 3), 256 mV at                open, in ``signoff/pending``
                     u_filter.g_lane[0].u_row_filter.g_buffer[0]...``
record               ``runs/signoff.csv has no row for havelock_tdr``          open, in ``signoff/pending``
===================  ========================================================  ===========================================

Timing-driven global placement had removed the buffer that the flow puts on
each port, and the input ``prev_valid`` met a NAND2 directly. A step after
global placement (``flow/port_buffers.tcl``) now puts back a buffer on every
data port that has lost it, and stops the flow if one is still missing. On
r11 it put back those of ``prev_valid`` and ``scan_en``.

Static IR drop
--------------

The sources were the pad landings of the integration notes, written from
the routed layout by ``scripts/gen_landings.py`` (48 VDD and 42 VSS pads,
1,152 source points). The average drop was 5.4 mV (0.8%). The worst nodes
were the row-filter memories of lane 0, stacked four high, which read 0.444,
0.472, 0.526 and 0.608 V from the south up. The steps between them (28, 54
and 82 mV) grow as one, two and three memories' current flows down one M9
strap, so the strap over the column is fed from its north end alone. The
mesh keeps M8 off the macros to leave their via stacks a clear path, and
without M8 nothing joins the M9 straps over a memory column or over a
channel between the 167 um memories to their neighbours. The cells in those
channels read up to 44 mV (6.3%). Away from the macros the cells read under
2%.

The monitor's pins read 41.1 mV (VDD) and 40.9 mV (VSS), against 7 mV
(``make check-monitor-ir``). The monitor sits under a pad, but each supply
pin is one M4 track high and its centre lies 0.8 um off its strap's centre,
because the floorplan script took the VDD straps' centres to lie 5.16 um
from the core edge where the grid puts them at 4.36 um. The stack down to
the pin has one V5 cut and four cuts on each other via layer.

The next grid runs M8 over the macros as well, with the macros' via stacks
placed round it in the grid's second pass, and the monitor gets supply pins
seven tracks high, centred under their straps. Neither change has been run
yet.

Own checks
----------

On the ECO'd layouts of r10 and r11 the floorplan, SLVT (2.5% of cells),
monitor placement and keep-out, scan shift (16 chains of 1,626 to 1,627
flops), four-state reset and equivalence scripts passed. The routed-slack
check passes on both. The monitor interface timing on r10, with the
sign-off run's SS and FF parasitics, passed in both modes, with 32.9 ps of
hold slack out of the monitor at FF as the least. The crossings check alone
(``--only crossings``) passed on r11 with the corrected entry.

==========================  =============  =============
figure                      r10            r11
==========================  =============  =============
placed setup slack          -69.6 ps       -70.3 ps
setup, slow, after ECO      +61.5 ps       +43.1 ps
hold, fast, after ECO       +9.0 ps        +11.0 ps
cells after ECO             119,096        120,179
hold buffers of the ECO     1,212          968
router markers, signal      0              0
monitor keep-out            pass           pass
port buffers                prev_valid     all
==========================  =============  =============

No whole sign-off run was made on r11. The grid changes of r12 and r13
that fixed the drop are in runs/ir.rst.

Whole run on r13: SIGNOFF PASS
------------------------------

``make signoff`` (``SIGNOFF_JOBS=8``) on commit 4fa2825 rebuilt the layout
from the sources in an empty ``build/flow`` (its ECO'd DEF equals that of
r13, byte for byte), checked the committed landings against it, and ran
``signoff run signoff/havelock_tdr.toml -D layout=eco -j 8 --record``, which
ended::

    SIGNOFF PASS havelock_tdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures, from ``build/signoff/havelock_tdr/report.json``, went into
``runs/signoff.csv``:

==========================  ============================================================
figure                      whole run on r13
==========================  ============================================================
setup slack                 +40.0 ps (func, SS); shift +3.07 ns
hold slack                  +7.1 ps (func and shift, FF); +30.8 ps at SS
static IR drop              2.97% (20.8 mV), at most 3%
power at the workload       239.3 mW, 165.0 mW of it in the macros
cells placed                117,859; cell area 18,579 um2, 68.3% with macros
die                         382.32 x 305.64 um
DRC                         0 violations in the 242 of 1,209 windows the deck ran on
coverage                    99.9% of lines, 99.8% of branches
mutants                     90% caught, 90% in control logic
==========================  ============================================================

Not applicable, with the command's reasons: ``frozen`` (the configuration
freezes nothing), ``antenna`` (the kit has no antenna rules), ``rebuilt``
(no [[rebuilt]] view is listed), ``levels`` (no hardened block with a GDS),
``faults`` (no [[fault]] is listed) and ``record`` (the figures were written,
not compared, since this run wrote them). The drc check ran the deck on a
sample of the die's windows, as on every run, and noted 143,622 markers in
16 rules that stock blocks break too, which it does not judge. The IR margin
is thin: 2.97% against 3% (runs/ir.rst).

The same ``make signoff`` then ran every check of the project's own on the
ECO'd layout; ``build/checks/signoff.txt`` ended ``12 passed, 0 failed``:
floorplan (66.74% at placement, 1:1.254), SLVT (1.88% of cells), monitor
placement and keep-out, monitor IR (0.62% on both pins), monitor interface
timing with the run's SS and FF parasitics (+19.7 ps least, hold out of the
monitor at SS; no timed path in shift), scan shift through all 16 chains,
the four-state reset simulation and the equivalence proof of the routed
netlist against the RTL.

``make views`` then wrote the hand-off views of r13 to ``build/views``:
GDS, LEF abstract, netlist, SPEF, Liberty at SS, TT and FF (each in a
session of its own), the SDC of both modes, the monitor's views and the
landings. Nothing beyond their writing was checked here.

The routed picture in this folder is r13's.

Whole run on r21e: SIGNOFF PASS (release 1.0)
----------------------------------------------

The layout of record changed after r13 (runs/closure.rst): memories side by
side 0.072 um apart, a strip under the band row kept free of cells, the row
filters held in regions, and M8 on every rail midpoint off the memories. A
first ``make signoff`` (``SIGNOFF_JOBS=8``) on commit 8f5569e (r21) failed
``electrical`` on one port buffer that the repair after the clock tree had
removed; every other check passed, ``record`` included. The ECO now puts
such a buffer back (r21e).

``make signoff`` then ran from a clean clone of commit 898efbf, which was
brought to fd38798 while its flow ran. The two commits differ only in the
committed timing models of ``views/``, which the flow does not read and the
``rebuilt`` check compares afterwards. Its ECO'd DEF equals that of r21e,
byte for byte. The sign-off command compared its figures with
runs/signoff.csv, which the slack and routing checks of r21 had renewed
(``--only slack,routing,record --record``): the wire length had moved 8.5%,
setup and hold within the record's bound. It ended::

    SIGNOFF PASS havelock_tdr: 30 passed; not applicable: frozen, antenna, levels, faults

==========================  ============================================================
figure                      whole run on r21e
==========================  ============================================================
setup slack                 +43.2 ps (func, SS); shift +3.00 ns
hold slack                  +5.2 ps (func and shift, FF); +32.7 ps at SS
static IR drop              VDD 1.85% (12.9 mV), VSS 2.65% (18.6 mV), at most 3%
power at the workload       240.1 mW, 165.0 mW of it in the macros
cells placed                118,125; cell area 18,612 um2, 68.3% with macros
die                         382.32 x 305.64 um, 116,852 um2 (goal at most 117,000)
port register skew          21.3 ps (SS), 20.0 ps (TT), 18.5 ps (FF), at most 41.7 ps
DRC                         0 violations in the 242 of 1,209 windows the deck ran on
coverage                    99.9% of lines, 99.8% of branches
mutants                     90% caught, 90% in control logic
record                      19 of 19 figures within 2% of runs/signoff.csv
rebuilt                     the committed LEF and three models equal the rebuilt ones
==========================  ============================================================

Not applicable, with the command's reasons: ``frozen`` (the configuration
freezes nothing), ``antenna`` (the kit has no antenna rules), ``levels``
(no hardened block with a GDS) and ``faults`` (no [[fault]] is listed). The
drc check noted 150,519 markers in rules that stock blocks break too, which
it does not judge.

The same ``make signoff`` wrote the hand-off views before the sign-off
command and ran every check of the project's own after it;
``build/checks/signoff.txt`` ended ``14 passed, 0 failed``: the views'
checks against the layout and against this run's slack (the model row open,
listed), floorplan (66.74% at placement, 1:1.254), SLVT (2.66% of cells),
monitor placement and keep-out (nearest row-filter cell 5.00 um), monitor
IR (0.62% on both pins), monitor interface timing (+20.8 ps least, hold out
of the monitor at SS; no timed path in shift), scan shift through all 16
chains, the four-state reset simulation and the equivalence proof of the
routed netlist against the RTL.

The routed picture in this folder is r21's, whose layout before the ECO is
r21e's.
