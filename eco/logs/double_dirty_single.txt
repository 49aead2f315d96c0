# run double_dirty_single of eco/run_tests.sh --released --excerpts eco/logs: (cd build/eco_double_error/src && ../obj/bench +verilator+seed+1 +test=double_dirty +upset_bits=1 +period_ns=1.25), PASS, exit 0
# upset landing
[2070725] cycle 1656 upset landed: counter tag word of page 0x310040 (dirty leaf), bit 3 flipped
# last lines
mtu_tb: test double_dirty seed 1 period 1.250 ns
[2070725] cycle 1656 upset landed: counter tag word of page 0x310040 (dirty leaf), bit 3 flipped
double_dirty: write of page 0x310040 line 0 answered status 0 {0xc475e38b979, 21}, handed out before the upset {0xc475e38b979, 20}
double_dirty: write of page 0x310040 line 1 answered status 0 {0xc475e38b979, 50}, handed out before the upset {0xc475e38b979, 49}
double_dirty: write of page 0x310040 line 2 answered status 0 {0xc475e38b979, 8}, handed out before the upset {0xc475e38b979, 7}
double_dirty: write of page 0x310040 line 3 answered status 0 {0xc475e38b979, 101}, handed out before the upset {0xc475e38b979, 100}
double_dirty seen after the upset: page 0x310040 leaf reads 0, leaf write-backs 0, MISSES +0, ERRORS +0, IRQ_STATUS 0x0, ERROR_LEAF 0x0, irq 0
Double error on a dirty leaf passed: no counter of page 0x310040 handed out twice
SUMMARY test double_dirty: accepted 14, responses 14, ok writes 14, key faults 0, integrity 0, retries 0
SUMMARY overflows 0, entry frees 0, write-backs 0, metadata reads 17, leaf reads 1
SUMMARY verifies 9, signs 0, rejects 0, metadata errors 0, hit checks 0, max hit latency 0, max latency 571, cycles 2262
BENCH PASS
- tb/mtu_tb.sv:812: Verilog $finish
- S i m u l a t i o n   R e p o r t: Verilator 5.046 2026-02-28
- Verilator: $finish at 3us; walltime 0.140 s; speed 20.213 us/s
- Verilator: cpu 0.140 s on 1 threads; allocated 12 MB
