Release 1.1
===========

Release 1.1 is the layout of run r29, built from commit 0bfd82a. It holds:

- the band read chain (runs/band_select.rst);
- the pair word and phase A's merge at the band pins, so that one read
  word leaves each band channel (runs/band_select.rst);
- the setup repair at placement (runs/placed_repair.rst);
- the port budgets counted by corner (runs/hold_agreement.rst);
- the ECO's repair of the scan enable tree's slew;
- port buffers held at their pins (runs/port_buffers.rst);
- the ECO and the final figures on sign-off's extraction
  (runs/hold_agreement.rst).

Release 1.1 was first the layout of run r28 (commit 32ec252), whose runs
follow the r29 section below; r28 stays buildable from commit aa7940e.
Release 1.0 (r21e, commit fd38798) stays buildable from its commit.

Whole run on r29
----------------

``make signoff`` ran from a clean clone of commit 0bfd82a with
``SIGNOFF_JOBS=8``. The flow rebuilt the layout in 1,392 s; its ECO'd DEF
has the same SHA-256 as r29's development build (e53248b9...), and the views
equal the committed LEF and models byte for byte. The whole run ended::

    SIGNOFF PASS havelock_tdr: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    PASS  record       19 of 19 items passed, 0 s

``lock`` was not applicable there, because that clone has no locked limits
beside it; ``signoff run ... --only lock`` in the development checkout
passed (2 of 2). Figures: setup +60.76 ps (func, SS), hold +6.10 ps (FF),
IR 2.63% (18.4 mV) on the worse rail, power 236.98 mW, mutants 93.3% (95%
in control logic), 100,430 synthesized cells. The own steps ended ``14
passed, 1 failed``. ``check_views`` failed on eight figures that are
pessimistic beyond 12 ps (``ring_out[7]`` earliest output 24.29 ps at SS,
``out_valid`` 17.99 ps at SS); none is optimistic and the eight worst
slacks equal sign-off's within 0.01 ps. The row ``view_model_ports`` lists
it; its cause was not read. The release run was not repeated on r29.

Whole run on r28 at 7cbaef4
---------------------------

``make signoff`` ran again from a clean clone of commit 7cbaef4 with
``SIGNOFF_JOBS=6``, with the views of commits 5dca449 and 4c56062 committed,
so that the whole run and every own check ran at one commit. Nothing that
builds the layout changed after 32ec252. The flow rebuilt the layout in
1,262 s; its ECO'd DEF has the same SHA-256 as r28's (41d65900...), and the
views it wrote equal the committed LEF and models byte for byte. The whole
run ended::

    SIGNOFF PASS havelock_tdr: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       19 of 19 items passed, 0 s

Its figures equal the r28 run's below: setup +44.23 ps (func, SS), hold
+9.06 ps (FF), IR 2.55% (VSS), power 237.5 mW, mutants 90%, 99,282
synthesized and 117,760 placed cells. The whole run took 6,613 s at 6 jobs
(a CI rehearsal ran beside it for its first 46 minutes), and ``make
signoff`` 181 minutes in all. It ended ``15 passed, 0 failed``:

================  ======  =====================================================
step              result  figures
================  ======  =====================================================
flow              PASS    1,262 s; the layout rebuilt to the ECO'd GDS
slack_cts         PASS    ``OPEN cts_setup_slack: -26.4 ps (slow)``, listed;
                          hold after the tree +10.1 ps (FF)
routed            PASS    ``OPEN grt_overflow``: 3 tracks, listed; 0 router
                          markers
landings          PASS
views             PASS    783 s
signoff           PASS    SIGNOFF PASS, 30 passed
check_views       PASS    all eight worst figures equal sign-off's within
                          0.01 ps with each corner's constraints; 16 ports'
                          models never optimistic, at most 12 ps pessimistic
floorplan         PASS
slvt              PASS
monitor           PASS
monitor_ir        PASS
monitor_timing    PASS    func SS hold out +18.1 ps, func FF hold in +22.4 ps
scan              PASS    16 chains of 1,697 to 1,698 flops
xprop             PASS
equiv             PASS
================  ======  =====================================================

The ``check_views`` failure of the 32ec252 run is thus closed inside
``make signoff`` too. The two OPEN rows are listed in ``signoff/pending``
and are not passes; the release run below was not repeated at 7cbaef4,
since the layout and the whole run's figures did not change.

Whole run on r28
----------------

``make signoff`` ran from a clean clone of commit 32ec252
with ``SIGNOFF_JOBS=6``. The timing models committed in 5dca449, written from
r28, were copied into that checkout before its whole run began. The flow
rebuilt the layout from the sources. Its DEF has the same SHA-256 as r28's,
which was built in the development checkout. ``make signoff`` then wrote the
views, and ran the whole sign-off command and the project's own checks. The
whole run ended::

    SIGNOFF PASS havelock_tdr: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 6335 s

It took 108 minutes at 6 jobs. For the first 50 of them, a CI rehearsal and
a view build ran beside it.

================================  ======================================
figure                            r28, whole run
================================  ======================================
setup, both modes, SS/TT/FF       +44.2 ps (func, SS); the flow read +45.0
hold, both modes, SS/TT/FF        +9.06 ps (FF); the flow read +9.06;
                                  SS +24.58 against the flow's +24.57
static IR drop, VDD / VSS         1.85% (13.0 mV) / 2.55% (17.9 mV)
power at the workload             237.5 mW (165.0 mW in the memories)
coverage, lines / branches        99.88% / 99.84%
mutants, all / control            90% / 90%
synthesized / placed cells        99,282 / 117,760
die area                          116,852 µm²
clock skew / port skew            53.1 ps / 32.0 ps (limit 41.7)
DRC                               242 of 1,209 windows, 0 violations
================================  ======================================

