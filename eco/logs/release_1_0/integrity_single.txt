# run integrity_single of eco/run_tests.sh --released --excerpts build/eco_double_error/excerpts_10: (cd build/eco_double_error/src && ../obj/bench +verilator+seed+1 +test=integrity +upset_bits=1 +period_ns=1.25), PASS, exit 0
# upset landing
[27884475] cycle 22307 upset landed: counter tag word of page 0x520081 (leaf pinned for its replay), bit 3 flipped
[30581975] cycle 24465 upset landed: counter tag word of page 0x310040 (dirty leaf), bit 3 flipped
# last lines
mtu_tb: test integrity seed 1 period 1.250 ns
SRAM upsets passed: 16 double and 43 single errors in counter tags, 8 double and 60 single in key-ID words
[27884475] cycle 22307 upset landed: counter tag word of page 0x520081 (leaf pinned for its replay), bit 3 flipped
double_replay:  read tag 686 page 0x520081 line 5 tenant 0xf31 accepted 22129 answered status 0 {0x357ee4a777d7, 27}, the leaf holds {0x357ee4a777d7, 27}, page 0x520095's leaf {0x17e99908, 61}
double_replay: write tag 639 page 0x520081 line 6 tenant 0xf31 accepted 22129 answered status 0 {0x357ee4a777d7, 44}, the leaf holds {0x357ee4a777d7, 44}, page 0x520095's leaf {0x17e99908, 50}
double_replay:  read tag 687 page 0x520081 line 6 tenant 0xf31 accepted 22130 answered status 0 {0x357ee4a777d7, 44}, the leaf holds {0x357ee4a777d7, 44}, page 0x520095's leaf {0x17e99908, 50}
Double error on a pinned leaf passed:                                                 corrected, every lookup answered ok
[30581975] cycle 24465 upset landed: counter tag word of page 0x310040 (dirty leaf), bit 3 flipped
double_dirty seen after the upset: 0 lookups answered integrity error, MISSES +6, ERRORS +0, leaf 0x310040 read 0 times and written back 0 times
Double error on a dirty leaf passed: corrected, every lookup answered ok
SUMMARY test integrity: accepted 347, responses 10, ok writes 146, key faults 0, integrity 0, retries 0
SUMMARY overflows 0, entry frees 0, write-backs 11, metadata reads 422, leaf reads 1
SUMMARY verifies 307, signs 99, rejects 5, metadata errors 2, hit checks 157, max hit latency 7, max latency 1358, cycles 28495
BENCH PASS
- tb/mtu_tb.sv:812: Verilog $finish
- S i m u l a t i o n   R e p o r t: Verilator 5.046 2026-02-28
- Verilator: $finish at 36us; walltime 0.643 s; speed 55.381 us/s
- Verilator: cpu 0.643 s on 1 threads; allocated 14 MB
