=====================================================
Release 1.1 ECO: counter tag double errors
=====================================================

Release 1.1 answers two weaknesses of the counter tags in release 1.0: a
double error in the tag of a dirty leaf, which brought the leaf back from
DRAM as of its last write-back, and a double error in the tag of a leaf that
a miss buffer holds for its replay, which left the replay without its leaf.
The outcome is given in the Gittern-MTU interface specification, section
6.6 (release 1.1). The change is made on the routed databases of release
1.0, and the 1.0 sources and scripts are left as they are, so they still
rebuild the 1.0 databases.

These scripts and patches belong to release 1.1 and run at commit 47454d4,
where ``eco/eco.mk`` is part of the build. Release 1.2 lays both levels out
again from sources that hold release 1.1's change, so they are no longer in
the build or in continuous integration, and the patches do not apply to the
later sources.

1 Patches and the copy
======================

``make eco-src`` copies the project to ``build/eco/src``, applies the patches
of the following table, and puts the release 1.1 sign-off configurations
(``signoff/``) and an empty pending list in place of the 1.0 ones. A file of
the copy is rewritten only when its content changes, and the copy keeps its
own build folder, ``build/eco/src/build``, for the ECO's results.

==========================  ====================================================
patch                       change
==========================  ====================================================
rtl_double_error.patch      line install engine, miss buffers and lookup
                            pipeline status of the bank
tb_double_error.patch       the double-error cases of the testbench, and the
                            reference model's rule for them
doc_double_error.patch      interface specification (sections 4.3, 6.6, 8.4)
                            and design specification (3.2, 5.1, 5.3, 9.6, 12.4,
                            12.5, 13)
flow_trunk_route.patch      one trunk route round in the bank
==========================  ====================================================

2 Tests
=======

``run_tests.sh`` applies the testbench patch to a copy of the sources
(``build/eco_double_error``), builds the testbench as the sign-off command
does and runs the double-error cases with their single-upset controls. With
``--rtl`` the RTL patch is applied too, and with ``--released`` the twelve
sign-off runs are run first. On release 1.0's RTL both cases fail and both
controls pass (``logs/release_1_0``), and with the RTL patch every run
passes (``logs/release_1_1``). The cases are also part of a sign-off run, so
the sign-off command's bench, coverage and mutation checks run them. Each of
their new checks was seen to fail on one of the deliberate bugs in
``faults/`` (``faults/README.rst``, ``faults/run_faults.sh``).

3 Layout ECO
============

``make eco-layout`` builds release 1.0's bank and top if they are not built,
synthesizes the patched RTL in the copy and runs ``run_eco.tcl`` there. Each
step is redone only when the content of its inputs changes. The following
table gives the steps.

==============  ==============================================================
step            what it does
==============  ==============================================================
target          ``scan_dump.tcl`` reads the released bank's scan connections,
                and ``scan_target.py`` gives them to the patched synthesis
eco             ``layout.tcl`` on the released routed database: fill out,
                the netlist change (layout hook ``eco/update_netlist``), the
                new cells legalised with every other cell locked, the changed
                nets routed again, setup and hold repair in rounds while a
                miss is left
trunk_route     the flow's trunk route stage, with one round in the bank
final           the flow's final stage: fill, GDS, netlist, parasitics
abstract        the bank's LEF and Liberty, each corner in a session of its own
top             the top's release 1.0 database, its GDS streamed again with
                the new bank (``top_gds.tcl``)
top_views       the top's Liberty through the new bank's, each corner alone
==============  ==============================================================

The change needs gates that the bank's spare cells do not hold, so it is a
functional ECO. Every cell that the change does not touch keeps its place,
and the bank's pins, outline, clock tree and LEF abstract stay those of
release 1.0, so the top's database is reused as it is. The record is
``runs/bank_eco_1_1.rst``.

4 Sign-off
==========

``make eco-signoff`` writes the hand-off views of release 1.1
(``build/eco/handoff``, ``make eco-handoff``), runs the whole sign-off run of
the bank and then of the top in the copy, and then the project's own checks
there (four-state, floorplan, handover, cells, scan shift and flat timing).
The configurations keep every setting of release 1.0 and add a frozen check
against the released databases. The lock check finds no lock beside the copy
and judges nothing, so ``make eco-src`` compares the copy's locked limits
with the project's. ``make signoff`` runs all of this after release 1.0.
``signoff.csv`` is the figures record of the release 1.1 runs, which the copy
takes as its ``runs/signoff.csv``.
