=====================================================
Layout runs
=====================================================

The following table lists every layout run that decided something. Slack is
the setup slack at the slow corner with ideal clocks, from placement
estimates, at the last stage reached. Overflow is the global router's total
overflow on the last placement that was routed, and utilisation counts
cells, taps and macros (the banks too, at the top) over the core. Hold and
DRC are not measured before the clock tree and routing.

=====================  ========  ============  ========  ============  ========  ====  ===  ===========
run                    level     stage         WNS (ps)  TNS (ns)      overflow  hold  DRC  utilisation
=====================  ========  ============  ========  ============  ========  ====  ===  ===========
bank_first_place       mtu_bank  detail_place  +67       0             0         --    --   55.0 %
top_channel_logic      mtu_top   repair        -700      -490          45,642    --    --   84.3 %
top_soft_blockages     mtu_top   detail_place  -511      -1,305        21,958    --    --   84.4 %
top_column_channel     mtu_top   detail_place  -635      -1,946        2,094     --    --   84.5 %
=====================  ========  ============  ========  ============  ========  ====  ===  ===========

The first top run stopped in detailed placement, and its overflow is that
of global placement. The netlists of these runs come from the synthesis
script on the RTL as it stood, before the bank and top bodies were
complete. The bank had 22,911
cells and the top 54,117 cells of its own after synthesis.
