Hold agreement between the flow and sign-off
============================================

The ECO keeps 6 ps of hold margin, and on r21e sign-off read FF hold 6 ps
worse than the flow's final report, so the block passed on +5.2 ps. We
rebuilt r21e from commit 68b859d in ``/var/cache/havelock_tdr/build_views``
(``make eco`` at 4 threads, 118,125 cells as on r21e) and ran the sign-off
command's ``parasitics`` and ``slack`` checks on it::

    signoff run signoff/havelock_tdr.toml --only parasitics,slack -D layout=eco \
        -D work=/var/cache/havelock_tdr/build_views --out /var/cache/havelock_tdr/build_views/signoff_eco

Cause
-----

The parasitics were not the cause. Sign-off writes one SPEF and copies it
for SS, TT and FF (the three files are identical), and the router reads a
SPEF for every corner unless ``-corner`` limits it. Reading sign-off's SPEF
into the flow's final session, once or once for each scene with
``-corner``, gave the same FF hold, +10.68 ps, against sign-off's +5.18 ps.

The difference lay in the port budgets. Sign-off times each corner in a
session of its own, and counts the port budgets from the register nearest
that corner's mean clock arrival. The flow reads the constraints with both
corners loaded, so one register serves every scene, and under the router
the memories' clock pins are counted among the registers. The flow's
budgets of ``core_clk`` counted from ``u_filter.u_column_state.u_regfile.u_macro/rclk``,
sign-off's FF budgets from a register of phase B:

- sign-off, FF: ``0.2171 v input external delay`` (``u_phase_b.g_lane[1].u_lane.u_recurrence_c.offset[14]``),
  ``match_data[30]`` to ``u_front.u_match_in.in_data[30]``, slack ``0.0052``
- flow, fast, same SPEF: ``226.4276 clock network delay (propagated)``, same path, slack ``14.5661``

The data and capture paths agreed within 0.1 ps, so the 9.3 ps of the
reference's arrival is the whole gap on the input paths.

Fix
---

``flow/final_budgets.tcl`` sets the port delays of each mode again once the
parasitics are read, in the ECO and in the final report: the latest (-max)
from the slow corner's register nearest the mean arrival, the earliest
(-min) from the fast corner's, with memories and clock gates left out.
Extraction in both takes the platform's via resistance, as sign-off's does.
The ECO then found the input paths short of its 6 ps margin and added 808
cells where it had added 643, and sign-off on the result
(``signoff_eco2``, same command) read FF hold +10.81 ps.

Results
-------

Worst slack in ps. The flow's figures are those of the final report
(``6_final_figures.rpt`` of the eco variant).

=====  ======  =====  ============  ============  ============  ============
mode   corner  check  flow,         sign-off,     flow,         sign-off,
                      68b859d       68b859d       10f7367       10f7367
=====  ======  =====  ============  ============  ============  ============
func   SS      hold   +33.35        +32.71        +33.35        +32.71
func   FF      hold   +11.35        +5.18         +11.35        +10.81
shift  SS      hold   +33.35        +32.71        +33.35        +32.71
shift  FF      hold   +11.35        +5.18         +11.35        +10.81
func   SS      setup  +28.36        +43.15        +37.20        +43.15
func   FF      setup  +198.64       +207.94       +210.24       +207.94
shift  SS      setup  +2929.25      +3003.05      +2928.55      +3003.05
shift  FF      setup  +3485.22      +3523.44      +3484.94      +3523.44
=====  ======  =====  ============  ============  ============  ============

Hold now agrees within 0.64 ps at both corners and in both modes, so the
ECO's 6 ps is a margin again. The worst FF hold of both is the same memory
input (``u_front.u_reorder.g_bank[0].g_macro[0].u_match.u_macro``, sign-off
``0.0108``).

What is still open or unchecked:

- Setup at SS reads 5.95 ps worse in the flow than at sign-off. The
  register nearest the mean differs from sign-off's pick by a few ps of
  late arrival, and the router's extraction reads setup about 2.3 ps worse
  than sign-off's SPEF on the same layout. The flow errs on the safe side.
- Setup at FF and hold at SS count from the other corner's register, since
  one mode serves both scenes. Setup at FF reads 2.3 ps better than
  sign-off, with 208 ps of slack.
- Shift setup differs by 38 to 75 ps, on 3 ns of slack, and was not
  looked into.
- With the via resistance set, the router's extraction still reads FF hold
  0.55 ps better and SS setup 2.3 ps worse than sign-off's SPEF read into
  the same session. Whether the router's extraction takes the cuts'
  resistance at all was not checked.
- The TT corner is timed by sign-off only.

Release 1.1: the extraction
---------------------------

On r26, the flow's final SS hold was +25.7 ps and sign-off's +24.5 ps. That
is 1.2 ps apart; FF agreed within 0.5 ps. r27 rebuilds the same layout. On
r27, the netlist and the constraints of the views were timed in one session
twice, once with each SPEF:

=====================================  =============  ==============
SPEF                                   SS hold (ps)   SS setup (ps)
=====================================  =============  ==============
the router's (eco ``6_final.spef``)    +25.72         +33.41
sign-off's (``parasitics/SS.spef``)    +24.46         +39.38
=====================================  =============  ==============

The budgets, the constraints and the timer were the same, so the whole gap
lies in the extraction. The flow's router is one build of the place-and-route
program. Sign-off extracts with another build, through
``extract_parasitics`` on the layout. The two write SPEFs of 156 MB and
190 MB from the same layout, with different numbers of coupling
capacitances.

The fix:

- The ECO and the final report no longer use the router's own extraction.
  They read parasitics that ``flow/final_budgets.tcl``
  (``extract_as_signoff``) has extracted from the layout's DEF. The
  extraction uses sign-off's program and the platform's via resistance, as
  the hand-off views' parasitics always have.
- The ECO's repairs are therefore judged on sign-off's parasitics.
- On r28 the base layout's final FF hold read +4.27 ps on these parasitics,
  and the ECO added 1,317 cells to reach its margin. The router's own
  extraction had shown no such need.

The flow's final figures on r28 against sign-off's are given in
runs/port_buffers.rst.
