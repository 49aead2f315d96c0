=====================================================
Top: bank clock pins against the strip's registers
=====================================================

In flat timing of both levels on the databases of layout runs
bank_miss_buffers_2 and top_eco, the spread of clock arrival over all bank
registers was 106.0 ps at the slow corner against 100, and fast-corner hold
at the input ports missed by 6.2 ps on 345 endpoints.

1 Report
========

The clock section of the flat timing report (``make flat-timing``, slow
corner) gave::

    info  u_bank_0_clock_pin                241.0 ps
    info  u_bank_1_clock_pin                241.3 ps
    info  u_bank_2_clock_pin                207.5 ps
    info  u_bank_3_clock_pin                206.7 ps
    info  u_bank_0_register_mean            492.0 ps     444.5 to 515.4
    info  u_bank_2_register_mean            458.5 ps     411.0 to 481.9
    MISS  bank_register_skew                106.0 ps     limit <= 100
    info  top_register_mean                 513.6 ps     459.2 to 537.1
    info  top_bank_mean_gap                  38.5 ps

2 Diagnosis
===========

The hand-built trunk fed the south banks' pins from a buffer in the row
channel and the north banks' pins from a buffer at the top of the column
channel, 150 um further up, so the north pins came 35 ps later. Inside a
bank the registers span about 71 ps, and the two together made 106 ps. The
strip's own tree, built below the trunk by the tree builder, reached its
registers 38 ps after the banks' registers on average. The port budgets
count from the mean arrival over every register, banks included, so the
strip's input registers saw their clock late against the budget, and hold at
the input ports missed at the fast corner.

3 Fix
=====

The bank's final stage now reports the mean clock latency of its registers
behind its clock pin, counted from the loads of the clock port so that the
driving cell of its constraints is left out (249.9 ps on the bank before the
spare cells, 269.0 ps with them). After the tree builder, the top's tree
stage gives each bank branch a chain of BUFx6f buffers after its trunk
buffer, one stage at least, and more while its pins come before the strip's
mean register arrival less the bank's latency. The ECO stage sizes the chain
cells again on the extracted wires, choosing each stage among BUFx12f, BUFx8,
BUFx6f, BUFx5 and BUFx4, so that both branches come nearest one common
arrival, itself as near the target as the chains allow.

4 Review
========

The change was reviewed before it was judged, by working its cases on the
first trial databases. The review found that the balance made in the tree
stage did not hold in later sessions: on placement estimates the pins of the
north branch came 35 ps later and those of the south branch 19 ps later in
the next stage than in the tree stage, whose cause was not found, and the
north and south pins spread 25 ps again at repair_timing. The following
points were taken from it.

=====================================================  ===============================================
finding                                                action
=====================================================  ===============================================
the balance holds only in the session that builds it   chains sized again in the ECO on extracted wires
a branch later than the target is left alone, and      one stage on every branch, so that the ECO can
steps of 20 to 45 ps are coarse against 3 ps          size both; both aimed at one common arrival
a stage may overshoot by more than it closes           such a stage is taken out again
the target is set at the slow corner; the strip's      open: the latency file gives the slow corner
tree scales 0.65 and the bank's 0.60 to the fast one   alone, a drift of about 12 ps at fast
SRAM clock buffers could pick a trunk or chain net     nets named clock_* are excluded from the choice
zero counts and an unread latency file passed silently both now stop the stage
BUFx2 allowed as the last stage                        BUFx4 is the smallest choice
=====================================================  ===============================================

5 Result
========

The following table compares flat timing of both levels at the slow corner
(fast where named) before the change, on layout runs bank_miss_buffers_2 and
top_eco, and after it, on layout runs bank_spares and top_grid_chains.

===================================  ==============  ==============  ========
figure                               before          after           limit
===================================  ==============  ==============  ========
bank pins, north / south             241 / 207 ps    283 / 271 ps
spread of the banks' clock pins      34.6 ps         12.4 ps         100 ps
spread over all bank registers       106.0 ps        104.7 ps        100 ps
strip mean less banks' mean          38.5 ps         -4.2 ps
insertion, latest register           537.1 ps        570.5 ps        595 ps
hold at the fast corner              -6.2 ps         +9.7 ps         0
setup at the slow corner             +12.8 ps        +6.7 ps         0
===================================  ==============  ==============  ========

The ECO chose BUFx4 for the south chain and BUFx12f for the north one, the
ends of its range, and the two branches still stand 12 ps apart: one stage a
branch gives too little room. The spread over all bank registers misses by
4.7 ps. The flip-flops of a bank now span 37 ps, but the SRAM clock pins
inside the bank lead the flip-flops' mean by 45 to 80 ps on the routed bank
(about 40 ps on the placement estimates that set them), against about 47 ps
before; the bank with spare cells has a mean latency 19 ps longer than
before, and the SRAM clock buffers were not chosen again for it. Giving the
bank's SRAM clocks a smaller lead, and each bank branch two stages, are the
next steps; neither was run.

6 Not checked
=============

The balance was made and judged at the slow corner only. The chains' sizes
were not tried against the fast corner's hold at the bank inputs beyond the
ECO's own hold repair (404 buffers there). No layout was run that
isolates the chains from the new power grid and the spare cells.
