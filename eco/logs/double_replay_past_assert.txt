# run double_replay_past_assert of eco/run_tests.sh --released --excerpts eco/logs: (cd build/eco_double_error/src && ../obj/bench +verilator+seed+1 +test=double_replay +verilator+error+limit+100 +period_ns=1.25), FAIL, exit 0
# upset landing
[1649475] cycle 1319 upset landed: counter tag word of page 0x520081 (leaf pinned for its replay), bits 3 and 17 flipped
# last lines
mtu_tb: test double_replay seed 1 period 1.250 ns
[1649475] cycle 1319 upset landed: counter tag word of page 0x520081 (leaf pinned for its replay), bits 3 and 17 flipped
[1782000] %Error: mtu_lookup_pipe.sv:750: Assertion failed in mtu_tb.dut.u_bank_1.u_lookup_pipe: 'assert' failed.
-Info: rtl/bank/mtu_lookup_pipe.sv:750: Verilog $stop, ignored due to +verilator+error+limit
[1788225] cycle 1430 BENCH ERROR: counter {0x598ada262d17a, 20}, expected {0xc7ad2be047a0c8, 28}:  read tag 2 page 0x520081 line 5 tenant 0xf31 accepted 1166
double_replay: replayed read of page 0x520081 line 5 answered status 0 {0x598ada262d17a, 20}, the leaf holds {0xc7ad2be047a0c8, 28}, page 0x520095's leaf {0x598ada262d17a, 20}
[1790725] cycle 1432 BENCH ERROR: replayed read of page 0x520081 line 5 answered {0x598ada262d17a, 20}, not the leaf's {0xc7ad2be047a0c8, 28} but page 0x520095's
double_replay seen after the upset: page 0x520081 leaf reads 0, leaf write-backs 0, MISSES +0, ERRORS +0, IRQ_STATUS 0x0, ERROR_LEAF 0x0, irq 0
SUMMARY test double_replay: accepted 3, responses 3, ok writes 0, key faults 0, integrity 0, retries 0
SUMMARY overflows 0, entry frees 0, write-backs 0, metadata reads 15, leaf reads 2
SUMMARY verifies 11, signs 0, rejects 0, metadata errors 0, hit checks 0, max hit latency 0, max latency 571, cycles 1998
2 errors
BENCH FAIL
- tb/mtu_tb.sv:812: Verilog $finish
- S i m u l a t i o n   R e p o r t: Verilator 5.046 2026-02-28
- Verilator: $finish at 2us; walltime 0.084 s; speed 29.887 us/s
- Verilator: cpu 0.084 s on 1 threads; allocated 12 MB
