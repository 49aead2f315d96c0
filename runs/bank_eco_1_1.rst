=====================================================
Release 1.1: counter tag ECO on the released bank
=====================================================

Layout run bank_eco_1_1 changes the routed bank of release 1.0 (layout run
bank_sram_chains) for two double errors in the counter tags, and the top of
release 1.0 (top_trunk_route) is timed and checked again with the changed
bank's views. ``make eco-layout`` runs it in a patched copy of the project
under ``build/eco`` (``eco/README.rst``).

1 Failing runs on release 1.0
=============================

The two cases of the release 1.1 testbench failed on release 1.0's RTL, and
their single-upset controls passed (``eco/logs``, from ``eco/run_tests.sh
--released``). In double_dirty the dirty leaf came back from DRAM with no
write-back, and lines 0 to 3 were answered status 0 with the counters that
they had been given before the upset, each flagged "handed out twice". In
double_replay the RTL's own assertion stopped the run, and past it the
replayed read answered another page's counter with status 0.

2 Change
========

The RTL patch (``eco/rtl_double_error.patch``) changes three bank modules.

=================  ==========================================================
module             change
=================  ==========================================================
line install       a dirty way that reads invalid marks a lost leaf; the
                   choice cycle then writes no tag and touches no PLRU or
                   dirty bit, and a new state ends the install one cycle
                   later with done_error
miss buffers       done_error puts the buffer's leaf in the error state of
                   an error fill
lookup pipeline    a replay whose leaf no longer hits is answered integrity
                   error; the assertion that a replay always hits becomes one
                   that such a replay hands out no counter
=================  ==========================================================

The first version ended the install in the choice cycle. Its done and error
then came from the tag compare, and the miss buffers' leaf state missed
setup by 68.5 ps after the ECO's route; the registered end cycle took that
path out. The second version still fed done_error into the same branch as
done and missed by 81.6 ps, so the error now sets the leaf state in a branch
of its own after the one for done.

3 Metal-only or functional
==========================

The bank carries 15 spare groups (section 9.6 of the Gittern-MTU
specification): 30 INVx2, 30 NAND2x1, 30 NOR2x1, 30 BUFx2 and 15 DFFHQNx1 at
points 30 um apart. The change does not fit them. The layout tool's netlist
change brings 55 gates, among them 13 AND4, 3 AO331, 3 AO33, 2 AO332 and 2
AND5, none of which a spare group holds. Counted as two-input gates (a gate
of n inputs as n - 1 of them), these are 165, against 60 two-input spares. On the install path they sit on, the new cells
placed next to their loads still missed setup by 88.6 ps before timing
repair sized cells, which spares 30 um apart could not have done. The ECO is
therefore functional: new cells, and every other cell in its place.

4 ECO steps
===========

The following table gives the steps (``eco/run_eco.tcl``) and what each
changed.

===============  ===========================================================
step             result
===============  ===========================================================
target netlist   the patched synthesis (25,737 cells) with the released scan
                 connections of its 7,778 flops and 4 scan outputs
netlist change   4 register inputs get another signal; 81 cells added (55
                 gates, 25 inverters and a tie cell), 40 removed, 245 nets
                 with other pins; setup -88.6 ps, hold +9.7 ps after the
                 incremental route
repair           one round of setup and hold repair, cells it left alone
                 locked while legalised: setup +22.5 ps, hold +9.7 ps
trunk route      one round: the clock jumper of release 1.0 cured (1 step
                 to 0), setup +22.4 ps, hold +9.5 ps
final and views  fill, GDS, netlist; the LEF abstract is byte for byte that
                 of release 1.0, the register latency 269.5 ps as before
top              release 1.0 database, GDS streamed again with the new bank
===============  ===========================================================

Timing in the table is the flow's, at the slow corner for setup and over
both corners for hold.

5 Sign-off
==========

The whole sign-off run of the changed bank (``make eco-signoff``, in the
copy, with ``--record``) ends SIGNOFF PASS with 28 checks passed. The
frozen check against release 1.0's routed DEF passes with every listed
kind held (ports, pins, pin order, outline, clock tree, placement), the 42
cells of its except list (the 40 removed gates and the two repair cells that
legalisation shifted by 0.486 and 0.108 um) all matching a change. The
following table compares its figures with release 1.0's run.

==========================  ==============  ==============
figure                      release 1.0     release 1.1
==========================  ==============  ==============
cells added                 --              81
cells removed               --              40
cells resized               --              66
cells moved                 --              2
nets rerouted               --              761
placed cells                33,857          33,898
setup slack, slow           +45.8 ps        +30.6 ps
hold slack, fast            +9.2 ps         +8.9 ps
worst slew, slow            280.5 ps        280.5 ps
static IR drop, VDD, VSS    0.418, 0.362 %  0.418, 0.362 %
power, workload             64.36 mW        64.36 mW
DRC, LVS, routing           pass            pass
mutants, all and control    26/30, 18/20    26/30, 18/20
coverage, lines, branches   98.4, 97.0 %    98.4, 97.0 %
==========================  ==============  ==============

The survivors are the four of release 1.0 (specification section 12.5).
The cases of the release 1.1 testbench run inside the integrity run, so the
bench, coverage, gate simulation and mutation checks all ran them.

The top's whole sign-off run with the changed bank's views and GDS, after
the bank's, ends SIGNOFF PASS with 29 checks passed, the levels check
reading the bank's PASS. Its frozen check against release 1.0's final
netlist holds ports, netlist, clock tree and logic. Setup is +9.0 ps and hold
+6.7 ps as in release 1.0, the worst slew 318.3 ps against 320, static IR
drop 1.209 % (VDD) and 0.959 % (VSS), power 308.48 mW, DRC and LVS pass with
the new bank GDS, mutants 26 of 30 and 16 of 20, coverage 97.9 % of lines
and 95.7 % of branches. Both runs were made with ``--record`` and wrote
``eco/signoff.csv``.

6 Own checks on the changed bank
================================

The project's own checks ran in the copy on the release 1.1 databases (``make
eco-own-checks`` targets, run one by one while the sign-off runs went on).
The following table gives their results.

====================  ==========================================================
check                 result
====================  ==========================================================
four-state reset      pass: every control output known in 400 cycles
floorplan             pass at both levels
handover              pass at both levels: bank trunk nets 128, none off the
                      trunk layers (1 in release 1.0); top 191, none off
cells                 pass: bank 57.9 % utilisation, SLVT 4.1 %; top 6.9 %
scan shift            pass: 4 bank chains (1,026 bits), 20 chains through
                      the top (51,852 bits)
flat timing           pass: setup +9.0 ps, fast hold +9.5 ps (release 1.0
                      +9.7 ps), insertion 574.7 ps against 595, spread over
                      all bank registers 63.5 ps, across the bank pins 15.9 ps
====================  ==========================================================

7 Not checked
=============

Both whole runs were made in the copy with ``--record``, not under the
release bars, since the sign-off command refuses the two together and the
copy held no release 1.1 record yet. The lock check reads no lock beside
the copy and judges nothing; ``make eco-src`` compares the copy's locked
limits with the project's instead. One ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout was not run for release 1.1.
The ECO's steps were run on a build of release 1.0 copied from its clean
release run, not rebuilt from an empty folder.
