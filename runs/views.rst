Hand-off views
==============

The released views are those of r21 (commit 8f5569e), written by
``make views-write`` and committed with ``make release-views``. The whole
``make signoff`` run on that commit writes them again before the sign-off
command, whose ``rebuilt`` check holds the committed LEF and models to them,
and checks them afterwards against that run's own slack (``check-views``).

r21e rebuilt, model pessimism
-----------------------------

We rebuilt r21e in ``/var/cache/havelock_tdr/build_views`` with the ECO of
commit 10f7367 (runs/hold_agreement.rst), wrote the views with
``make views-write`` and compared them with the sign-off command's
``parasitics`` and ``slack`` checks on the same layout (``signoff_eco3``).
The models missed the old 1% or 1 ps band on 11 of 96 port figures, by up to
8.5 ps, as on r21e. Each miss was on the safe side, but 35 figures lay
between 0.01 and 1.16 ps on the unsafe side, inside the band: the hold of
``match_data[0]`` at TT, for example, was 1.16 ps too small in the model.

We looked for a cause in the writer's inputs first. Each model was already
written in a session of its own, from constraints without
``set_driving_cell``. Models written with the driver kept, without the
output load, without the resets' input delays, and with the SPEF read both
before and after the constraints were each byte-identical to the first, so
none of these inputs moves the writer. The gaps lie in its arcs:

- ``ring_out``: the earliest arrival is 7 to 8.5 ps early in the model. The
  flat path runs from the ring reset synchronizer's second stage through the
  idling gate, and at SS the model's early arc gives 720.9 ps where the flat
  path takes 729.8 ps before derating.
- ``match_ready``, ``flow_ready``, ``out_valid``: outputs gated by the core
  reset synchronizer, whose latest arrival is 3.6 to 5.5 ps late in the
  model, and ``out_valid``'s earliest up to 6.3 ps early.
- ``out_ready``: the hold requirement is up to 6.1 ps large. Its table
  changes by 9 ps between the 40 and 80 ps clock-slew rows, and a BUFx2
  gives ``core_clk`` about 50 ps.

``flow/handoff.tcl`` now raises every setup and hold table of a model and
lowers every early clock-to-output table by 1.5 ps. The view check fails on
any optimistic figure and on any figure more than 12 ps pessimistic, the
bound that doc/integration.rst gives the chip.

``make check-views VIEWS_SIGNOFF=build/flow_views/signoff_eco3`` then
passed::

    PASS view timing: hold func FF: hand-off files +10.81 ps, sign-off +10.81 ps
    NOTE view timing: SS model against sign-off on 16 ports, at most 9.91 ps pessimistic
    NOTE view timing: TT model against sign-off on 16 ports, at most 9.22 ps pessimistic
    NOTE view timing: FF model against sign-off on 16 ports, at most 8.83 ps pessimistic
    PASS view timing: whole-block slack within 1 ps, and 16 ports' models never optimistic and at most 12 ps pessimistic against sign-off at SS, TT and FF

=======================  ==================  ==================
figure                   models before       models after
=======================  ==================  ==================
optimistic figures       35 of 96, up to     none
                         1.16 ps
most pessimistic         8.49 ps             9.91 ps
                         (``ring_out[0]``,   (``ring_out[0]``,
                         SS)                 SS)
least pessimistic        (optimistic)        0.11 ps
=======================  ==================  ==================

On the unguarded models the check failed, with 35 lines such as::

    FAIL view timing: SS match_data[0] hold: model 273.12 ps, flat 274.15 ps, 1.03 ps optimistic

A copy of the guarded FF model with ``out_ready``'s hold tables raised by
a further 12 ps failed on the bound::

    FAIL view timing: FF out_ready hold: model 180.72 ps, flat 166.58 ps, 14.14 ps pessimistic (at most 12)

