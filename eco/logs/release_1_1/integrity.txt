# run test=integrity of eco/run_tests.sh --rtl --released --excerpts build/eco_double_error/excerpts_11: (cd build/eco_double_error/src && ../obj/bench +verilator+seed+1 +test=integrity +period_ns=1.25), PASS, exit 0
# upset landing
[27884475] cycle 22307 upset landed: counter tag word of page 0x520081 (leaf pinned for its replay), bits 3 and 17 flipped
[30661975] cycle 24529 upset landed: counter tag word of page 0x310040 (dirty leaf), bits 3 and 17 flipped
# last lines
mtu_tb: test integrity seed 1 period 1.250 ns
SRAM upsets passed: 16 double and 43 single errors in counter tags, 8 double and 60 single in key-ID words
[27884475] cycle 22307 upset landed: counter tag word of page 0x520081 (leaf pinned for its replay), bits 3 and 17 flipped
double_replay:  read tag 686 page 0x520081 line 5 tenant 0xf31 accepted 22129 answered status 2 {0x0, 0}, the leaf holds {0x357ee4a777d7, 27}, page 0x520095's leaf {0x17e99908, 61}
double_replay: write tag 639 page 0x520081 line 6 tenant 0xf31 accepted 22129 answered status 2 {0x0, 0}, the leaf holds {0x357ee4a777d7, 43}, page 0x520095's leaf {0x17e99908, 50}
double_replay:  read tag 687 page 0x520081 line 6 tenant 0xf31 accepted 22130 answered status 2 {0x0, 0}, the leaf holds {0x357ee4a777d7, 43}, page 0x520095's leaf {0x17e99908, 50}
Double error on a pinned leaf passed: three replays answered integrity error with no counter changed, the page read again
[30661975] cycle 24529 upset landed: counter tag word of page 0x310040 (dirty leaf), bits 3 and 17 flipped
double_dirty seen after the upset: 12 lookups answered integrity error, MISSES +12, ERRORS +12, leaf 0x310040 read 7 times and written back 0 times
Double error on a dirty leaf passed: 12 lookups of set 16 in bank 0 answered integrity error after 12 walks, the holders served, the set served again after the core reset
SUMMARY test integrity: accepted 347, responses 10, ok writes 138, key faults 0, integrity 0, retries 0
SUMMARY overflows 0, entry frees 0, write-backs 11, metadata reads 429, leaf reads 1
SUMMARY verifies 314, signs 99, rejects 5, metadata errors 2, hit checks 160, max hit latency 7, max latency 1358, cycles 29071
BENCH PASS
- tb/mtu_tb.sv:812: Verilog $finish
- S i m u l a t i o n   R e p o r t: Verilator 5.046 2026-02-28
- Verilator: $finish at 36us; walltime 0.820 s; speed 44.293 us/s
- Verilator: cpu 0.820 s on 1 threads; allocated 14 MB
