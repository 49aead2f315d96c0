=====================================================
Bank: two miss buffers, first whole sign-off run
=====================================================

MISS_BUFFERS is now 2, the value nearest the planned 24,000 cells. The bank
was synthesized again from the committed RTL and carried from its floorplan
to GDS on eight threads, with the abstract and the timing views of the slow,
typical and fast corners each written in a session of its own. The top's
sign-off run needs the typical view for its clock-slew check, which the
earlier runs did not write.

1 Cell counts
=============

The following table gives the bank's cells at each point of the flow, with
taps and filler left out.

=========================  ========  =========
point                      cells     registers
=========================  ========  =========
synthesis                  25,926    7,778
floorplan (netlist read)   25,916    7,778
after the clock tree       29,365    7,778
after hold repair          31,869    7,778
routed                     33,405    7,778
=========================  ========  =========

The placed count after the clock tree and hold repair is 22% above the
synthesized one, mostly hold buffers on the SRAM inputs and the scan chains.
At MISS_BUFFERS = 4 the routed bank had 38,255 cells (run bank_m2_rails).

2 First whole sign-off run
==========================

The whole run (``signoff run signoff/mtu_bank.toml``) passed 24 checks and
failed three::

    FAIL  ir        fail drop/VDD: 1.654 % (at most 0.5), 11.6 mV at u_counter_cache.g_tag[3].u_sram.u_macro
    FAIL  gatesim   fail synth/test=workload: fails from ones: mtu_rsp_merge.sv:330: Assertion failed
    ERROR record    runs/signoff.csv has no row for mtu_bank: run once with --record, and commit it
    OPEN  mutants   19 of 30 caught (1 others proved equivalent)

Setup slack was +70.6 ps and hold slack +6.9 ps, power 64.3 mW on the
workload. Equivalence, RTL match, structure, crossings, DRC, LVS, routing,
grid, coverage and the bench passed.

The gate-level failure comes from the all-ones start. The same failure is
seen with the RTL alone (the bench built by the run, started with every
variable at one). The testbench holds rst_n low from time zero, so the reset
synchronisers see no falling edge and release the core one clock later
than the testbench's reset, and the response merge's assertion is judged
once on the all-ones state before any register was reset. The testbench now
turns the design's assertions on only once the first reset has reached
every register.

3 Drop at the counter tags
==========================

Only the four counter-cache tag SRAMs (fakeram_32x46, 6.08 um wide, 1.5 mW
each) broke the limit. The analysis feeds an SRAM at the middle of its M4
supply stripes, so the drop follows the distance from there to the nearest
M5 strap, which joins the stripes by V4. With M5 straps every 5.4 um the two
tags at the east edge met one strap 1.6 um from their middle, the two at the
west edge two straps. The M5 pitch was halved and then halved again, each
time with the bank routed again from its floorplan and only the drop
checked (``--only ir``).

===============  =============  =============  =============
M5 strap pitch   VDD drop       VSS drop       worst place
===============  =============  =============  =============
5.4 um           1.654 %        1.495 %        g_tag[3], east
2.7 um           0.750 %        0.708 %        g_tag[3], east
1.35 um          0.418 %        0.362 %        g_tag[3], east
===============  =============  =============  =============

At 1.35 um the bank still routes with no violation, with setup at +43.2 ps
and hold at +4.8 ps in the flow's own extraction, against +66.5 ps and
+7.9 ps at 5.4 um. The new ECO stage then added 164 hold buffers, which
brought hold to +9.8 ps (record top_eco).