``runs/signoff.csv`` was rerecorded on r28 before this run. The port
buffers and the ECO on sign-off's extraction moved five figures: cell area
(18,300 to 18,447 µm²), setup slack (+39.4 to +44.2 ps), hold slack (+8.47
to +9.06 ps), power (236.5 to 237.5 mW) and wire length (1.022 to 1.026 m).
The recording command was::

    signoff run signoff/havelock_tdr.toml -D layout=eco -D work=build/r28 \
        --only placement,slack,routing,power,constrained,exceptions,sdc,electrical --record --out build/rec_r28 -j 6

The project's own checks
~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` wrote one line a step (``build/checks/signoff.txt``) and
ended ``13 passed, 2 failed``:

================  ======  =====================================================
step              result  figures
================  ======  =====================================================
flow              PASS    870 s; the layout rebuilt to the ECO'd GDS
slack_cts         FAIL    -26.4 ps at SS after the tree's repair, at
                          ``scan_out[15]``, with no pending row at 32ec252
routed            PASS    setup +45.0 ps, hold +9.1 ps, 0 router markers
landings          PASS    the committed landings equal the routed layout's
views             PASS    views written (556 s)
signoff           PASS    SIGNOFF PASS, 30 passed
check_views       FAIL    hand-off files' SS setup +42.88 ps against sign-off's
                          +44.23 ps; every other item passed, the models never
                          optimistic and at most 7.25 ps pessimistic
floorplan         PASS    66.66% at placement, 1:1.254
slvt              PASS    4.77% of cells (limit 28%)
monitor           PASS    60 µm from the core edge, no cell in the 5 µm halo,
                          nothing on M1 to M5 over the body
monitor_ir        PASS    4.34 mV (0.62%) at both pins, limit 7 mV
monitor_timing    PASS    func SS hold out +18.1 ps, func FF hold in +22.4 ps;
                          no path in shift
scan              PASS    16 chains of 1,697 to 1,698 flops, 27,158 scan flops
xprop             PASS
equiv             PASS    the ECO'd netlist against the RTL
================  ======  =====================================================

Both failures were closed after the run, on the same build and against the
same whole run, by commit 4c56062:

- ``slack_cts``: the miss is listed as ``cts_setup_slack`` with its cause.
  ``scripts/check_slack.py`` on the build's report then gives
  ``OPEN cts_setup_slack: -26.4 ps (slow)`` and exits 0. The row stays open.
- ``check_views``: the hand-off constraints of 32ec252 are written for all
  three corners at once. They count the port budgets from one register, not
  from the one that sign-off takes at each corner. ``make views-write`` now
  also writes each mode's constraints for each corner alone, and
  ``check-views`` times each corner with its own file. From the development
  checkout, the views were written from the final build into a folder of
  their own and checked against the whole run::

      make views-write WORK=/work/final/build/flow HANDOFF_DIR=build/views_final HANDOFF_WORK=build/views_final_work
      make check-views WORK=/work/final/build/flow HANDOFF_DIR=build/views_final \
          HANDOFF_WORK=build/views_final_work VIEWS_SIGNOFF=/work/final/build/signoff/havelock_tdr

  Every item passed. All eight worst figures equal sign-off's within
  0.01 ps, for example SS setup +44.23 ps against +44.23 ps and FF hold
  +9.06 ps against +9.06 ps. No model is optimistic, and the largest
  pessimism is 7.25, 6.00 and 4.31 ps at SS, TT and FF. The LEF and the three
  models equal the committed ones byte for byte.

``make signoff`` was not repeated at 4c56062; it was at 7cbaef4 (above).

Whole run on r26
----------------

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
doc/monitor.rst) then gave r21e's figures.

``runs/signoff.csv`` was rerecorded on r26 before that run, because the band
read chain moved the netlist and the layout: bench cycles (34,318 to
34,321), cell area (18,579 to 18,300 µm²), setup and hold slack, power (239.3
to 236.5 mW), wire length (1.104 to 1.022 m), synthesized cells (96,611 to
99,282) and timed endpoints (110,771 to 115,323), from
``--only design,bench,placement,slack,routing,power,record --record`` and
``--only size,constrained,exceptions,sdc,record --record`` on the same
layout.

The scan enable tree's slew (r26e)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

``signoff run signoff/havelock_tdr.toml --release -D layout=eco -j 6 --out
build/release`` ran on the same build as the whole run, from the same
checkout, once the whole run had ended. It ran to its end in 95 minutes and
failed on no line::

    PASS  drc          3 of 3 items passed, 5560 s
    PASS  mutants      2 of 2 items passed, 5576 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS havelock_tdr: 30 passed; not applicable: frozen, antenna, levels, faults

Every check gave the same verdict and the same 19 recorded figures as the
whole run. The release bars did not fail on ``signoff/pending``: the rows
there (``grt_overflow``, ``lanes3_cycles_per_tile`` and, from 4c56062 on,
``cts_setup_slack``) name the project's own checks, not items of the
sign-off command. They stay open, and this release does not close them.

Mutants of the band read chain
------------------------------

The whole run on r28 left five survivors. Two of them lie in the new RTL:
mutant 10 (``read_at[bank].bank == 2'(bank)`` stuck at 1,
rtl/tdr_band_buffers.sv:57) and mutant 111
(``g_select[3].g_next.valid_1`` stuck at 1). runs/mutants.rst argues, by
reading, that neither can change an output. The first adds bank reads and
the second stage loads that nothing takes. No test was written, because no
check of the outputs can catch them.
