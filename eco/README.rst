=====================================================
Release 1.1 ECO: counter tag double errors
=====================================================

Release 1.1 is to answer two weaknesses of the counter tags that the
Gittern-MTU specification lists in section 13: a double error in the
counter tag of a dirty leaf, which brings the leaf back from DRAM as of its
last write-back, and a double error in the tag of a leaf that a miss buffer
holds for its replay, which leaves the replay without its leaf. The change
is made as patches that a copy of the release 1.0 sources takes, so that
those sources still rebuild the 1.0 databases.

1 Tests
=======

``tb_double_error.patch`` adds two runs to a copy of the testbench, each
with a double upset in the counter tag SRAM word, made as the integrity
run's upsets are. The following table lists them.

=============  ================================================================
run            case
=============  ================================================================
double_dirty   four lines of a page written, the line pushed out of the write
               buffer, the double upset on the dirty leaf's tag, the same
               lines written again; fails when a counter is handed out twice
double_replay  a cold page's key table read held, so that its miss buffer
               pins the installed leaf, the double upset on that leaf's tag,
               a hit to another page of the set; fails when the replayed
               response carries data that the leaf did not hold
=============  ================================================================

``run_tests.sh`` copies the sources to ``build/eco_double_error``, applies
the patch, builds the testbench as the sign-off command does and runs both
cases, each also with a single upset (``+upset_bits=1``) in place of the
double one. ``--released`` also runs the twelve runs of release 1.0 on the
patched testbench, and ``--excerpts DIR`` writes an excerpt of each log.

2 Results on release 1.0
========================

On the released RTL both cases fail and both single-upset controls pass
(``logs/``). The following table gives what the ports and registers showed.

=============  ==============================================================
run            seen after the upset
=============  ==============================================================
double_dirty   the leaf read again from DRAM with no write-back, lines 0 to
               3 handed out their counters of before the upset a second
               time; ERRORS, IRQ_STATUS and ERROR_LEAF unchanged
double_replay  the RTL's own assertion stops the run; past it, the replayed
               read answered another page's counter; no error reported
=============  ==============================================================

The outcome that release 1.1 must give, the RTL change, the layout ECO and
its sign-off are not made yet. The testbench allows no more than twelve
runs, so the two cases are to join an existing run or an extra testbench.
