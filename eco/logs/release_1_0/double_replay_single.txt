# run double_replay_single of eco/run_tests.sh --released --excerpts build/eco_double_error/excerpts_10: (cd build/eco_double_error/src && ../obj/bench +verilator+seed+1 +test=double_replay +upset_bits=1 +period_ns=1.25), PASS, exit 0
# upset landing
[1750725] cycle 1400 upset landed: counter tag word of page 0x520081 (leaf pinned for its replay), bit 3 flipped
# last lines
mtu_tb: test double_replay seed 1 period 1.250 ns
[1750725] cycle 1400 upset landed: counter tag word of page 0x520081 (leaf pinned for its replay), bit 3 flipped
double_replay:  read tag 2 page 0x520081 line 5 tenant 0xf31 accepted 1248 answered status 0 {0xc7ad2be047a0c8, 28}, the leaf holds {0xc7ad2be047a0c8, 28}, page 0x520095's leaf {0x598ada262d17a, 20}
double_replay: write tag 1 page 0x520081 line 6 tenant 0xf31 accepted 1248 answered status 0 {0xc7ad2be047a0c8, 30}, the leaf holds {0xc7ad2be047a0c8, 30}, page 0x520095's leaf {0x598ada262d17a, 99}
double_replay:  read tag 3 page 0x520081 line 6 tenant 0xf31 accepted 1249 answered status 0 {0xc7ad2be047a0c8, 30}, the leaf holds {0xc7ad2be047a0c8, 30}, page 0x520095's leaf {0x598ada262d17a, 99}
Double error on a pinned leaf passed:                                                 corrected, every lookup answered ok
SUMMARY test double_replay: accepted 8, responses 8, ok writes 2, key faults 0, integrity 0, retries 0
SUMMARY overflows 0, entry frees 0, write-backs 0, metadata reads 15, leaf reads 2
SUMMARY verifies 11, signs 0, rejects 0, metadata errors 0, hit checks 2, max hit latency 7, max latency 571, cycles 2222
BENCH PASS
- tb/mtu_tb.sv:812: Verilog $finish
- S i m u l a t i o n   R e p o r t: Verilator 5.046 2026-02-28
- Verilator: $finish at 3us; walltime 0.050 s; speed 55.742 us/s
- Verilator: cpu 0.050 s on 1 threads; allocated 13 MB
