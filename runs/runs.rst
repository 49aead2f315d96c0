=====================================================
Layout runs
=====================================================

The following table lists every layout run that decided something. Slack is
the setup slack at the slow corner under the flow's SDC, which leaves scan
free, at the last stage reached. Up to detailed placement it uses ideal
clocks and placement estimates, after the clock tree propagated clocks,
after global routing the global routes, and after detailed routing the
flow's own extraction. Hold is the worst hold slack over the slow and fast
corners. Overflow is the global router's total overflow on the last
placement or route of the run, and utilisation counts cells, taps and
macros (the banks too, at the top) over the core. Area is that of the die.
A record of each run that decided something is kept in this folder under
the name of its subject.

=====================  ========  =============  ========  ============  ========  =======  =====  ===========  =========
run                    level     stage          WNS (ps)  TNS (ns)      overflow  hold     DRC    utilisation  area um2
=====================  ========  =============  ========  ============  ========  =======  =====  ===========  =========
bank_first_place       mtu_bank  detail_place   +67       0             0         --       --     55.0 %       --
top_channel_logic      mtu_top   repair         -700      -490          45,642    --       --     84.3 %       --
top_soft_blockages     mtu_top   detail_place   -511      -1,305        21,958    --       --     84.4 %       --
top_column_channel     mtu_top   detail_place   -635      -1,946        2,094     --       --     84.5 %       --
bank_place_gate        mtu_bank  detail_place   +64       0             0         --       --     55.0 %       --
top_strip_90           mtu_top   detail_place   -523      -1,405        8,120     --       --     84.3 %       --
top_strip_105          mtu_top   detail_place   -490      -1,627        0         --       --     81.3 %       --
bank_sram_clocks       mtu_bank  cts            +11       0             --        -53.9    --     55.2 %       --
bank_hold_margin_5     mtu_bank  detail_route   +58       0             0         -8.5     0      56.1 %       --
bank_route             mtu_bank  detail_route   +59       0             0         +4.6     0      56.7 %       --
top_tree_listed_nets   mtu_top   cts            -697      -63           --        -206.5   --     81.4 %       --
top_trunk              mtu_top   repair_timing  +13       0             --        +7.6     --     81.4 %       --
bank_route_latest      mtu_bank  detail_route   +56       0             0         +7.8     0      58.3 %       --
top_route_latest       mtu_top   detail_route   -66       -0.27         192       +5.1     1,689  --           --
bank_port_buffers      mtu_bank  final          +53       0             0         +6.0     0      58.1 %       --
top_pair_gap           mtu_top   detail_route   +10       0             0         +10.3    1,157  --           --
bank_m2_rails          mtu_bank  final          +50       0             0         +7.9     0      58.1 %       --
top_m2_rails           mtu_top   detail_route   +34       0             0         +10.1    8      --           --
bank_miss_buffers_2    mtu_bank  final          +67       0             0         +7.9     0      57.8 %       23,640
top_full_route         mtu_top   global_route   -370      -14.19        2         +8.1     --     44.5 %       137,054
top_incremental_route  mtu_top   final          +12       0             0         -5.4     0      44.5 %       137,054
bank_m5_straps         mtu_bank  eco            +43       0             0         +9.8     0      57.8 %       23,640
top_eco                mtu_top   eco            +9        0             0         +11.7    0      44.5 %       137,054
bank_spares            mtu_bank  final          +49       0             0         +9.7     0      58.1 %       23,640
top_grid_chains        mtu_top   final          +7        0             0         +10.9    0      45.1 %       136,783
bank_sram_chains       mtu_bank  final          +41       0             0         +9.7     0      57.9 %       23,640
top_slew_reroute       mtu_top   final          +14       0             1         +11.7    0      45.7 %       136,783
top_open_extraction    mtu_top   final          +8        0             1         +11.2    0      45.7 %       136,783
top_trunk_route        mtu_top   final          +9        0             1         +11.2    0      45.7 %       136,783
bank_eco_1_1           mtu_bank  final          +22       0             --        +9.5     0      57.9 %       23,640
top_route_room         mtu_top   detail_route   +25       0             0         -55.9    0      45.0 %       137,138
top_bank_supply_drop   mtu_top   detail_route   -198      -0.93         0         -6.8     3      45.4 %       137,137
bank_release_1_2       mtu_bank  final          +59       0             0         +8.9     0      57.6 %       23,640
top_release_1_2        mtu_top   final          +6        0             0         +9.6     0      45.2 %       137,051
top_clock_lift         mtu_top   final          +6        0             0         +10.4    0      45.1 %       137,051
bank_outline           mtu_bank  final          +56       0             0         +10.4    0      57.9 %       23,616
top_outline            mtu_top   final          +7        0             2         +7.0     0      45.7 %       136,603
top_north_straps       mtu_top   detail_route   --        --            0         --       49     45.2 %       136,603
top_m8_gap             mtu_top   final          +12       0             0         +10.8    0      45.4 %       136,603
=====================  ========  =============  ========  ============  ========  =======  =====  ===========  =========

