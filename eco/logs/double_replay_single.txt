# run double_replay_single of eco/run_tests.sh --released --excerpts eco/logs: (cd build/eco_double_error/src && ../obj/bench +verilator+seed+1 +test=double_replay +upset_bits=1 +period_ns=1.25), PASS, exit 0
# upset landing
[1649475] cycle 1319 upset landed: counter tag word of page 0x520081 (leaf pinned for its replay), bit 3 flipped
# last lines
mtu_tb: test double_replay seed 1 period 1.250 ns
[1649475] cycle 1319 upset landed: counter tag word of page 0x520081 (leaf pinned for its replay), bit 3 flipped
double_replay: replayed read of page 0x520081 line 5 answered status 0 {0xc7ad2be047a0c8, 28}, the leaf holds {0xc7ad2be047a0c8, 28}, page 0x520095's leaf {0x598ada262d17a, 20}
double_replay seen after the upset: page 0x520081 leaf reads 0, leaf write-backs 0, MISSES +0, ERRORS +0, IRQ_STATUS 0x0, ERROR_LEAF 0x0, irq 0
Double error on a pinned leaf passed: the replay of page 0x520081 answered from its own leaf
SUMMARY test double_replay: accepted 3, responses 3, ok writes 0, key faults 0, integrity 0, retries 0
SUMMARY overflows 0, entry frees 0, write-backs 0, metadata reads 15, leaf reads 2
SUMMARY verifies 11, signs 0, rejects 0, metadata errors 0, hit checks 0, max hit latency 0, max latency 571, cycles 1998
BENCH PASS
- tb/mtu_tb.sv:812: Verilog $finish
- S i m u l a t i o n   R e p o r t: Verilator 5.046 2026-02-28
- Verilator: $finish at 2us; walltime 0.124 s; speed 20.112 us/s
- Verilator: cpu 0.124 s on 1 threads; allocated 12 MB
