=====================================================
Bank: spare cells, trunk layers and register latency
=====================================================

The bank was laid out again from the frozen netlist with three changes: a
set of spare cells for metal-only changes, a routing rule that holds its
clock trunk nets to M5-M6, and a report of its registers' mean clock latency
for the top.

1 Reports
=========

The manufacturability report of layout run bank_miss_buffers_2 found two
short M4 wires in clock branches, more than 2 um from their pins::

    FAIL clknet_3_6__f_clk                M4 wire (104.880, 92.352) to (105.000, 92.376)
    FAIL clknet_0__09137_                 M4 wire (76.992, 95.904) to (77.112, 95.928)

The global router already keeps clock nets above the leaf buffers on the
clock layers, but the detailed router is free to leave its guides.

2 Fix
=====

Before each global route of the global route, detailed route and ECO stages,
every clock net that reaches no register, clock gate or SRAM clock pin (87
nets in the bank) gets the layout tool's per-net routing rule for M5-M6, which
the detailed router also keeps, pin access aside. It is a tool hook, since
OpenROAD has no such rule (``tools/README.rst``).

A spare group (two INVx2, NAND2x1, NOR2x1 and BUFx2, one DFFHQNx1, and a TIELO
that ties every input low) stands at each point of a 30 um grid over the core
that lies at least 2 um clear of the SRAMs, 15 groups and 150 cells in the
bank. They go in at the detailed placement stage, ahead of the tree, so that
the tree builder clocks the 15 spare flops. The first run left the flops'
clock pins unconnected, because the script skipped pins whose signal type is
CLOCK, and sign-off's structure check failed on 15 undriven clock pins; the
script was corrected and the run repeated.

The final stage now writes the registers' mean clock latency behind the clock
pin at the slow corner, counted from the loads of the clock port so that the
driving cell of the bank's constraints is left out: 249.9 ps before the spare
flops joined the tree and 269.0 ps with them.

3 Result
========

The following table compares the run with layout run bank_miss_buffers_2.

=============================  ===================  ===================
figure                         bank_miss_buffers_2  this run
=============================  ===================  ===================
cells, final                   33,611               33,883
utilisation, final             57.8 %               58.1 %
setup, final stage             +43.2 ps             +49.2 ps
hold, final stage              +9.8 ps              +9.7 ps
trunk wires off M5-M6          2                    0
spare cells                    0                    150
register latency, slow         (not reported)       269.0 ps
=============================  ===================  ===================

The whole sign-off run of this database and the own checks are in the
runs table (``runs/runs.rst``) and the specification (section 12.3).

4 Not checked
=============

The latency report is measured with the bank's own constraints, whose clock
input has a transition set there, not with the slew that the top's trunk
gives. The review of the top's clock change (record top_clock_balance) puts
the difference at 1 to 3 ps.
