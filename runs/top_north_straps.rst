=====================================================
Top: drop at the north banks' lowest supply strap
=====================================================

The drop at the banks' supply pins (``make bank-supply-drop``) was measured
on layout runs bank_outline and top_outline once the top's whole run had
recorded the block's power with the banks (309.2 mW). Its limit is the
top's share of the IR drop budget, 1.5 % of 0.70 V. VSS passes, and VDD
fails at the lowest M6 strap of both north banks.

1 Result on top_outline
=======================

The check read the top's final DEF and SPEF (22 minutes on 2 threads)::

    info  VDD u_bank_0 strap y =   1.167 um in the bank, at (80.142, 162.627)   15.20 mV  2.171 %
    info  VDD u_bank_1 strap y =   1.167 um in the bank, at (253.362, 162.627)   15.50 mV  2.214 %
    info  VDD u_bank_2 strap y =  92.967 um in the bank, at (0.492, 93.237)    8.10 mV  1.157 %
    info  VDD u_bank_3 strap y =  92.967 um in the bank, at (327.612, 93.237)    6.25 mV  0.893 %
    FAIL  VDD worst bank pin u_bank_1 strap y = 1.167 um in the bank, at (253.362, 162.627)  15.50 mV  2.214 %  limit 1.5 %
    pass  VSS worst bank pin u_bank_2 strap y = 87.183 um in the bank, at (0.300, 87.453)  7.43 mV  1.061 %  limit 1.5 %
    verdict FAIL

2 Cause
=======

The M8 straps run east-west at a pitch of 5.2 um over the whole die, and a
bank's M6 straps at 5.4 um, so which net of M8 lies over a bank's lowest
M6 strap follows from the bank's y position. The query of the top's final
database gave:

==========  =============  ==================  ==================
bank        lowest strap   M8 strap over it    dense M7 over the
            (VDD), y       (net, y)            key cache SRAMs
==========  =============  ==================  ==================
u_bank_2    1.437 um       VSS, 0.47 to 2.07   yes
u_bank_0    162.627 um     VSS, 161.67 to      no
                           163.27
==========  =============  ==================  ==================

The north banks stand 161.19 um above the south banks, 31 M8 pitches less
0.01 um, so on this outline both rows of banks have their lowest VDD strap
under an M8 strap of VSS. On release 1.2's first layout, with the larger
bank outline of 23,750 um2, the worst VDD pin stood at the banks' west
edge (8.86 mV, record top_bank_supply_drop), and the north banks' lowest
strap was not among the worst; that layout's M8 positions were not
queried. That strap is then fed
only through the M7 straps that cross it to the next M8 strap of VDD, and
it carries the current of the key cache SRAMs along the bank's south edge.
The south banks were given M7 straps in every fourth gap over those SRAMs
(the span 56 to 104 um of the bank's own frame) for that reason, and the
north banks were not. The load points of the check on the lowest strap, mean drop:

==========  ==========  ==========
bank        lowest      next strap
            strap       above
==========  ==========  ==========
u_bank_0    11.83 mV    6.07 mV
u_bank_2    3.32 mV     1.76 mV
==========  ==========  ==========

3 Trial: the same span over the north banks
===========================================

The span was given to all four banks (``m7_dense_spans`` in
``flow/mtu_top.tcl``), so that each north bank has 57 or 59 M7 straps in
its bands in place of 20 or 21, and the top was laid out again from the
floorplan in a build of its own, on the same netlists and bank views.

=====================================  ============  ============
figure                                 top_outline   trial
=====================================  ============  ============
global route overflow                  2             0
global route, tracks over 115 %        55,830        66,254
global route WNS (estimate)            -202.9 ps     -135.3 ps
bank pins, VDD (own check)             15.50 mV,     8.10 mV,
                                       2.214 %       1.157 %
bank pins, VSS (own check)             7.43 mV,      7.43 mV,
                                       1.061 %       1.061 %
detailed route violations              0             49
=====================================  ============  ============

The own check read top_outline's final DEF with its SPEF and the trial's
global route DEF with parasitics estimated from placement, and passed on
the trial; the worst VDD pin moved to the west edge of the banks, as
on release 1.2's first layout. The detailed route did not close. Its first
call stopped at its 30-minute limit with 168 violations, the second left
49 and the third 49, so the stage stopped. The violations are 45 shorts,
2 end-of-line keep-outs, one end-of-line spacing and one cut spacing, in
three places: in the channel between u_bank_2 and u_bank_0 at x = 100 to
110 um, just east of the new span over u_bank_0 (25 of them), at the
channel crossing at x = 155 to 160 um (14), and at the scan ports on the
die's south edge between u_bank_2 and u_bank_3 (10)::

    bbox = (102.6130, 159.1680) - (103.1330, 159.1920) on Layer M4
    bbox = (102.7030, 151.0380) - (103.1270, 151.0560) on Layer M2
    srcs: net:scan_in[10] net:scan_in[9]

4 State and next step
=====================

The trial's change is not in the sources, so the released layouts remain
top_outline's, and the check stays on the pending list. About 1,630 nets
cross the north banks on M7, and the new straps take their tracks over the
span, so the nets that crossed there climb in the channel east of it. The
next step is room for them at the channel's east end of the span (placement
blockages in the channel rows at x = 100 to 110 um, as the strap columns
have) or a span that stops short of the bank's channel-side band, judged at
global route and then through detailed routing, and the top's whole run
again.

5 Not checked
=============

- The trial's ECO, trunk route and final stages did not run, so neither
  its timing nor its clock figures after routing are known.
- The check on the trial's DEF used placement estimates; the final
  figure would come from the routed SPEF.
