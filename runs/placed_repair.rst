Setup repair at placement
=========================

The placed slack of the block swung by up to 170 ps between layouts that
differ in little (r19 -35.2 ps, r21 -135.3 ps). These runs looked for the
setup repair that runs before the clock tree, added one after detailed
placement, and followed the constraints through the placement steps. Every
run placed the present RTL (the two-lane netlist of the freeze) at 4
threads, and r23 went on through the clock tree.

No setup repair before the tree
-------------------------------

We read the stage scripts that `make place` runs and their logs. The
floorplan's repair runs on the synthesized netlist with no wires and found
nothing to do (``No setup violations found``). Timing-driven global
placement and the sizing step repair slew, capacitance and fan-out only,
detailed placement legalizes, the flow's own repair after placement is not
among the steps of `make place`, and the clock tree step skips its repair
(``SKIP_CTS_REPAIR_TIMING``), which ``flow/cts_post.tcl`` makes once the
tree stands. The placed figure was therefore that of the synthesized netlist
on placed wires, and the swing was its noise.

Placed again from commit 68b859d, the flow gave r21's figures exactly
(-135.3 ps, TNS -5,249.1 ps, hold -7.7 ps). The worst path runs from the
front's reset register to the match input's group counter through a chain
of buffers that placement had left behind::

    1   17.94  105.33  223.76 v load_slew15535/Y (BUFx4f_ASAP7_75t_R)
    9    9.16  102.93  718.25 ^ rebuffer8391/Y (BUFx2_ASAP7_75t_R)
    1    0.70   51.31  911.01 v _164992_/Y (AO32x1_ASAP7_75t_R)
                      -135.27   slack (VIOLATED)

The repair
----------

``flow/place_outputs.tcl`` now repairs setup after detailed placement. It
reads the functional constraints again, with their 25 ps of uncertainty and
the 5% and 10% derates, estimates the wires from placement and repairs setup
against the ideal clocks with the flow's margin of 10 ps. Because the
placement steps drop ``SETUP_SLACK_MARGIN``, the margin reaches the step as
``PLACE_SETUP_SLACK_MARGIN``. Every port buffer is held through the repair and
checked again after it with ``flow/port_buffers.tcl``, and detailed placement
and its legality check follow before the DEF is written. Hold is left to the
repair after the tree, but the setup repair also added 40 to 51 hold buffers
in front of the memories, and placed hold stayed at -8 ps.

On r22 the repair met every path. It resized about 45,000 cells, took out
1,724 buffers and added 956, and the cell area fell by 0.7%. The stage
report prints ``wns max 0.0`` for a met design, so the worst slack below is
the first endpoint of its list.

Constraints in placement
------------------------

The floorplan warned that four ring-bridge exceptions named instances that
were gone (held request and reply, setup bound and hold false path each),
and that the crossing bound was written to objects made again under their
names. ``flow/scan_swap.tcl`` deletes every flop and makes it again as a
scan flop under the same name, because the two masters differ in pins and
cannot be swapped in place. The constraints were bound before the swap, so
their old copies stayed behind, and the constraint writer dropped four of
them and wrote the crossing bound twice in ``2_1_floorplan.sdc``. The swap
now drops the loaded constraints first (the first ``set_mode``) and reads
them again once the scan flops stand. The floorplan's log now has one
warning that the first mode's constraints were dropped, which is the
intended step, and none of the four.

The written constraints also showed that the lockup latch's two exceptions
(its 833 ps bound from ``ring_clk`` and the hold false path) were not in
force in global placement, sizing and detailed placement. The stitch adds
the latch after the floorplan wrote the constraints that every placement
step loads, and ``3_place.sdc`` was a copy of them. Each placement step now
reads the functional constraints again (``flow/place_constraints.tcl``), and
the placement writes its own as ``3_place.sdc``.

``scripts/check_sdc_exceptions.py`` (`make check-sdc-exceptions`, in CI
after placement) matches every exception of ``constraints/func.sdc`` and
``constraints/shift.sdc`` to the stage files. Shift mode has no exception.
On r23 through the clock tree::

    NOTE constraints/func.sdc: 14 exceptions
    NOTE constraints/shift.sdc: 0 exceptions
    PASS 1_synth.sdc: 11 written, 12 of 12 source exceptions in force
    PASS 2_1_floorplan.sdc: 11 written, 12 of 12 source exceptions in force
    PASS 2_floorplan.sdc: 11 written, 12 of 12 source exceptions in force
    PASS 3_5_place_dp.sdc: 13 written, 14 of 14 source exceptions in force
    PASS 3_place.sdc: 13 written, 14 of 14 source exceptions in force
    PASS 4_cts.sdc: 13 written, 14 of 14 source exceptions in force

