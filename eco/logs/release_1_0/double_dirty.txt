# run double_dirty of eco/run_tests.sh --released --excerpts build/eco_double_error/excerpts_10: (cd build/eco_double_error/src && ../obj/bench +verilator+seed+1 +test=double_dirty +period_ns=1.25), FAIL, exit 0
# upset landing
[2850725] cycle 2280 upset landed: counter tag word of page 0x310040 (dirty leaf), bits 3 and 17 flipped
# last lines
[3666975] cycle 2933 BENCH ERROR: status 0 in a set that lost a dirty leaf: write tag 16 page 0xd101c0 line 0 tenant 0x961 accepted 2793
[3669475] cycle 2935 BENCH ERROR: status 0 after the set lost a dirty leaf, expected integrity error: write tag 16 page 0xd101c0 line 0 tenant 0x961 accepted 2793
[3788225] cycle 3030 BENCH ERROR: conflict-free hit answered after 94 cycles:  read tag 4 page 0x3107c0 line 1 tenant 0x7c5 accepted 2936
[3825725] cycle 3060 BENCH ERROR: status 0 in a set that lost a dirty leaf:  read tag 6 page 0x310040 line 5 tenant 0xdfd accepted 3053
[3830725] cycle 3064 BENCH ERROR: status 0 in a set that lost a dirty leaf: write tag 18 page 0x310040 line 6 tenant 0xdfd accepted 3053
[3834475] cycle 3067 BENCH ERROR: status 0, expected 2:  read tag 6 page 0x310040 line 5 tenant 0xdfd accepted 3053
[3834475] cycle 3067 BENCH ERROR: status 0, expected 2: write tag 18 page 0x310040 line 6 tenant 0xdfd accepted 3053
[3960725] cycle 3168 BENCH ERROR: status 0 in a set that lost a dirty leaf:  read tag 8 page 0x3680c0 line 7 tenant 0x79d accepted 3068
[3961975] cycle 3169 BENCH ERROR: status 0 in a set that lost a dirty leaf: write tag 19 page 0x3680c0 line 8 tenant 0x79d accepted 3068
[3964475] cycle 3171 BENCH ERROR: status 0, expected 2:  read tag 8 page 0x3680c0 line 7 tenant 0x79d accepted 3068
[3964475] cycle 3171 BENCH ERROR: status 0, expected 2: write tag 19 page 0x3680c0 line 8 tenant 0x79d accepted 3068
[4055725] cycle 3244 BENCH ERROR: status 0 in a set that lost a dirty leaf:  read tag 11 page 0x310040 line 7 tenant 0xdfd accepted 3237
[4058225] cycle 3246 BENCH ERROR: status 0 after the set lost a dirty leaf, expected integrity error:  read tag 11 page 0x310040 line 7 tenant 0xdfd accepted 3237
double_dirty seen after the upset: 0 lookups answered integrity error, MISSES +7, ERRORS +0, leaf 0x310040 read 1 times and written back 0 times
[4158548] cycle 3326 BENCH ERROR: MISSES after the set lost a dirty leaf: 7, expected 12
SUMMARY test double_dirty: accepted 41, responses 10, ok writes 18, key faults 0, integrity 0, retries 0
SUMMARY overflows 0, entry frees 0, write-backs 2, metadata reads 52, leaf reads 1
SUMMARY verifies 30, signs 18, rejects 0, metadata errors 0, hit checks 3, max hit latency 94, max latency 501, cycles 6326
30 errors
BENCH FAIL
- tb/mtu_tb.sv:812: Verilog $finish
- S i m u l a t i o n   R e p o r t: Verilator 5.046 2026-02-28
- Verilator: $finish at 8us; walltime 0.134 s; speed 58.990 us/s
- Verilator: cpu 0.134 s on 1 threads; allocated 13 MB
