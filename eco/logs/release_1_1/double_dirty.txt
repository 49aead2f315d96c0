# run double_dirty of eco/run_tests.sh --rtl --released --excerpts build/eco_double_error/excerpts_11: (cd build/eco_double_error/src && ../obj/bench +verilator+seed+1 +test=double_dirty +period_ns=1.25), PASS, exit 0
# upset landing
[2850725] cycle 2280 upset landed: counter tag word of page 0x310040 (dirty leaf), bits 3 and 17 flipped
# last lines
mtu_tb: test double_dirty seed 1 period 1.250 ns
[2850725] cycle 2280 upset landed: counter tag word of page 0x310040 (dirty leaf), bits 3 and 17 flipped
double_dirty seen after the upset: 12 lookups answered integrity error, MISSES +12, ERRORS +12, leaf 0x310040 read 7 times and written back 0 times
Double error on a dirty leaf passed: 12 lookups of set 16 in bank 0 answered integrity error after 12 walks, the holders served, the set served again after the core reset
SUMMARY test double_dirty: accepted 41, responses 10, ok writes 18, key faults 0, integrity 0, retries 0
SUMMARY overflows 0, entry frees 0, write-backs 2, metadata reads 57, leaf reads 1
SUMMARY verifies 35, signs 18, rejects 0, metadata errors 0, hit checks 3, max hit latency 7, max latency 501, cycles 6830
BENCH PASS
- tb/mtu_tb.sv:812: Verilog $finish
- S i m u l a t i o n   R e p o r t: Verilator 5.046 2026-02-28
- Verilator: $finish at 9us; walltime 0.152 s; speed 56.148 us/s
- Verilator: cpu 0.152 s on 1 threads; allocated 13 MB
