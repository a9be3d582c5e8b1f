Mutant runs
===========

Sign-off draws 30 mutants over all modules and 20 more in control logic from
the RTL as synthesis reads it, and runs every bench run on each until one
fails. The draw depends only on the text of each expression, so the RTL of
commit 7ae477c and the bench changes after it give the same 50 mutants. Two
more were drawn and replaced, because sign-off proved that they change no
output.

The first run was made from the worktree on commit 7ae477c with::

    signoff run signoff/havelock_tdr.toml --only mutants --out /var/cache/havelock_tdr/wt_tests/mutants0

It caught 27 of the 30 (90%) and 18 of the 20 in control logic (90%), with
the bars at 26 and 14. The five survivors were undecided by sign-off's own
proof, which stops after about a minute on a design of this size.

Survivors
---------

====  ========  ========================================================  ==========
no.   draw      change                                                    verdict
====  ========  ========================================================  ==========
8     all       ``tdr_band_buffers.sv:47``, bit 1 of ``a_ce[1]``          equivalent
                inverted in ``a_active[1]``
10    all       ``tdr_band_writer.sv:116``, bit 12 of row 1 of bank 3     equivalent
                stuck at 1 before the fresh rows are put in
24    all       ``tdr_warp_lane.sv:197``, the enable of                   equivalent
                ``match_pipe[2]`` of lane 1 stuck at 1, so that the
                register also shifts in reset
96    control   ``tdr_seq_a.sv:169``, ``next_valid`` stuck at 1 in        equivalent
                ``fwd_ready``
99    control   ``tdr_band_buffers.sv:48``, ``b_half == 0`` stuck at 1    equivalent
                in ``b_active[0]``
====  ========  ========================================================  ==========

None of the five can change an output at two lanes, the lane count of the
RTL that sign-off reads, so no bench check can catch them. At one or three
lanes the rows of a group change, and the reasons given for mutants 8 and 10
would have to be made again. The reasons follow.

Mutant 8
    ``a_active[1]`` becomes high whenever ``a_ce[1]`` is not 0b0010, idle
    cycles included, so half 1's clock runs more often. Extra edges with no
    enable only make the memory's read data unknown, and every read word is
    taken in the cycle after it is read, before such an edge can reach it.
    The clock is lost only at the second of two consecutive cycles with
    ``a_ce[1]`` = 0b0010. That pattern is the merge read of group 2 (bank 1
    alone), and merge reads come one column every second cycle, because
    lane 0 delivers rows 0 and 1 of a column in consecutive cycles and only
    row 0 starts a column. Between two such reads there is either no access
    or the group's write to banks 1 and 2, and both keep the clock running.
Mutant 10
    The bit is in tile row 16 (bank 3, row 1), outside the rows that group 3
    writes (12 to 15). Group 3 still writes bank 3 whole, with row 16 at 0
    and now with bit 12 set. Group 4 then writes rows 16 to 19 of the same
    columns as fresh rows, merging only row 15 from the bank, and phase B
    reads the half only after the tile's last group. The wrong bit is
    therefore always overwritten before it is read.
Mutant 24
    In reset, ``match_pipe[2]`` takes ``match_pipe[1]`` instead of 0. The
    core reset reaches the lanes through the synchronizer and two registers,
    and the synchronizer holds its output low for at least two core edges
    however short the pin's pulse is. At the first edge in reset
    ``match_pipe[1]`` becomes 0, and at the second ``match_pipe[2]`` takes
    that 0. When reset ends both registers are 0, as without the mutant.
Mutant 96
    ``fwd_ready`` also needs both banks of the next group full. The stream
    inputs count the same stripes, tiles and groups as the sequencer, so a
    bank is full only with a group that the sequencer has not started yet,
    and ``next_valid`` is then 1. After the last group starts, ``settle``
    keeps ``fwd_ready`` low for four cycles, while the released bank of the
    group before is cleared at the first edge. Both inputs clear their banks
    when the frame ends, and a new frame's first beat sets ``next_valid``
    again through ``frame_start``.
Mutant 99
    Half 0's clock also runs while phase B reads half 1. The read select of
    each memory is unchanged, so these extra edges carry no enable, and as
    for mutant 8 they only make read data unknown after the cycle in which
    a read word is taken (two cycles after a phase A read, three after a
    phase B read).

Checks added
------------

The runs ``core_reset`` and ``ring_reset`` gained passes that reset one side
alone right after a write at each request toggle value (Testbench,
core_reset and ring_reset). Each new check was first seen to fail on a fault
planted in a scratch copy of the RTL or of the bench, built and run with
``tb/run.sh core_reset ring_reset``:

=====================================================  ==========  ===========================================
planted fault                                          run failed  first message
=====================================================  ==========  ===========================================
core side clears its last-seen request toggle to 0 in  core_reset  MON_TEMP reads 0x5A3C after the core reset
reset and acts on an edge while the ring side still                (the write at toggle 1 ran again)
sees the core held (the fault of review case S2)       ring_reset  FILTER reads 0x0ABC00F1 after a core reset
                                                                   and a ring reset, at toggle 1
