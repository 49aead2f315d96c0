# run double_replay of eco/run_tests.sh --released --excerpts build/eco_double_error/excerpts_10: (cd build/eco_double_error/src && ../obj/bench +verilator+seed+1 +test=double_replay +period_ns=1.25), FAIL, exit 1
# upset landing
[1750725] cycle 1400 upset landed: counter tag word of page 0x520081 (leaf pinned for its replay), bits 3 and 17 flipped
# last lines
mtu_tb: test double_replay seed 1 period 1.250 ns
[1750725] cycle 1400 upset landed: counter tag word of page 0x520081 (leaf pinned for its replay), bits 3 and 17 flipped
[1882000] %Error: mtu_lookup_pipe.sv:750: Assertion failed in mtu_tb.dut.u_bank_1.u_lookup_pipe: 'assert' failed.
%Error: rtl/bank/mtu_lookup_pipe.sv:750: Verilog $stop
Aborting...
