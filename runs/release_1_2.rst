=====================================================
Release 1.2: four RTL defects and one layout run
=====================================================

Release 1.1 returned wrong counters or another page's key entry in four
cases with legal input at the ports. Release 1.2 mends them in the RTL and
lays both levels out again from the sources in one run (layout runs
bank_release_1_2 and top_release_1_2), with release 1.1's own RTL change
and the bank's trunk route round folded into the sources. The ECO scripts
and patches of release 1.1 stay in ``eco/`` and run at commit 47454d4. The
top's ECO, trunk route and final stages were then run again on the detailed
route of top_release_1_2 (layout run top_clock_lift, record
top_clock_lift), which meets the insertion limit that top_release_1_2
missed. The bank's whole run then failed on its die-area goal (section 6),
and both levels were laid out again on a smaller outline: release 1.2's
databases are bank_outline and top_outline (record bank_outline).

1 Failing runs on release 1.1
=============================

Each defect has a run of its own in the testbench, written from the
interface specification, which fails on release 1.1's RTL and passes on
release 1.2's (``tests/bench/run.sh``).

===================  =====================================================================
run                  first failing line on release 1.1
===================  =====================================================================
empty_way_write      counter {0x0, 1}, expected {0x0, 2}: write tag 212 page 0x2a line 62
key_error_install    page 0x6fe0f95 answered status 2 {0x0, 0} key slot 0, expected ok
                     {0xfe49420af61, 90} key slot 59 (key table error of page 0xca3541
                     after 108 cycles)
key_reread           page 0x1c0304e answered status 1 key slot 0, expected status 0 from
                     its own entry (owner 0xa4d, slot 40, valid 1)
tree_restart         counter {0x0, 5}, expected {0x0, 0}: read tag 2 page 0x1b9ef line 62
===================  =====================================================================

empty_way_write failed in 7 of its 9 installs, key_error_install at key
error delays of 108 and 109 cycles (of 100 to 115), and key_reread at
invalidation offsets 3 to 5 (of 0 to 11) in each of its three key entry
variants. In tree_restart release 1.1 also took every root write while
write-backs were under way and later wrote a dirty leaf of the old tree
into the new one. Each of the first three runs was seen to fail with the
mend of its own defect left out and the other two kept.

2 Mends
=======

The following table gives each cause and its mend.

===================  ===================================================================
defect               cause and mend
===================  ===================================================================
empty way            a clean replacement released the victim's write-buffer line also
                     for an empty way, whose swept tag names page bits 27:7 zero; it
                     now releases only for a valid victim, and the write buffer never
                     drops a dirty line on a release (line install engine, lookup
                     pipeline)
key error during     a buffer whose key read failed was replayed and freed while the
install              install engine held it; it now waits for its leaf install (miss
                     buffers)
repeated key read    a buffer could be freed with a repeated key table read to send or
                     outstanding, and its fill, matched by buffer number, became the
                     next page's key entry; a buffer is now kept until that read has
                     returned (miss buffers)
new tree             CTRL.enable reached the banks only as a response status; root
                     writes are now refused while the unit is busy, and the ROOT_HI
                     write that completes all 16 roots makes every bank drop its
                     counter lines, write buffer, key entries and re-encryption entry
                     through its tag sweep (register block, banks; interface
                     specification, section 7.3)
===================  ===================================================================

Each mend has assertions for the bad state it removes. The integrity run
now also counts, from the ports, a request that waited for a free miss
buffer and then made a miss of its own; as separate runs, seeds 2, 12 and
15 of 1 to 16 failed on the old count and all 16 pass on the new one.

3 Testbench
===========

The bench may have twelve runs. Each new case therefore runs at the end of
the run that it belongs to (empty_way_write in order, key_error_install in
integrity, key_reread in apb, tree_restart in core_reset), after that run's
own end checks and a core reset into a tree of the case's own pages, and
alone under its own name outside sign-off. The integrity run repeats its
sixteen-leaf episode with 16 seeds of the metadata and verify partners, on
pages of its own each time. On release 1.2 the waiting request of the
interface specification, section 4.2, arose in 13 of the 16 episodes (5 or
4 integrity errors for the three rejected leaves, against 6 when every
request merges). The four host
runs fail on release 1.1 and pass on release 1.2 (``tests/bench/run.sh``),
each with its case's first failing line of section 1 (order with a repeated
counter of page 0x2a, integrity with page 0x6fe0f95 answered integrity
error, apb with page 0x1c0304e answered key fault, core_reset with page
0x1b9ef line 62 read {0x0, 5}).

4 Layout
========

The bank's netlist has 33,916 cells after layout (7,800 registers), three
more pins (cfg_drop_valid, cfg_drop_done, cfg_idle) and the trunk route
round. The top's flow gained three changes, each judged on a complete top.

=============================  ============================================================
change                         cause and effect
=============================  ============================================================
placement blockages under the  the first top of these sources left 72 violations after four
M5 strap pairs and along the   router calls, at via stacks of the strap pairs and at the node
node SRAMs' pin edges          SRAMs' pin edges; the route then closed in its first call
                               (record top_route_room)
