=====================================================
Bank: SRAM clock chains and the spread over bank registers
=====================================================

The flat-timing check of the whole run of c78bba7 measured the spread of
clock arrival over all bank registers, SRAM clock pins included, at
104.7 ps at the slow corner against the limit of 100 ps. The banks' own
clock pins lay 12.4 ps apart, so nearly all of it came from inside the bank.
This record covers layout run bank_sram_chains. The class is closed in the
layout runs; the figures of the whole run are in the README.

1 Reports
=========

Flat timing of c78bba7 at the slow corner::

    info  u_bank_0_register_mean            549.3 ps     limit none     469.2 to 569.3
    MISS  bank_register_skew                104.7 ps     limit <= 100

The arrivals at the clock pins of the routed bank alone (bank_spares, slow
corner, extracted wires, port clk at zero) show that the early end is the
SRAMs and the late end the flip-flops::

    flip-flops  7,793 pins   272.7 to 307.8 ps   mean 287.9 ps
    SRAMs          10 pins   207.7 to 239.7 ps   leads 48 to 80 ps

2 Diagnosis
===========

Each SRAM clock pin was fed through a BUFx4 of its own, hung on the tree net
whose arrival came nearest to the registers' mean less 40 ps. An SRAM clock
pin takes 25 fF, and a BUFx4 needs 66 ps into that load, against the 25 ps
that the choice assumed. The choice was made twice, the second time with
the measured delay, but near some SRAMs the tree's levels lie 40 to 50 ps
apart, so the nearest arrival missed the aim by up to 33 ps. The leads
came out between 41 and 73 ps on placement estimates, and routing added
about 7 ps to each.

3 Fix
=====

The SRAM clock is now fed through a chain of one, two or three buffers,
the last one a BUFx12f (about 30 ps into the pin), the others BUFx4. For
every SRAM each chain length is tried on every tree net within reach, and
the pair that comes nearest to the aim is taken. This is done four times,
each time with the registers' mean taken again, since the SRAMs' buffers
load the tree, and with the delay that the last pass measured for that SRAM.
The aim is a lead of 30 ps on placement estimates. The code is in the clock
tree stage and the settings in the bank's layout settings (clock tree).

4 Results
=========

The following table compares the routed bank before and after, at the slow
corner, from the same arrivals as above.

==============================  ===============  ==================
figure                          bank_spares      bank_sram_chains
==============================  ===============  ==================
flip-flop arrivals (ps)         272.7 to 307.8   276.1 to 302.3
SRAM arrivals (ps)              207.7 to 239.7   247.3 to 280.1
spread, SRAMs included (ps)     100.1            55.0
setup WNS, flow's SDC (ps)      +49.2            +40.7
hold WNS (ps)                   +9.7             +9.7
placed cells                    33,883           33,857
SLVT share                      1.8 %            4.0 %
==============================  ===============  ==================

The setup slack fell by 8.5 ps, since the paths from the tag SRAMs' read
data to the PLRU and held-entry registers now start later, and repair took
more SLVT cells. Those paths remain the bank's worst.

5 Unchecked
===========

The chain is chosen on placement estimates only, and the lead after routing
was not steered. One SRAM (u_counter_cache.g_pair[1].g_half[1]) came out
at a lead of 10 ps after routing, against about 37 for the others. Hold at
the SRAM inputs was repaired by the flow as before and was not looked at
separately.