The LEF, Liberty,
SDC and GDS checks passed as before. The committed ``views/*.lib`` are still
those of r21e without the guard, and ``rebuilt`` will fail on them until
they are renewed (``make release-views``).

r21
---

A first ``make check-views`` on the r21 build, against the slack check that
renewed the record (``signoff run ... --only slack,routing,record --record``),
gave:

================ ====== ===========================================================
check            result figures
================ ====== ===========================================================
LEF              pass   382.32 x 305.64 um as the die, 411 signal and 2 supply
                        pins equal to the DEF's ports, M1 to M9 obstructed
Liberty          pass   411 ports and 844 arcs at each of SS, TT and FF, read
                        by OpenSTA with no message
SDC              pass   1,426 lines (func) and 1,250 (shift), no path
GDS              pass   260 masters and 310,004 instances as in the DEF
timing, worst    pass   within 0.31 ps of sign-off in both modes at SS and FF
timing, models   open   11 of 96 port figures outside 1% or 1 ps
================ ====== ===========================================================

====== ====== ========= =========== =============
mode   corner check     hand-off    sign-off
====== ====== ========= =========== =============
func   SS     setup     +49.93 ps   +49.88 ps
func   SS     hold      +32.71 ps   +32.71 ps
func   FF     setup     +212.48 ps  +212.62 ps
func   FF     hold      +5.84 ps    +5.53 ps
shift  SS     setup     +3003.04 ps +3003.04 ps
shift  FF     setup     +3523.44 ps +3523.43 ps
====== ====== ========= =========== =============

The model misses of r21 are all on the safe side: the models give the ring
and ``out_valid`` outputs an earliest arrival 6 to 8.5 ps earlier than the
flat layout, ``out_ready`` a hold requirement 4 to 6 ps larger, and the
latest ``match_ready`` and ``out_valid`` outputs 3.7 ps later at FF. The
``ring_in`` hold, 1.8 ps optimistic on r13, is now within 1% or 1 ps.

================ ================ ========= ========= =========
port             figure           SS        TT        FF
================ ================ ========= ========= =========
``out_ready``    hold             +6.1 ps   +3.9 ps   within
``ring_out[0]``  earliest output  -8.5 ps   -6.6 ps   -7.2 ps
``ring_out[7]``  earliest output  -8.4 ps   -7.8 ps   -7.4 ps
``out_valid``    earliest output  within    within    -6.3 ps
``out_valid``    latest output    within    within    +3.7 ps
``match_ready``  latest output    within    within    +3.7 ps
================ ================ ========= ========= =========

A positive gap is a later arrival or a larger requirement in the model, a
negative one an earlier arrival.

r13
---

The views were written by ``make views`` from the ECO'd layout of r13,
rebuilt from commit 7ae477c, and checked against the sign-off command's slack
check on the same layout (``signoff run signoff/havelock_tdr.toml --only
slack -D layout=eco --out build/signoff_slack``, whose report names the same
``6_final.def``). The whole sign-off command was not run here.

Results
~~~~~~~

================ ====== ===========================================================
check            result figures
================ ====== ===========================================================
LEF              pass   382.32 x 305.64 um as the die, 411 signal and 2 supply
                        pins equal to the DEF's ports, M1 to M9 obstructed over
                        the whole block
Liberty          pass   411 ports and 844 arcs at each of SS, TT and FF, every
                        port timed but ``scan_en`` and ``test_mode``, read by
                        OpenSTA with no message
SDC              pass   1,426 lines (func) and 1,250 (shift), no path, both
                        read on the netlist with no message
GDS              pass   259 masters and 310,945 instances drawn and placed as in
                        the DEF, with 29 memories and the monitor as black boxes
timing, worst    pass   see the table below
timing, models   fail   13 of 96 port figures outside 1% or 1 ps, listed below
rebuilt          pass   4 of 4 committed views equal the ones just built
================ ====== ===========================================================

Worst slack from the hand-off netlist, SPEF and SDC alone, against the
sign-off run:

====== ====== ========= =========== =============
mode   corner check     hand-off    sign-off
====== ====== ========= =========== =============
func   SS     setup     +40.08 ps   +40.02 ps
func   SS     hold      +30.76 ps   +30.76 ps
func   FF     setup     +204.13 ps  +204.29 ps
func   FF     hold      +7.06 ps    +7.06 ps
shift  SS     setup     +3068.01 ps +3068.01 ps
shift  SS     hold      +30.76 ps   +30.76 ps
shift  FF     setup     +3542.89 ps +3542.89 ps
shift  FF     hold      +7.06 ps    +7.06 ps
====== ====== ========= =========== =============

The models were compared on 16 ports of the west, east and ring interfaces.
The largest gaps were 5.5 ps at SS, 4.5 at TT and 3.4 at FF, on the ready
outputs' clock-to-output, which stays within 1% of its 360 to 620 ps. These
miss the bar:

============= ======= ============== ============== =====================
port          figure  SS             TT             FF
============= ======= ============== ============== =====================
``ring_in``   setup   +2.1 ps        +2.1 ps        +2.0 ps
``ring_in``   hold    -1.7 ps        -1.8 ps        -1.6 ps
``out_ready`` hold    +4.7 ps        within 1%      within 1%
============= ======= ============== ============== =====================

A positive gap is a model more pessimistic than sign-off. The ring inputs'
hold is up to 1.8 ps optimistic in the model, so the chip should keep 2 ps
of hold margin at ``ring_in`` or time the block flat. The parasitics and
constraints are not the cause, since they reproduce sign-off's worst slack.
The models' arcs are, and they stand in ``signoff/pending``.

Changes that the checks brought
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The flow's SPEF leaves the via resistance out, and the SDC view took the
  reference register of each port budget from a session at SS with no
  parasitics. With those, the hand-off files read func setup at SS as
  +42.61 ps against sign-off's +40.02. The SPEF is now extracted in
  OpenROAD with the platform's via resistance, and equals sign-off's
  extraction but for its date line.
- The reference register is now the one nearest the mean arrival at SS, TT
  and FF together, so one SDC serves all corners (within 0.2 ps above).
- Written with three corners loaded, the SDC named the monitor's library of
  each corner, and the SDC check failed on four unmatched library cells in
  each mode. The derates on the memories and the monitor now name the cell
  under any library.
- The timing models are written with the same Liberty copies as the
  constraints, the clock gates' enable conditions removed, as sign-off times
  them. The compared figures did not move with it.
- The timing check first read a reset's max-delay path to ``ring_out`` as a
  127 ps model gap at SS. It now compares clocked paths only.

Bad inputs
~~~~~~~~~~

Each check was seen to fail once:

- LEF: ``tests/cases/views/`` holds a small DEF and a LEF that passes, and
  four that fail: a pin on the wrong side (shape and side reported), a pin
  of the wrong direction, M3 obstructed over half the block (one opening of
  40 um2) and no M8 obstruction.
- Liberty: ``tests/cases/views/liberty_dropped_arc`` has an FF model whose
  input ``din`` lacks its hold arc. SS and TT pass and FF fails.
- SDC: ``tests/cases/views/sdc_faults`` has a func SDC that sources the
  sign-off helper (reported twice, as a read of another file and as a path)
  and a shift SDC with an unknown port (OpenSTA's warning 366).
- GDS: in a scratch copy of the GDS the cell of ``INVx2_ASAP7_75t_R`` was
  emptied, and the check failed on its 2,173 instances.
- timing: the model gaps above. With the flow's own SPEF in a scratch copy
  of the views, the worst-slack part failed in six of eight figures. Func
  setup read +37.47 ps at SS against +40.02 and +206.68 at FF against
  +204.29, func and shift hold at FF +11.16 ps against +7.06, and shift setup
  at SS +3045.33 against +3068.01.
- rebuilt: one setup value of ``build/views/havelock_tdr_ff.lib`` was moved
  from -72.75 to -75.03 ps. ``signoff run ... --only rebuilt`` failed on
  that entry, and passed again once the file was restored.
