=====================================================
Release 1.2: the bank's outline within its goal
=====================================================

The whole sign-off run of release 1.2's bank (record release_1_2, section
6) failed on its die-area goal alone: 23,750 um2 against at most 23,700
(the Gittern-MTU architecture, section 14). The floorplan sizes the bank's
outline from the synthesized netlist at the planned starting utilisation,
and release 1.2's netlist (26,155 cells) is larger than release 1.0's
(25,916). This record holds the change of the outline and the layout of
both levels that followed it: layout runs bank_outline and top_outline.

1 Outline
=========

The requirements give the starting utilisation as 52 % a partition. The
bank now starts at 52.2 %, the upper edge of that figure (``utilisation``
in ``flow/mtu_bank.tcl``), and the floorplan check holds the flow's start to
the plan's whole percent; it was seen to fail with a start of 52.6 %.

=============================  ===================  ===================
figure                         bank_release_1_2     bank_outline
=============================  ===================  ===================
die                            158.5 x 149.9 um     158.166 x 149.310 um
die area                       23,750 um2           23,616 um2
utilisation, floorplan         52.1 %               52.1 %
utilisation, routed            57.6 %               57.9 %
cells (final database)         33,916               34,425
global route overflow          0                    0
setup / hold, final stage      +59 / +8.9 ps        +55.6 / +10.4 ps
=============================  ===================  ===================

The floorplan rounds the core up to whole sites and double rows, so the
utilisation at the floorplan stays at 52.1 %. Setup and hold are the
layout tool's at the final stage (flow SDC, flow extraction). The bank's
later stages, run again with every flow change below, wrote byte-identical
DEF files (eco, trunk route and final stages, and the abstract and the
three timing views).

2 Top: the first run on the new bank
====================================

The top follows the bank's outline, so it was laid out again from its
floorplan on the same sources: die 328.104 x 416.340 um (136,603 um2),
channels 11.772 to 11.880 um. Its ECO, trunk route and final stages then
met three faults, each on the complete top.

2.1 Clock chains and insertion
------------------------------

The tree stage builds the bank clock chains on placement estimates (strip
register mean 517.9 ps, bank latency 249.2 ps, pin target 268.7 ps) and
built four stages for the south banks and three for the north ones (275.0
and 276.7 ps). On the extracted wires the ECO read the chains at 347.8 and
355.7 ps; it sizes their cells only, and no choice of masters came near
the 299 ps that the insertion limit leaves, so the banks' latest registers
would have come about 40 ps over the limit. The late-branch lift of the
ECO left the strip's latest register at 597.1 ps (1,190 cells in round 1,
7 in round 2), against 583 ps aimed at.

The ECO now

- gives the hand-built trunk's five cells (BUFx24) the faster threshold
  flavour before it lifts late branches, so that every register of clk
  comes earlier and no skew between strip and banks changes: the strip's
  latest register then came at 581.0 ps (530 cells lifted in round 1);
- takes a stage out of a chain while even its fastest masters leave the
  branch's figure more than the tolerance (5 ps) over the target: the north
  chain went from three stages to one (fastest figures 322.8, then
  306.0 ps), and the south chain, four stages, reached 296.7 ps with its
  masters.

2.2 Trunk route stopped for memory
----------------------------------

