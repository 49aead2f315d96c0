=====================================================
Top: drop at the north banks' lowest supply strap
=====================================================

The drop at the banks' supply pins (``make bank-supply-drop``) was measured
on layout runs bank_outline and top_outline once the top's whole run had
recorded the block's power with the banks (309.2 mW). Its limit is the
top's share of the IR drop budget, 1.5 % of 0.70 V. VSS passed, and VDD
failed at the lowest M6 strap of both north banks. This record holds the
cause, two trials that did not serve, and layout run top_m8_gap, which
moves the M8 straps clear of the banks' lowest straps and is release 1.2's
top database.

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

The trial's change is not in the sources.

4 Trial: M8 nets swapped
========================

The M8 straps were given the other net first (``-starts_with POWER`` on the
core grid's M8 straps in ``flow/pdn_mtu_top.tcl``), so that an M8 strap of
VDD lies over the lowest VDD strap of every bank, and the top was laid out
again from the floorplan in a build of its own. The M7 straps are those of
top_outline. Global routing ended with no overflow (-97.2 ps of setup on
its estimate), and detailed routing closed with no violation in its first
call (985 s). The own check on the global route DEF failed on the other
net::

    info  VSS u_bank_0 strap y =   0.783 um in the bank, at (74.550, 162.243)   15.08 mV  2.154 %
    info  VSS u_bank_2 strap y =   0.783 um in the bank, at (74.550, 1.053)    4.32 mV  0.617 %
    pass  VDD worst bank pin u_bank_0 strap y = 92.967 um in the bank, at (0.492, 254.427)  9.58 mV  1.369 %  limit 1.5 %
    FAIL  VSS worst bank pin u_bank_0 strap y = 0.783 um in the bank, at (74.550, 162.243)  15.08 mV  2.154 %  limit 1.5 %

A bank's two lowest straps, VSS at 0.783 um and VDD at 1.167 um, lie under
one M8 strap, so one of the two nets is always under the other net's M8
strap. The dense M7 straps, which the south banks have, are what carries
the key cache SRAMs' current there, and the M8 net only decides which rail
fails without them. The trial's ECO was stopped, and its change is not in
the sources.

5 Layout run top_m8_gap: no M8 strap over the lowest pair
==========================================================

The M8 offset was moved from 1.0 to 2.265 um (``m8_strap`` in
``flow/mtu_top.tcl``), so that the north banks' lowest pair lies in the
1 um gap between two M8 straps (161.935 to 162.935 um, the pair at 162.243
and 162.627 um) and the south banks' pair below the lowest M8 strap (from
1.735 um). Each net of the pair is then fed by the M7 straps from the M8
straps of its own net on either side, and neither lies under the other's.
The M7 straps are those of top_outline. The top was laid out from the
floorplan on the same netlists and bank views (4 threads), and the own check
read the global route DEF first::

    pass  VDD worst bank pin u_bank_2 strap y = 92.967 um in the bank, at (0.492, 93.237)  7.69 mV  1.099 %  limit 1.5 %
    pass  VSS worst bank pin u_bank_0 strap y = 0.783 um in the bank, at (74.550, 162.243)  6.63 mV  0.947 %  limit 1.5 %
    verdict PASS

The following table compares the layout with top_outline, stage by stage
(setup and hold at the slow corner under the flow's SDC).

==========================  ===============  ===============
figure                      top_outline      top_m8_gap
==========================  ===============  ===============
global route overflow       2                0
global route WNS, hold      -202.9, +10.1    -65.3, +11.7
detailed route              closed           closed, first
                                             call (808 s)
ECO WNS, hold               +8.2, +10.8      +10.8, +10.9
final WNS, hold             +7.2, +7.0       +11.5, +10.8
cells at the top            88,451           87,975
SLVT share                  9.3 %            7.2 %
==========================  ===============  ===============

The own check on the final DEF and SPEF::

    info  VDD u_bank_0 strap y =  92.967 um in the bank, at (0.492, 254.427)    7.69 mV  1.099 %
    info  VDD u_bank_1 strap y =  33.567 um in the bank, at (253.362, 195.027)    6.14 mV  0.877 %
    pass  VDD worst bank pin u_bank_2 strap y = 92.967 um in the bank, at (0.492, 93.237)  7.69 mV  1.099 %  limit 1.5 %
    info  VSS u_bank_1 strap y =   0.783 um in the bank, at (248.154, 162.243)    6.19 mV  0.885 %
    pass  VSS worst bank pin u_bank_0 strap y = 0.783 um in the bank, at (74.550, 162.243)  6.63 mV  0.947 %  limit 1.5 %
    verdict PASS

The worst VDD pin is back at the west edge, 1.2 mV below release 1.2's
first layout (8.86 mV), and the north banks' lowest pair drops 6.6 mV on
VSS. The check's own estimate of the top's cells, which is not its verdict,
put 13.3 mV at a buffer in the strip (rebuffer35839); sign-off's drop
analysis of the top is the figure for the top's cells (section 6).

The stage records of the build were made with this file before its comment
on the offset was written; the comment is the only difference, and the
records were renewed with the committed file's digest.

6 Sign-off
==========

The whole run of the top on top_m8_gap (``signoff run`` with ``--record``,
``-j 11``) gave::

    PASS  slack        42 of 42 items passed, 878 s
    PASS  ir           2 of 2 items passed, 2248 s
    PASS  mutants      2 of 2 items passed, 3773 s
    PASS  drc          3 of 3 items passed, 4080 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS mtu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: die_area_um2=1.366e+05 power_mw=308.58 setup_slack_ns=0.011873 hold_slack_ns=0.010826

    ir drop/VDD 1.0617 % (at most 1.5), 7.43 mV at u_tree.u_node_cache.g_tag[0].u_tag.u_macro
    ir drop/VSS 0.87186 % (at most 1.5), 6.1 mV at u_tree.u_node_cache.g_tag[0].u_tag.u_macro
    electrical slew/func/SS 0 pins over; worst rebuffer33722/A 0.3146 ns (at most 0.32)
    mutants all 27 of 30 caught (90 %), control 16 of 20 (80 %)
    coverage lines 98.19 %, branches 96.473 %

While that run went on, ``make handoff-mtu_top`` ran the bank's final stage
again, since the bank's stage record had been written before the final
stage's present list of inputs. The bank's DEF, database, netlist and SPEF
came out byte for byte the same, but its GDS did not, so the top's final
stage ran again on it; the top's DEF, database, netlist and SPEF came out
the same too. The signed-off bank GDS was put back from the hand-off folder
and the top's GDS from the layout run's own build, with the top's stage
record; the DRC windows of the run had been cut from the top's GDS before.

The run took 68 minutes. Its levels check read the bank's whole run of
commit 486409b on the same bank GDS, and ``runs/signoff.csv`` holds the
top's figures of this run. On top_outline the top's drop was 1.20 % (VDD),
so moving the M8 straps lowered the top's own worst drop as well.

7 Not checked
=============

- The two trials' ECO, trunk route and final stages did not run, so
  neither their timing nor their clock figures after routing are known.
- The checks on the trials' DEFs used placement estimates.