input paths repaired with an   flat hold at the fast corner was -7.7 ps on the metadata and
earlier launch in the ECO      verify inputs, whose budget flat timing counts from the mean
                               over the banks' registers too; 1,557 hold buffers at 780
                               endpoints, flat hold then +7.9 ps
M7 straps at a fifth of the    the drop at the banks' supply pins was 30.7 mV (VDD) and
bank pitch along each bank's   32.4 mV (VSS), 4.39 and 4.63 %, against the top's 1.5 %, where
side edges                     the banks' SRAMs draw their current along single M7 straps
                               (record top_bank_supply_drop); then 8.86 and 7.45 mV
=============================  ============================================================

The following table compares the top with the former grid over the banks
and with top_release_1_2, both from the same netlists and the other two
changes.

=============================  ===============  ===============
figure                         former grid      top_release_1_2
=============================  ===============  ===============
drop at bank pins, VDD / VSS   4.39 / 4.63 %    1.27 / 1.06 %
flat insertion, slow corner    590.5 ps         613.4 ps
spread over bank registers     95.7 ps          96.6 ps
flat hold, fast corner         +7.9 ps          +6.0 ps
setup / hold, sign-off slack   +36.7 / +10.4    +6.7 / +9.6 ps
detailed route                 0 in call 1      0 after calls with 2 and 1 left
=============================  ===============  ===============

The denser straps feed the routability-driven placement, and the strip's
clock tree came out later on the extracted wires (mean over the strip's
registers 585.3 ps against 568.5 ps), so insertion, which the strip's
latest register sets, misses its limit by 18.4 ps. top_release_1_2 takes
the drop and keeps the insertion miss. An attempt on the clock tree (SRAM
chain choice measured on trial, chain targets capped by the insertion
limit) cured the bank's spread on an earlier netlist but left the top's
trunk route stage failing and was not taken. The late end was then found
in the strip's gated branches, and layout run top_clock_lift gives their
clock cells a faster threshold flavour in the ECO: flat insertion 593.6 ps
(record top_clock_lift).

5 Not checked
=============

The runs that depend on timing have fixed windows: key_error_install fails
on release 1.1 at 2 of its 16 delays, key_reread at 3 of its 12 offsets, and
empty_way_write relies on page a's line draining last from the write buffer;
a change of the miss timing or of the drain order by more than a few cycles
could move a case out of its window. The integrity count is judged from the
ports and cannot tell whether a bank had a free miss buffer. The cases of
six miss buffers in the issue were run only outside the testbench. A replay
can miss an invalidation that applies while it is between the replay
register and S5 (specification, section 13); it was found by reading the
RTL and is not mended.

6 Sign-off
==========

The whole runs (``signoff run`` with ``--record``, ``-j 7`` each, side by
side) were made on builds of commit f0b4110, with the bank of
bank_release_1_2 and the top of top_clock_lift before its slew mend. The
bank's run ended::

    FAIL  goals        0 of 1 items passed
            fail die_area_um2: 23750 (at most 23700)
    SIGNOFF FAIL mtu_bank (not signed off): 27 passed; failed: goals
    mutants all 28 of 30 caught (93.3 %), control 17 of 20 (85 %)
    coverage lines 98.741 %, branches 97.507 %; ir VDD 0.394 %, VSS 0.319 %
    figures: setup_slack_ns=0.074716 hold_slack_ns=0.002639 power_mw=64.375

The bank's outline follows its synthesized netlist at the planned starting
utilisation (``flow/floorplan_mtu_bank.tcl``), and release 1.2's netlist has
26,155 cells against release 1.0's 25,916, so the die grew from 23,640 to
23,750 um2 (``signoff/pending``). Release 1.2's README and specification had
given the release 1.0 figure for it until this run. The top's run failed
electrical on one net after the trunk route stage (record top_clock_lift)
and levels, since no passing run of the bank had judged its GDS::

    SIGNOFF FAIL mtu_top (not signed off): 27 passed; failed: electrical, levels
    mutants all 27 of 30 caught (90 %), control 16 of 20 (80 %)
    coverage lines 98.19 %, branches 96.473 %; ir VDD 1.183 %, VSS 1.252 %
    figures: setup_slack_ns=0.006141 hold_slack_ns=0.010412 power_mw=51.397

On the top with the slew mend (commit 8c1e252) slack and electrical
run alone pass::

    mtu_top   PASS  electrical  13 of 13 items
    mtu_top   PASS  slack  42 of 42 items   setup_slack_ns=0.006143 hold_slack_ns=0.010411

and its whole run had not ended when those runs were recorded. Both levels
were then laid out again with the bank's outline within its goal (layout
runs bank_outline and top_outline, record bank_outline), and the whole
runs on those databases, which ``runs/signoff.csv`` now holds, replace the
runs of this section.
