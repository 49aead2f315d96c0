=====================================================
Bank: placement gate of continuous integration
=====================================================

``make ci-place`` takes the bank from its synthesized netlist to a legal
placement on four threads and then runs the stage ``place_check``
(``flow/place_check.tcl``) on ``7_detail_place.odb``. The gate runs through
detailed placement rather than stopping at global placement, because
check_placement can only judge a legal placement, and because the scan
inputs of the flops stay open until the chains are stitched after global
placement, which leaves every scan flop's input unconstrained. The whole
gate took 17 s on four threads for a bank netlist of 25,428 cells, and 29 s
for the latest one of 29,631 cells.

1 Checks
========

The following table gives the checks and what makes each one fail.

==============  ==============================================================
check           fails on
==============  ==============================================================
constraints     a constraint of the SDC whose objects are not found, or which
                does nothing (every stage stops on it, in ``open.tcl``); any
                warning of ``check_setup -verbose``, unconstrained endpoints
                and missing port delays included
placement       ``check_placement`` on the legal placement
macros          a macro not fixed, outside the core, rotated, off the
                manufacturing grid, on another macro, with signal pins off
                the tracks of their layer, or facing its pins onto the core
                edge with less than the pin-side halo of room
supplies        a supply pin of any instance that is not on a supply net of
                its own kind, a supply net without block pins, and
                ``check_power_grid`` on VDD and VSS
==============  ==============================================================

2 First run
===========

The first run of the gate failed on the netlist as it came, in the macro
check::

    macro        u_counter_cache.g_pair\[0\].g_half\[0\].u_sram.u_macro has 520 pin shapes off the tracks of their layer
    macro        u_key_cache.g_way\[0\].u_sram.u_macro has 138 pin shapes off the tracks of their layer
    placement check: 10 faults

The floorplan placed the SRAMs at exact distances from the core edges and
from each other, so their M4 pins fell between the M4 tracks (pitch
0.048 um). The floorplan now moves each macro by less than one track pitch,
across the direction of its pin layer, the way that keeps it in the core,
until its pins are centred on tracks. After that the gate passed with no
fault.

3 Faults seen
=============

Each check was shown to fail once on a bad input, with the scripts as they
stand and the bank netlist of 29,631 cells. The constraint faults
used a copy of the bank's SDC, and the macro and supply faults a copy of the
placed database changed by a short script, each in a build folder of its
own. The following table gives the inputs and the lines that the gate
printed. Every case ended with exit status 1.

==================================  ==========================================
bad input                           gate output
==================================  ==========================================
SDC line                            the timer's warning that port
``set_input_delay 100 -clock clk    req_missing was not found, and ``1
[get_ports req_missing]``           constraints of unmatched.sdc match
                                    nothing``, in the floorplan stage
SDC without the ``-max`` output     ``constraints  There are 421 output ports
delays                              missing set_output_delay.`` and
                                    ``constraints  There are 421
                                    unconstrained endpoints.``
key-ID SRAM moved 5 um west of the  ``leaves the core``, ``faces its pins
core, a tag SRAM turned R90, a      west onto the core edge``, ``is rotated
data SRAM moved 0.01 um up, a tag   (R90)``, ``has 520 pin shapes off the
SRAM moved onto its neighbour       tracks``, ``overlaps``, and a failed
                                    check_placement (11 faults)
the VDD pin of one scan flop and    ``port_enable$_SDFF_PP0_/VDD is not on a
the VSS pin of one SRAM moved to a  POWER net`` and ``u_key_cache.g_way\[1\]
net of their own                    .u_sram.u_macro/VSS is not on a GROUND
                                    net`` (2 faults)
==================================  ==========================================

In the last case check_power_grid passed on both nets, because the grid
itself was whole. Only the check of each instance's supply pins found the
two cut pins. A supply pin left without any net is tied again by the
database's stored connection rules when it is read or written, so the case
was made with a net of its own.

4 Not checked
=============

The gate reads the flow's SDC alone, not the functional and shift mode
files, which sign-off's early run holds to their limits. It does not run
the equivalence check on the placed netlist.