The trunk route stage was stopped twice for memory (34 and 40 GB, with the
bank's sign-off run beside it). Its keep-out search made a shape iterator
and a shape for every net at every step, which were never freed; with 36
steps in the first round the stage reached 25 GB there and grew in the
next. The search now passes over the nets once per round with one iterator
and takes the same nets in the same order (the bank's trunk route result is
byte-identical). The stage's peak fell to 2.7 GB. Three rounds found 36, 32
and 7 steps off the trunk layers and left 8; the top now runs five rounds
(then 8 and 6 found, none left).

2.3 Slew and bank pins on the final wires
-----------------------------------------

On that top, sign-off's slack and electrical checks alone gave setup
+7.2 ps and hold +7.0 ps, and electrical failed on one pin:
rebuffer10455/A at 376.5 ps at the slow corner against 320 ps, in both
modes. Its net, from an AO32x2 that has no stronger size, ran 166 um round
a keep-out of the trunk route for a pin box of 58 x 23 um. Flat timing of
both levels gave insertion 577.3 ps, but a spread over all bank registers
of 110.2 ps against 100: the north pins came at 275.2 and 275.9 ps, the
south ones at 298.8 and 297.5 ps. The ECO had read the north chain at
296.3 ps on the wires it had before it lost its stages.

- The trunk route stage of the top puts a buffer (BUFx8) beside a driver
  over the slew limit that has no stronger size, and routes the net again:
  one buffer, 11 nets, and its second slew round found no net over the
  limit.
- The final stage of the top gives the bank branches' trunk and chain
  cells the threshold flavours that balance the branches' pins on the final
  wires (``flow/clock_flavours.tcl``); flavours move no pin, cell or wire.
  North 274.0 to 283.3 ps (trunk cell SL, chain cell R), south 296.5 to
  286.9 ps (trunk cell L, chain cells SL), on the same figure as the ECO
  (arrival plus 0.2 times the slew above 30 ps), common figure 288.1 ps
  against a target of 289.8 ps.

The ECO's first result is kept: the stage was not run again after its
settings were split into files of their own, and its record was
restored from the same file contents.

3 Layout run top_outline
========================

Flat timing of both levels on the final databases (``make flat-timing``,
both modes, three corners):

=================================  ===============  ===============  ========
figure                             top_clock_lift   top_outline      limit
=================================  ===============  ===============  ========
insertion, slow corner             593.6 ps         566.8 ps         595 ps
insertion, typical / fast          472.1 / 403.8    443.4 / 377.7
bank clock pins, slow corner       293.6 to 300.2   284.5 to 289.1
spread over the banks' registers   95.9 ps          88.9 ps          100 ps
the top's registers, mean          573.1 ps         538.9 ps
setup, slow corner                 +6.0 ps          +7.2 ps          0
hold, fast corner                  +1.0 ps          +7.0 ps          0
=================================  ===============  ===============  ========

The layout figures at the final stage (flow SDC, flow extraction): setup
+7.2 ps, hold +7.0 ps, 88,451 cells, 32,993 buffers, SLVT share 9.3 %,
global route overflow 2. The project's own checks on the final databases
pass: the four-state reset check, the floorplan checks of both levels, the
cell checks, the handover report (trunk wires off their layers: none at
either level), scan shift through 4 bank and 20 top chains, and flat
timing.

4 Sign-off
==========

The first pair of whole runs (``signoff run`` with ``--record``, the bank at
``-j 8``, the top at ``-j 6``, side by side) read the databases of this
record. The bank's run took 4.3 hours, most of it in building the bench,
and failed on goals alone, since the pending row of the die area was still
listed when it started::

    FAIL  goals        1 of 2 items passed
            fail pending/die_area_um2: nothing fails under the pending row
            mtu_bank:goals:die_area_um2: remove the row
    SIGNOFF FAIL mtu_bank (not signed off): 27 passed; failed: goals

The row was removed, and the top's run was stopped with the session before
it ended. The bench was then built in one process a run (commit 486409b),
which took the bench build from over an hour to about four minutes and
changed no line that a run prints. The whole runs at that commit, the bank
at ``-j 8`` and then the top at ``-j 10``, on the same databases::

    SIGNOFF PASS mtu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: die_area_um2=23616 power_mw=64.381 setup_slack_ns=0.066622 hold_slack_ns=0.005361
    SIGNOFF PASS mtu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: die_area_um2=1.366e+05 power_mw=309.15 setup_slack_ns=0.007166 hold_slack_ns=0.007045

The bank's run took about 52 minutes, the top's about 60. The following
table gives their main items.

======================  ==============================  ==============================
item                    mtu_bank                        mtu_top
======================  ==============================  ==============================
mutants                 28 of 30, control 17 of 20      27 of 30, control 16 of 20
coverage                98.74 % lines, 97.51 %          98.19 % lines, 96.47 %
                        branches                        branches
static IR drop          0.420 % VDD, 0.391 % VSS        1.199 % VDD, 0.895 % VSS
slew, slow corner       pass                            worst 317 ps (limit 320)
levels                  --                              mtu_bank's run says PASS
======================  ==============================  ==============================

These runs read top_outline. The drop at the banks' supply pins then
failed on it, and the top was laid out again as top_m8_gap, whose whole run
is in record top_north_straps; ``runs/signoff.csv`` holds the bank's figures
of the run above and the top's of that later run.

5 Not checked
=============

- The top's stages were run one by one on the build. A rebuild of both
  levels from a clean checkout of commit 486409b (``make synth`` and ``make
  handoff``, about 80 minutes) gave the same netlists and the same final
  DEF of each level, byte for byte, and the same SPEF but for its date;
  the whole runs read the stage-by-stage build.
- The drop at the banks' supply pins fails on these databases: 15.50 mV
  (2.21 %) on VDD at the north banks' lowest strap against 1.5 %; VSS
  passes at 1.06 % (record top_north_straps).
- The flavour balance and the chain shortening were judged on this one
  top. A chain that loses stages is timed in the ECO on its old wires
  (section 2.3); the final stage's balance reads the real ones, within the
  reach of flavours alone.
- The first top's ECO with the shortened chains but without the trunk lift
  was not run; the two changes were judged together.