The first top run stopped in detailed placement, and its overflow is that
of global placement. The first four runs used netlists from the synthesis
script on the RTL as it stood before the bank and top bodies were complete
(the bank of 22,911 cells, the top of 54,117 cells of its own). The placement
gate was first run on an official bank netlist of 25,428 cells. The runs
from top_strip_90 to top_trunk use the official netlists of the bank
(22,911 cells, 6,214 registers) and of the top (50,113 cells, 12,255
registers), and the later runs the netlists that followed (the bank of 29,631
cells and 8,940 registers, the top of 56,046 cells and 13,718 registers).
The slack, hold and overflow of top_route_latest are those of its global
route, since its detailed route did not close (record top_clock_trunk).
The same holds for top_pair_gap and top_m2_rails (record top_route_straps).
From bank_port_buffers on, the bank netlist has 8,944 registers, and the
bank's runs end with the filler and GDS stage (record bank_handoff).
From bank_miss_buffers_2 on, the bank has MISS_BUFFERS = 2 (25,926 cells and
7,778 registers at synthesis) and the top netlist has 55,220 cells and 13,846
registers. The top's utilisation from these runs on counts its own cells
outside the banks. top_full_route and top_incremental_route are recorded in
top_eco, and bank_m5_straps in bank_miss_buffers_2. The die area was not
recorded for the runs before bank_miss_buffers_2, whose outlines followed
earlier netlists. bank_spares (record bank_spares) adds the spare cells and
the trunk layer rule to the bank, and top_grid_chains (records
top_channels, top_power_grid, top_clock_balance and top_slew) lays the top
out again on the narrower channels with the new grid, the spare cells and
the clock chains; top_grid_chains runs on 4 threads. bank_sram_chains
(record bank_sram_chains) feeds the bank's SRAM clocks through buffer
chains, and top_slew_reroute (record top_slew) lays the top out on that bank
with the ECO's second route of detoured nets and its touch-up rounds.
top_open_extraction (record top_slew) runs the ECO and final stages again on
the detailed route of top_slew_reroute, with touch-up rounds judged on the
open extractor's parasitics, which the final stage's slack reads too.
top_trunk_route (record handover_report) adds the trunk route stage after
the ECO of top_open_extraction, whose database it starts from byte for
byte, and routes the seven stepping trunk nets again. The bank's trunk
route stage runs no round, so its database stays that of bank_sram_chains.
The rows bank_sram_chains and top_trunk_route are the databases of
release 1.0's whole sign-off runs. bank_eco_1_1 (record bank_eco_1_1) is
release 1.1's functional ECO on the routed bank of bank_sram_chains, with
one trunk route round, and release 1.1's top is top_trunk_route's database
with that bank's views; its global route was incremental, with no overflow
recorded. top_route_room (record top_route_room) lays the top
out from its floorplan on the current sources with hard placement blockages
under the core M5 strap pairs and along the node SRAMs' pin edges; its row
gives the detailed route, since the later stages had not ended when the
record was written. top_bank_supply_drop (record top_bank_supply_drop) lays
the top out from its floorplan with M7 straps in every fourth gap along the
banks' side edges and over the south banks' key cache SRAMs. Its row gives
the first call of the detailed route, which stopped at 3 violations, with
the slack, hold and overflow of its global route, since the later stages
had not ended when the record was written. bank_release_1_2 and
top_release_1_2 were laid out for release 1.2 (record release_1_2), whose
overflow is that of the global route. top_clock_lift (record
top_clock_lift) runs the ECO, trunk route and final stages again on the
detailed route of top_release_1_2, with the faster flavour for the strip's
late clock branches and the bank chains held to the insertion limit; with
bank_release_1_2 it was release 1.2's first layout. bank_outline and
top_outline (record bank_outline) lay both levels out again from their
floorplans with the bank's outline within its die-area goal, and are
release 1.2's first databases on that outline; top_outline's overflow is
that of its global route. top_north_straps (record top_north_straps) is a trial of top_outline
with the dense M7 straps over the north banks' key cache SRAMs too, laid out
from the floorplan in a build of its own; its detailed route did not close,
so its overflow and utilisation are those of its global route, and it
changed no source. top_m8_gap (record top_north_straps) lays the top
out again from the floorplan with the M8 straps moved clear of the banks'
lowest supply straps, and is release 1.2's top database.