the same, with the toggle cleared to 1                 core_reset  MON_TEMP reads 0x5A3C, at toggle 0
                                                       ring_reset  the same FILTER message, at toggle 0
a ring reset alone clears the request toggle, and the  ring_reset  FILTER reads 0x0ABC00F1 after a core reset
core acts on an edge while the ring is in reset                    and a ring reset
the slave ignores the symbol sampled at the first      ring_reset  read in the first ring cycle after the
edge after a ring reset                                            ring reset gives status 0x00
the slave and the core ignore the core hold            core_reset  read in the first ring cycle after the
                                                                   core reset gives status 0x01 and the ID
the bench expects FILTER at its reset value after the  core_reset  FILTER reads 0x0ABC00F1 after the core
write sent in the first ring cycle, and the wrong                  reset
MON_TEMP value after the ring reset                    ring_reset  read in the first ring cycle after the
                                                                   ring reset gives the other value
=====================================================  ==========  ===========================================

The first fault passes the bench of commit 7ae477c, whose core_reset run
resets the core after a write only at toggle 0. With only a toggle
cleared, on either side, and the hold rule kept, both runs pass, because the
core acts on a toggle edge only while neither side is held.

Another draw
------------

To look for weak checks beyond the drawn 50, we also ran the check with
``--seed 2`` on commit bdc3b14, out to
``/var/cache/havelock_tdr/wt_tests/mutants_seed2``. It caught 26 of 30
(87%) and 18 of 20 in control logic (90%), and set aside two mutants by
sign-off's memory rule. Six survived:

====  ========  ========================================================  ==========
no.   draw      change                                                    verdict
====  ========  ========================================================  ==========
3     all       ``tdr_ring_slave.sv:52``, ``ack_seen`` inverted, so that  killed
                the slave takes the acknowledge in the cycle after the
                issue
13    all       ``tdr_prev_input.sv:91``, bit 14 of ``line_next`` stuck   long
                at 0                                                      counter
26    all       ``tdr_divider.sv:70``, the enable of stage 3's            equivalent
                ``remainder`` of lane 1 stuck at 1
30    all       ``tdr_reset_sync.sv:12``, ``stage1`` of the core reset    equivalent
                synchronizer stuck at 1
101   control   ``tdr_ring_bridge.sv:83``, the enable of ``reply_rdata``  killed
                stuck at 1, so that it follows the register after the
                access
103   control   ``tdr_ring_bridge.sv:83``, the enable of ``reply_error``  equivalent
                stuck at 1
====  ========  ========================================================  ==========

Mutant 3
    With the core clock at 833 ps the reply is back in the bridge within one
    ring cycle, so the early capture still takes the right data. It does end
    the outstanding request two ring cycles early. The ring run now sends a
    read right after a write's S9 with no idle symbol. That read is issued
    3 ring cycles after the write, still outstanding, and must be refused.
Mutant 101
    The held reply then follows the register until the acknowledge reaches
    the ring side, about 15 core cycles later. The ring run now reads
    DROPPED while a beat is dropped in every core cycle, and the value must
    be the count at the issue edge within 5. The mutant gives 15 more.
Mutant 103
    ``reply_error`` depends only on the held address, which changes only
    when a request is issued, so following it in every cycle gives the
    value of the access itself.
Mutant 26
    As for mutant 24, the stage shifts in reset instead of clearing. The
    stage before it and its divisor are 0 after the first edge in reset, so
    the next edge loads 0, and the core reset lasts at least two edges.
Mutant 30
    The core reset is released one edge earlier. Every unit resets within
    one edge, and after a core reset all readies stay low until software
    sets START, at least 36 ns later, so no output can tell the difference.
    The second stage guards against a metastable release, which no
    simulation shows.
Mutant 13
    Bit 14 of the previous-frame line count is reached only after 16,384
    window lines, that is 1,024 tiles in one frame, about 2.6 million core
    cycles. No run of the bench can be that long.

Both new checks were first seen to fail on the mutant planted by hand in a
scratch copy of the RTL, with ``tb/run.sh ring``: the read after the write
gave status 0x01 and data 0x01230045, and DROPPED read 0x408 (1,032) with
1,017 beats dropped at the issue edge.

Rerun
-----

The check was run again on commit e49ba38, with the new reset passes, by::

    signoff run signoff/havelock_tdr.toml --only mutants --out /var/cache/havelock_tdr/wt_tests/mutants

It drew the same 50 mutants and gave the same verdicts: 27 of 30 caught
(90%), 18 of 20 in control logic (90%), and the same five survivors, which
are equivalent as shown above.

At the end both draws were run on commit 0f4c11c, which adds the two ring
checks, with ``-j 2`` and out to ``mutants_final`` and
``mutants_seed2_final`` under the same folder:

=========  ======================  ======================  =========================
draw       all modules             control logic           survivors
=========  ======================  ======================  =========================
default    27 of 30 (90%)          18 of 20 (90%)          8, 10, 24, 96, 99
seed 2     27 of 30 (90%)          19 of 20 (95%)          13, 26, 30, 103
=========  ======================  ======================  =========================

