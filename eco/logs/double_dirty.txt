# run double_dirty of eco/run_tests.sh --released --excerpts eco/logs: (cd build/eco_double_error/src && ../obj/bench +verilator+seed+1 +test=double_dirty +period_ns=1.25), FAIL, exit 0
# upset landing
[2070725] cycle 1656 upset landed: counter tag word of page 0x310040 (dirty leaf), bits 3 and 17 flipped
# last lines
mtu_tb: test double_dirty seed 1 period 1.250 ns
[2070725] cycle 1656 upset landed: counter tag word of page 0x310040 (dirty leaf), bits 3 and 17 flipped
[2191975] cycle 1753 BENCH ERROR: counter {0xc475e38b979, 20}, expected {0xc475e38b979, 21}: write tag 11 page 0x310040 line 0 tenant 0xdfd accepted 1657
double_dirty: write of page 0x310040 line 0 answered status 0 {0xc475e38b979, 20}, handed out before the upset {0xc475e38b979, 20}
[2194475] cycle 1755 BENCH ERROR: counter {0xc475e38b979, 20} of page 0x310040 line 0 handed out twice, before the upset and at cycle 1753
[2204475] cycle 1763 BENCH ERROR: counter {0xc475e38b979, 49}, expected {0xc475e38b979, 50}: write tag 12 page 0x310040 line 1 tenant 0xdfd accepted 1756
double_dirty: write of page 0x310040 line 1 answered status 0 {0xc475e38b979, 49}, handed out before the upset {0xc475e38b979, 49}
[2206975] cycle 1765 BENCH ERROR: counter {0xc475e38b979, 49} of page 0x310040 line 1 handed out twice, before the upset and at cycle 1763
[2216975] cycle 1773 BENCH ERROR: counter {0xc475e38b979, 7}, expected {0xc475e38b979, 8}: write tag 13 page 0x310040 line 2 tenant 0xdfd accepted 1766
double_dirty: write of page 0x310040 line 2 answered status 0 {0xc475e38b979, 7}, handed out before the upset {0xc475e38b979, 7}
[2219475] cycle 1775 BENCH ERROR: counter {0xc475e38b979, 7} of page 0x310040 line 2 handed out twice, before the upset and at cycle 1773
[2229475] cycle 1783 BENCH ERROR: counter {0xc475e38b979, 100}, expected {0xc475e38b979, 101}: write tag 14 page 0x310040 line 3 tenant 0xdfd accepted 1776
double_dirty: write of page 0x310040 line 3 answered status 0 {0xc475e38b979, 100}, handed out before the upset {0xc475e38b979, 100}
[2231975] cycle 1785 BENCH ERROR: counter {0xc475e38b979, 100} of page 0x310040 line 3 handed out twice, before the upset and at cycle 1783
double_dirty seen after the upset: page 0x310040 leaf reads 1, leaf write-backs 0, MISSES +1, ERRORS +0, IRQ_STATUS 0x0, ERROR_LEAF 0x0, irq 0
SUMMARY test double_dirty: accepted 14, responses 14, ok writes 14, key faults 0, integrity 0, retries 0
SUMMARY overflows 0, entry frees 0, write-backs 0, metadata reads 18, leaf reads 2
SUMMARY verifies 10, signs 0, rejects 0, metadata errors 0, hit checks 0, max hit latency 0, max latency 571, cycles 2350
8 errors
BENCH FAIL
- tb/mtu_tb.sv:812: Verilog $finish
- S i m u l a t i o n   R e p o r t: Verilator 5.046 2026-02-28
- Verilator: $finish at 3us; walltime 0.104 s; speed 28.322 us/s
- Verilator: cpu 0.104 s on 1 threads; allocated 12 MB
