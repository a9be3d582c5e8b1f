Release 1.1
===========

Release 1.1 is the layout of run r26e, commit b68c00f: the band read chain
(runs/band_select.rst), the setup repair at placement
(runs/placed_repair.rst), the port budgets counted by corner in the ECO and
the final report (runs/hold_agreement.rst), and the ECO's repair of the scan
enable tree's slew. Release 1.0 (r21e, commit fd38798) stays buildable from
its commit.

Whole run
---------

``make signoff`` ran from a clean clone of commit 2a9809f with
``SIGNOFF_JOBS=6``. Its flow rebuilt r26 (the base flow and the ECO as they
stood at that commit), wrote the views, and ran the whole sign-off command
and the project's own checks. The whole run ended::

    SIGNOFF FAIL havelock_tdr (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    PASS  drc          3 of 3 items passed, 4366 s
    PASS  mutants      2 of 2 items passed, 4316 s

Every check but ``electrical`` passed, ``record`` compared 19 of 19
figures, and ``rebuilt`` held the committed models to the views that the
run wrote. The whole run took 73 minutes at 6 jobs, most of it in drc and
mutants.

================================  ======================================
figure                            r26, whole run
================================  ======================================
setup, both modes, SS/TT/FF       +39.4 ps (func, SS)
hold, both modes, SS/TT/FF        +8.5 ps (FF); the flow read +9.0 ps
static IR drop, VDD / VSS         1.85% (12.9 mV) / 2.55% (17.8 mV)
power at the workload             236.5 mW
coverage, lines / branches        99.88% / 99.84%
mutants, all / control            90% / 90%
synthesized cells                 99,282
die area                          116,852 µm²
DRC                               242 of 1,209 windows, pass
================================  ======================================

The project's own checks were run on the same build from a second
checkout while the whole run ended: floorplan (66.71% at placement), SLVT
(2.31%), the monitor's placement and keep-out, the monitor's pin IR (0.62%
on both rails), the scan shift through all 16 chains and the four-state
check all passed. Inside ``make signoff``, ``make check-views`` failed on
r26: the timing model of ``ring_in[0]`` is optimistic on hold by 9.0 to
10.8 ps at SS, TT and FF, and four figures are more pessimistic than the
12 ps bound (``view_model_ports`` in ``signoff/pending``; the cause was not
found). The monitor interface timing check had not ended when this record
was closed. The integration and monitor notes (doc/integration.rst,
doc/monitor.rst) still give r21e's figures.

``runs/signoff.csv`` was rerecorded on r26 before that run, because the band
read chain moved the netlist and the layout: bench cycles (34,318 to
34,321), cell area (18,579 to 18,300 µm²), setup and hold slack, power (239.3
to 236.5 mW), wire length (1.104 to 1.022 m), synthesized cells (96,611 to
99,282) and timed endpoints (110,771 to 115,323), from
``--only design,bench,placement,slack,routing,power,record --record`` and
``--only size,constrained,exceptions,sdc,record --record`` on the same
layout.

The scan enable tree's slew
---------------------------

The whole run failed ``electrical`` on r26::

    fail slew/func/SS: 18 pins over; worst g_lane_gate[0].u_gate.u_icg/SE 0.3475 ns (at most 0.32)
    fail slew/shift/SS: 18 pins over; worst g_lane_gate[0].u_gate.u_icg/SE 0.3475 ns (at most 0.32)

The scan enable tree is buffered on placed wires before the clock tree and
then kept, and on r26's routed wires its last nets went over the limit. The
ECO (commit b68c00f) now frees the tree, lifts scan_en's case value and
repairs slew with a 5% margin on the extracted wires, then keeps the tree
again. On r26 that took one buffer and one resize (r26e). Sign-off's
``electrical`` check alone on r26e passed 13 of 13 items, worst slew
286.9 ps at SS. The whole run and the own checks were not repeated on r26e,
and the views committed from r26e were not checked by ``make check-views``.

Release run
-----------

``signoff run signoff/havelock_tdr.toml --release`` was not run on r26 or
r26e. Each whole run takes about 75 minutes on this machine, and it could not
follow the whole run and end before this record was closed. Its bar allows
no pending row, and ``signoff/pending`` holds two, so it cannot end in a
pass on this layout:

- ``grt_overflow``: 3 tracks over the adjusted capacity (164 at 1.0).
- ``lanes3_cycles_per_tile``: 2,048 cycles a tile at three lanes against
  1,813.

The rows ``placed_setup_slack``, ``placed_hold_slack`` and
``view_model_ports`` of release 1.0 are gone at their causes.

Mutants of the band read chain
------------------------------

Two survivors of the whole run's draw lie in the new RTL:
``read_at[bank].bank == 2'(bank)`` stuck at 1 (rtl/tdr_band_buffers.sv:57)
and ``g_select[3].g_next.valid_1`` stuck at 1. By reading, the first makes a
bank read on every read of its half that passes it and the second loads
stage 3 in every cycle. Neither changes a word that a lane captures, only
memory reads and register loads, which the bench does not observe. No test
for them was written; they stay open here.