The ring run now catches mutants 3 and 101 of the second draw. The default
figure can rise only with a change of the RTL, because no bench can catch
an equivalent mutant.

Release 1.1: the band read chain
--------------------------------

The whole run of ``make signoff`` on r28 (commit 32ec252) drew over the new
RTL. It caught the bars and left five survivors. Survivors 9, 24 and 95 are
the same changes as mutants 10, 24 and 96 above, under new numbers. The
other two lie in the band read chain:

Mutant 10
    ``read_at[bank].bank == 2'(bank)`` stuck at 1 in ``b_sel``
    (``rtl/tdr_band_buffers.sv:57``). The note does not say which bank's
    compare was drawn. By reading:

    - For bank 1, 2 or 3, a read of an earlier bank would replace the word
      at that bank's stage with the bank's own word. Every workload run
      reads all four banks and compares every output word, so the bench
      would catch it.
    - For bank 0, every read of a half also reads bank 0 of that half as it
      passes, and stage 0 loads that word. Stage 0's word moves on only if
      no later stage takes its own. The read's own bank, one to three
      stages on, replaces it with the word that was asked for.

    Phase A keeps off a half while phase B holds it, or while a read of it
    is still on its way (the ownership assertions), so the extra read meets
    no write. It changes only memory reads and stage loads that no output
    uses.
Mutant 111
    ``g_select[3].g_next.valid_1`` stuck at 1
    (``rtl/tdr_band_buffers.sv:185``). Stage 3 then loads in every cycle,
    either its own word (when a read of bank 3 is due) or stage 2's.
    Stage 2 loads only when a read passes it, and the queue takes the last
    stage's word only six cycles after its read. In that cycle stage 3
    loads the same word with or without the mutant. The extra loads change
    the chain's output only in cycles in which nothing takes it.

No test was added for either mutant. Neither can change an output, so no
bench check can catch them. A check would have to watch the memories' read
enables or the stage registers inside the block, and the bench does not
reach into the design. This is an argument from reading the RTL. It was not
proved, and sign-off's own proof did not decide either mutant within its
time.

Release 1.2: warp word reuse and the monitor result pair
--------------------------------------------------------

On commit b75623e, with the RTL of 813abfb and the bench runs of 3e4bca4,
the check in a CI rehearsal (``make signoff-rtl`` in a clean clone) caught
29 of 30 mutants over all modules and 18 of 20 in control logic, against
bars of 85% and 70%. Sign-off proved two more to change no output. Three
survived:

====  ========  ========================================================  ==========
no.   draw      change                                                    verdict
====  ========  ========================================================  ==========
10    all       ``tdr_band_buffers.sv:59``, ``read_at[bank].bank ==       equivalent
                2'(bank)`` stuck at 1 in ``b_sel``
95    control   ``tdr_seq_a.sv:172``, ``next_valid`` stuck at 1 in        equivalent
                ``fwd_ready``
100   control   ``tdr_warp_lane.sv:128``, the reset of lane 1's window    equivalent
                slot stage (``slot_4``, ``column_4``, ``row_4``,
                ``row_start_4``) stuck at 0
====  ========  ========================================================  ==========

Mutants 10 and 95 are the changes argued above as mutant 10 of release 1.1
and mutant 96. Mutant 100 lies in the new reuse logic:

Mutant 100
    In reset the four registers load their inputs instead of 0. Those
    inputs come from the stage before, whose registers are reset, and from
    ``win_base``, which the warp control resets. The lane's reset lasts at
    least two edges, so at the second edge in reset the stage loads the
    values that reset gives it, and it leaves reset as without the mutant.
    While the lane is in reset ``kept_valid`` is 0, so no read is reused.

No test was added: none of the three can change an output. This rests on
reading the RTL, not on a proof.

Release 1.3: window edge words
------------------------------

In the whole sign-off run of release 1.3 (``make signoff`` in a clean clone
of commit 84d62f0, RTL of a6390d4) the check caught 29 of 30 mutants over
all modules and 18 of 20 in control logic, and proved one more in each
draw to change no output. Three survived, the same three changes as in
release 1.2 under new numbers:

====  ========  ========================================================  ==========
no.   draw      change                                                    verdict
====  ========  ========================================================  ==========
11    all       ``tdr_band_buffers.sv:59``, ``read_at[bank].bank ==       equivalent
                2'(bank)`` stuck at 1 in ``b_sel``
95    control   ``tdr_seq_a.sv:172``, ``next_valid`` stuck at 1 in        equivalent
                ``fwd_ready``
100   control   ``tdr_warp_lane.sv:145``, the reset of lane 1's window    equivalent
                slot stage (``slot_4``, ``column_4``, ``row_4``,
                ``row_start_4``, the clamp flags and ``col_4``) stuck at 0
====  ========  ========================================================  ==========

Mutant 100 now also covers the clamp flags and tile column bits of the
stage. Their inputs come from the stage before, which is reset, so the
argument of release 1.2 holds for them: at the second edge in reset the
stage loads the values that reset gives it. No test was added. This rests
on reading the RTL, not on a proof.
