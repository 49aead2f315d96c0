=====================================================
Bank: hold after routing
=====================================================

The bank was taken through the clock tree, timing repair, global and
detailed routing. After the tree the SDC is read again with the tree built,
so that the port budgets count from the registers' mean clock arrival.
Setup is repaired at the slow corner and hold at both corners, the fast one
binding. Detailed routing finished with no violation in each run below,
within 15 s on four threads.

1 Failure
=========

With a hold margin of 5 ps on placement estimates, hold came out at +7.8 ps
after repair and at -8.5 ps on the extracted routes. The following table
gives the worst ends. The port registers' input paths have no outside delay
for hold.

=================================================  ==========
end                                                hold slack
=================================================  ==========
port_rsp_credit$_SDFF_PP0_/D                       -8.51 ps
port_enable$_SDFF_PP0_/D                           -7.10 ps
u_counter_cache.plru[32]$_SDFFE_PP0P_/SI           -6.57 ps
=================================================  ==========

The clock of port_rsp_credit arrived 32 ps after the register that the
input delay counts from, at the fast corner. Worst hold moved by 16 ps from
placement estimates to extraction in this run, and by 24 ps in the next.

2 Fix
=====

A margin of 20 ps on placement estimates took 2,800 more hold buffers and
still left -3.9 ps on the routes. The global route stage now repairs setup
and hold again on the global routes, with a hold margin of 10 ps, and routes
again after legalising. The margin on placement estimates is back at 5 ps.

The following table gives the three runs.

=========================  ============  ============  ====================
figure                     margin 5 ps   margin 20 ps  5 ps, and 10 ps on
                                                       global routes
=========================  ============  ============  ====================
cells after repair         27,722        30,553        28,995
hold, placement estimate   +7.8 ps       +19.9 ps      +7.8 ps
hold, global routes        -1.3 ps       +4.3 ps       +7.4 ps
hold, extracted routes     -8.5 ps       -3.9 ps       +4.6 ps
setup, extracted routes    +58.0 ps      +58.5 ps      +58.5 ps
router violations          0             0             0
=========================  ============  ============  ====================

3 Not checked
=============

Timing here uses the flow's own extraction, written to SPEF and read back
for both corners. Sign-off's extraction and its functional and shift modes
were not run. Most of the hold buffers sit on scan inputs (QN to SI of
neighbouring flops); they were not counted apart.
