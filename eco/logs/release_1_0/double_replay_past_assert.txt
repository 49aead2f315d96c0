# run double_replay_past_assert of eco/run_tests.sh --released --excerpts build/eco_double_error/excerpts_10: (cd build/eco_double_error/src && ../obj/bench +verilator+seed+1 +test=double_replay +verilator+error+limit+100 +period_ns=1.25), FAIL, exit 0
# upset landing
[1750725] cycle 1400 upset landed: counter tag word of page 0x520081 (leaf pinned for its replay), bits 3 and 17 flipped
# last lines
[1883000] %Error: mtu_lookup_pipe.sv:750: Assertion failed in mtu_tb.dut.u_bank_1.u_lookup_pipe: 'assert' failed.
[1884000] %Error: mtu_lookup_pipe.sv:750: Assertion failed in mtu_tb.dut.u_bank_1.u_lookup_pipe: 'assert' failed.
[1888225] cycle 1510 BENCH ERROR: counter {0x598ada262d17a, 20}, expected {0xc7ad2be047a0c8, 28}:  read tag 2 page 0x520081 line 5 tenant 0xf31 accepted 1248
[1889475] cycle 1511 BENCH ERROR: counter {0x598ada262d17a, 100}, expected {0xc7ad2be047a0c8, 30}: write tag 1 page 0x520081 line 6 tenant 0xf31 accepted 1248
[1890725] cycle 1512 BENCH ERROR: counter {0x598ada262d17a, 100}, expected {0xc7ad2be047a0c8, 30}:  read tag 3 page 0x520081 line 6 tenant 0xf31 accepted 1249
double_replay:  read tag 2 page 0x520081 line 5 tenant 0xf31 accepted 1248 answered status 0 {0x598ada262d17a, 20}, the leaf holds {0xc7ad2be047a0c8, 28}, page 0x520095's leaf {0x598ada262d17a, 20}
[1893225] cycle 1514 BENCH ERROR: replay after a double error in the leaf's tag answered status 0, expected 2:  read tag 2 page 0x520081 line 5 tenant 0xf31 accepted 1248
double_replay: write tag 1 page 0x520081 line 6 tenant 0xf31 accepted 1248 answered status 0 {0x598ada262d17a, 100}, the leaf holds {0xc7ad2be047a0c8, 30}, page 0x520095's leaf {0x598ada262d17a, 99}
[1893225] cycle 1514 BENCH ERROR: replay after a double error in the leaf's tag answered status 0, expected 2: write tag 1 page 0x520081 line 6 tenant 0xf31 accepted 1248
double_replay:  read tag 3 page 0x520081 line 6 tenant 0xf31 accepted 1249 answered status 0 {0x598ada262d17a, 100}, the leaf holds {0xc7ad2be047a0c8, 30}, page 0x520095's leaf {0x598ada262d17a, 99}
[1893225] cycle 1514 BENCH ERROR: replay after a double error in the leaf's tag answered status 0, expected 2:  read tag 3 page 0x520081 line 6 tenant 0xf31 accepted 1249
[1998685] cycle 1598 BENCH ERROR: ERRORS over the replays: 0, expected 3
[2234475] cycle 1787 BENCH ERROR: counter {0x598ada262d17a, 100}, expected {0xc7ad2be047a0c8, 30}:  read tag 5 page 0x520081 line 6 tenant 0xf31 accepted 1696
[2289475] cycle 1831 BENCH ERROR: counter {0x598ada262d17a, 101}, expected {0xc7ad2be047a0c8, 31}: write tag 2 page 0x520081 line 6 tenant 0xf31 accepted 1824
[2290725] cycle 1832 BENCH ERROR: counter {0x598ada262d17a, 20}, expected {0xc7ad2be047a0c8, 28}:  read tag 6 page 0x520081 line 5 tenant 0xf31 accepted 1825
SUMMARY test double_replay: accepted 8, responses 8, ok writes 2, key faults 0, integrity 0, retries 0
SUMMARY overflows 0, entry frees 0, write-backs 0, metadata reads 16, leaf reads 3
SUMMARY verifies 12, signs 0, rejects 0, metadata errors 0, hit checks 2, max hit latency 7, max latency 571, cycles 2302
10 errors
BENCH FAIL
- tb/mtu_tb.sv:812: Verilog $finish
- S i m u l a t i o n   R e p o r t: Verilator 5.046 2026-02-28
- Verilator: $finish at 3us; walltime 0.050 s; speed 57.352 us/s
- Verilator: cpu 0.050 s on 1 threads; allocated 13 MB