The writer joins the hold false paths of the two reset ports into one, so
13 written exceptions carry all 14. On its case (`make
test-check-sdc-exceptions`), the floorplan's exceptions under the placement's
name, the check failed as it must::

    FAIL 3_place.sdc: missing set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to $lockup_inputs
    FAIL 3_place.sdc: missing set_false_path -hold -from [get_clocks ring_clk] -to $lockup_inputs

With the latch's bound in force in global placement, the placement came out
at -24.8 ps before the repair, where r22's had -135.3 ps. After the repair r23's worst path is phase B's up
recurrence in lane 0, through three full-adder cells::

    3    2.20  132.53  590.34 v _168676_/SN (FAx1_ASAP7_75t_R)
    1    1.50   54.18  734.75 ^ _174471_/Y (AO33x2_ASAP7_75t_R)
                        30.52   slack (MET)

Placed hold
-----------

Placed hold is timed against ideal clocks, where the memories' 50 ps input
hold cannot be met, and the flow repairs hold after the tree. The placed
check (`make check-slack`) now reports hold and fails on setup alone, and
the checks after the tree's repair (`make check-slack-cts`) and after
routing fail on any negative hold, whether ``signoff/pending`` lists it or
not. On its case (`make test-check-slack`) the check after the tree failed
as it must::

    FAIL cts_hold_slack: -3.2 ps (fast); hold after the tree's repair must not be negative

Results
-------

=======  =======  ===========================  ==========  ==========  =================================================  =========
run      commit   change                       before      after       worst path                                         hold
=======  =======  ===========================  ==========  ==========  =================================================  =========
r21      68b859d  none, placed again           -135.3 ps   (none)      front's match input group counter                   -7.7 ps
r22      04bc7d8  setup repair at placement    -135.3 ps   +28.0 ps    warp's previous-frame tile counter                  -8.1 ps
r23      e897721  lockup bound in placement    -24.8 ps    +30.5 ps    phase B's up recurrence, lane 0                     -8.3 ps
=======  =======  ===========================  ==========  ==========  =================================================  =========

r23 then went through the rest of the flow and the ECO at 4 threads
(`make eco`). `make check-slack`, `make check-slack-cts`, `make
check-floorplan`, `make check-floorplan-routed`, `make check-sdc-exceptions`,
the routed check, the scan shift through all 16 chains (`make check-scan`)
and the proof of the ECO'd netlist against the RTL (`make equiv`) pass on it.

=====================================  ================  ================
figure                                 r21               r23
=====================================  ================  ================
placed setup                           -135.3 ps         +30.5 ps
placed hold                            -7.7 ps           -8.3 ps
setup after the tree (SS)              (not recorded)    +18.7 ps
hold after the tree (FF)               (not recorded)    +10.0 ps
global route overflow                  164 tracks        50 tracks
router markers                         0                 0
setup after the ECO (flow, SS)         +35.1 ps          +10.9 ps
hold after the ECO (flow, FF)          +11.4 ps          +7.0 ps
hold buffers in the ECO                636               948
cells after the ECO                    118,118           115,419
=====================================  ================  ================

Routed setup still meets, but with 24 ps less than r21, and the ECO's hold
margin shrank from 11.4 to 7.0 ps. Sign-off read hold 5.9 ps worse than the
flow on r21, so r23 would keep about 1 ps at sign-off, which was not run.

r22 and r23 place the same netlist, but their global placements differ,
because the latch's bound changed what timing-driven placement saw. Before
the repair they were 110 ps apart and after it 2.5 ps. The ``placed_setup_slack`` row went from
``signoff/pending`` because both placements meet setup.

Two netlists
------------

The band read chain (runs/band_select.rst) changed the netlist slightly:
99,312 cells against 96,611, the band buffers and phase B's queue alone.
Placed with the repair, the two netlists end 3.6 ps apart:

=======  =======  ======================  ==========  ==========  ===========================================
run      commit   netlist                 before      after       worst path
=======  =======  ======================  ==========  ==========  ===========================================
r23      e897721  release 1.0 RTL         -24.8 ps    +30.5 ps    phase B's up recurrence, lane 0
r26      46bfa4d  band read chain         -17.6 ps    +26.9 ps    phase B's divider, lane 1
r25h     60a486f  band read chain, other  (not read)  +32.0 ps    warp lane 1 fusion
                  stage regions
=======  =======  ======================  ==========  ==========  ===========================================

r26 was placed at 8 threads, r23 and r25h at 4.

Not checked: the early sign-off run on the placed DEF and the whole
sign-off on r23, and the worst routed setup path, which the stage's path
report does not list.
