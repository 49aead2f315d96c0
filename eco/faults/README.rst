=====================================================
Release 1.1 ECO: faults for the double-error checks
=====================================================

The double-error cases of the release 1.1 testbench check the outcome given
in the Gittern-MTU interface specification, section 6.6. Each patch in this
folder is a deliberate bug that one or more of those checks must catch. A
patch applies with ``patch -p1`` to a copy that already holds
``tb_double_error.patch`` and ``rtl_double_error.patch``, and its first line
says what it breaks. Four patches change the RTL. Two change bench models
where the RTL cannot reach: the verify model (a fixed leaf verify delay) and
the DRAM model on the metadata port.

1 Running
=========

``run_faults.sh`` builds one copy per fault in ``build/eco_faults/NAME``,
and a copy with no fault (``none``) as the control. It then runs the case
in each copy as ``bench +verilator+seed+1 +test=double_dirty
+period_ns=1.25``. A fault counts as caught when the run fails and prints
every message expected of it, and the script exits non-zero if any fault is
not caught or the control fails. Faults can be named on the command line to
run a subset.

The builds use the sign-off command's Verilator options at ``-O0`` rather
than ``-O1``, so the seven copies build in a few minutes. ``JOBS`` sets the
compile jobs of one build (4 by default, two builds at a time), ``OPT``
the optimisation level and ``OBJCACHE`` the compiler cache.

2 Results
=========

The following table gives each fault, the check it trips and the first
failing line of its ``double_dirty`` run. Page 0x310040 is the lost dirty
leaf and 0x3680c0 a page of the same set without a leaf.

=======================  ====================================  ==============================================================================================================================
fault                    check tripped                         failing line
=======================  ====================================  ==============================================================================================================================
none                     (control)                             ``BENCH PASS``
extra_leaf_read          a, leaf reads per lookup              ``leaf reads of page 0x310040 for one lookup: 2, expected 1``
early_integrity          a and b (no verify seen)              ``no verify of leaf 0x310040 for write tag 12 page 0x310040 line 0 tenant 0xdfd accepted 2281``
leaf_fill_before_verify  b, answer after the leaf verify       ``write tag 12 page 0x310040 line 0 tenant 0xdfd accepted 2241 answered in cycle 2330, before its leaf walk ended in cycle 2330``
lost_writeback           c, model                              ``leaf 0x310040 written back after its counter tag was lost``
lost_writeback           c, bench                              ``write-backs of the lost leaf: 1, expected 0``
lost_writeback           c, bench at the core reset            ``write-backs of the lost leaf at the core reset: 1, expected 0``
lost_writeback           d, DRAM copy unchanged                ``leaf 0x310040 in DRAM changed after it was lost``
dram_reset_write         c, bench at the core reset alone      ``write-backs of the lost leaf at the core reset: 1, expected 0``
lost_error_leaf          e, ERROR_LEAF unchanged               ``ERROR_LEAF after the upset reads 0x00310040, expected 0x00000000``
=======================  ====================================  ==============================================================================================================================

The early_integrity fault also prints ``leaf reads of page 0x310040 for one
lookup: 0, expected 1``, because its lookups are answered before the walk
has read the leaf. The dram_reset_write fault prints neither the bench's
write-back check before the reset nor the DRAM copy check, so the check at
the core reset is shown to trip on its own. The lost_error_leaf fault leaves
IRQ_STATUS alone and trips only the ERROR_LEAF check.

The integrity run (``+test=integrity``), which contains both double-error
cases, was also run on every copy. The control passes and each fault fails,
as the following table gives.

=======================  ===========  ============
copy                     verdict      bench errors
=======================  ===========  ============
none                     BENCH PASS   0
extra_leaf_read          BENCH FAIL   8
early_integrity          BENCH FAIL   14
leaf_fill_before_verify  BENCH FAIL   19
lost_writeback           BENCH FAIL   34
dram_reset_write         BENCH FAIL   11
lost_error_leaf          BENCH FAIL   1
=======================  ===========  ============

3 Limits of the checks
======================

Every check of the list was tripped. The leaf read count (a) and the bound
on the answer (b) are not tight for each lookup, however. Both compare the
page's leaf reads and verify responses from the issue of the lookup up to
one cycle after its answer, and the walk of a lookup answered early is still
running at that point. A late read or verify of the previous walk of the
same page then lands in the next lookup's window and is counted as its own.

Two runs show this. With early_integrity, seven lookups of the closed set
that should read a leaf are answered before their walks end. Check a flags
three of them and check b four, and two writes of page 0x310040 (lines 2
and 3) are flagged by neither. With leaf_fill_before_verify and
``+leaf_verify_delay=40``, every such lookup is answered before its leaf
verify, and check b flags three of the seven. Check b names the answer
before the verify only when the two fall within about one cycle of each
other, which is why the fault fixes the leaf verify delay at 23 cycles
(delays of 14 to 20 pass, 23 trips all seven, 26 and above give only the
no-verify line).

The checks can be made tight by waiting for the DRAM and verify models to
go idle before counting, and by taking only a verify whose request was taken
after the lookup was accepted.

The RTL can change the lost leaf's DRAM copy only by writing it, so an RTL
fault that trips check d trips check c too. The reference model forgets its
lost leaves at the core reset, so at the reset only the bench's check
applies.
