# run double_dirty_single of eco/run_tests.sh --released --excerpts build/eco_double_error/excerpts_10: (cd build/eco_double_error/src && ../obj/bench +verilator+seed+1 +test=double_dirty +upset_bits=1 +period_ns=1.25), PASS, exit 0
# upset landing
[2850725] cycle 2280 upset landed: counter tag word of page 0x310040 (dirty leaf), bit 3 flipped
# last lines
mtu_tb: test double_dirty seed 1 period 1.250 ns
[2850725] cycle 2280 upset landed: counter tag word of page 0x310040 (dirty leaf), bit 3 flipped
double_dirty seen after the upset: 0 lookups answered integrity error, MISSES +6, ERRORS +0, leaf 0x310040 read 0 times and written back 0 times
Double error on a dirty leaf passed: corrected, every lookup answered ok
SUMMARY test double_dirty: accepted 41, responses 10, ok writes 25, key faults 0, integrity 0, retries 0
SUMMARY overflows 0, entry frees 0, write-backs 2, metadata reads 51, leaf reads 1
SUMMARY verifies 29, signs 18, rejects 0, metadata errors 0, hit checks 0, max hit latency 0, max latency 501, cycles 6342
BENCH PASS
- tb/mtu_tb.sv:812: Verilog $finish
- S i m u l a t i o n   R e p o r t: Verilator 5.046 2026-02-28
- Verilator: $finish at 8us; walltime 0.141 s; speed 56.171 us/s
- Verilator: cpu 0.141 s on 1 threads; allocated 13 MB
