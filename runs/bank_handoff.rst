=====================================================
Bank: input buffers, filler and GDS for hand-off
=====================================================

The bank's sign-off configuration reads ``final.def`` and ``final.gds``
from the bank's layout folder. The flow now ends with the stage ``final``
(``flow/final.tcl``), which fills every row of the routed bank, writes
``final.odb`` and ``final.def``, and streams ``final.gds``. The bank's
abstract and timing views are still written from the detailed route, which
has the same cells and wires less the filler.

1 Input buffers
===============

Sign-off's electrical check failed on the routed bank with seven inputs
that reach logic with no buffer::

    port_buffers   7 ports meet logic with no buffer or pad between

The seven (cfg_enable, cfg_kid_inval_valid, fill_valid, miss_credit,
req_valid, rsp_credit, wb_grant) each drove one AND2x2. The other inputs
had been buffered by timing repair, or went to a register through a hold
buffer. The placement repair stage now gives every input that is not a
clock source and that reaches anything but a buffer or an inverter a
BUFx2 of its own, before the clock tree. It added 357 buffers in the bank
and 732 at the top. The bank was then routed again from that stage.

2 Filler and GDS
================

Filler placement uses the kit's decap and filler cells of all three
flavours, widest first, and leaves the taps. With the two filler cells
alone it placed 340,079 instances and stopped at first on a row of SLVT
cells (``DPL-0050 No fillers found for SLVTN``); with decaps of every
flavour it places 68,700.

``flow/stream_gds.py`` reads the DEF in KLayout with the platform's
technology file and layer map, empties the cells of every LEF macro, fills
them from the kit's cell GDS files (and at the top from the bank's
``final.gds``), removes the kit cells that the design does not use, and
copies the block pins from the pin datatype (251) to the drawing datatype
of their metal. The three SRAM masters have no layout in the kit and stay
empty cells, which sign-off treats as black boxes. A master of any other
name left empty stops the stage. Placement blockages are not streamed,
since the layer map has no layer for them.

3 Rails on M2
=============

The kit's deck was run on the first ``final.gds`` too (``--only drc,lvs``).
LVS passed, and DRC failed on one rule that stock blocks do not break::

    fail rule/V1.S.3: 58 of 'Min. corner-to-corner spacing between two V1 instances—both
    without a 5 nm M2 end-cap : 30nm' at (113.65, 116.39) in mtu_bank, ...

Every one of the 58 markers lay at an M5 strap, 0.05 um west of it or on
it. The power grid joined the M1 rails to the M5 straps through a stack of
vias whose first via had an M2 pad no longer than the via, so it met a
signal via beside it corner to corner. The rails now run on M2 too, above
the M1 rails (``rail_layers`` in ``flow/mtu_bank.tcl``), and the straps join
the M2 rails. The stock ASAP7 grid does the same. The bank was routed again
from the power grid with no router violation.

4 Results
=========

The following table gives the routed bank before the change (run
bank_route_latest), with the port buffers and M1 rails (run
bank_port_buffers), and with M2 rails (run bank_m2_rails). The netlist differs between the
first two: the make target synthesized the bank again from the RTL of the
working tree at the time (8,944 registers, against 8,940).

=============================  ==============  ==============  ==============
figure                         before          port buffers    M2 rails
=============================  ==============  ==============  ==============
cells (no taps or filler)      38,679          38,274          38,255
utilisation                    58.3 %          58.1 %          58.1 %
SLVT share                     3.0 %           3.5 %           7.9 %
setup WNS, flow extraction     +56.1 ps        +53.3 ps        +49.8 ps
hold WNS, flow extraction      +7.8 ps         +6.0 ps         +7.9 ps
router violations              0               0               0
filler and decap cells         --              68,700          69,095
sign-off setup WNS, slow       +59.9 ps        +58.1 ps        +56.7 ps
sign-off hold WNS              +6.5 ps         +5.2 ps         +6.7 ps
port_buffers                   7 inputs        pass            pass
DRC (rules beyond stock)       --              V1.S.3 (58)     pass
LVS                            --              pass            pass
=============================  ==============  ==============  ==============

Sign-off's layout checks passed on both ``final.def`` files::

    PASS  placement    4 of 4 items passed, 86 s
    PASS  grid         7 of 7 items passed, 29 s
    PASS  routing      6 of 6 items passed
    PASS  macros       15 of 15 items passed
    N/A   antenna      the kit has no antenna rules

The electrical check still fails, but only on the row of signoff/pending
that listed the seven inputs, which now has nothing under it::

    fail pending/port_buffers: nothing fails under the pending row mtu_bank:electrical:port_buffers: remove the row

5 Open
======

The deck ran on 55 of the die's 272 windows, as sign-off draws them. The
check of trunk layers (record manufacturability_check) finds one wire off
M5-M6 on the routed bank with M2 rails: a jog of 0.12 um on M4 where the
router moves a gated branch (``clknet_0__10282_``) from one M5 track to the
next, 5 um from the nearest pin of the net.
