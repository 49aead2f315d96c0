=====================================================
Bank: miss latency and mutant 20
=====================================================

Mutant 20 of the bank's draw holds the buffer compare of replay_in_pipe in
the lookup pipeline at 1 (``s5_buffer == BUFFER_ID_BITS'(m)`` stuck at 1).
While one buffer's replay is in stage 5, the other buffer then looks as if
its own replay were still in the pipeline, so a finished buffer is freed a
cycle late when the two buffers' replays run back to back. No run caught
it, since the interface specification fixed no cycle on the miss path.

The Gittern-MTU interface specification, section 4.5, now gives the miss
timing as the frozen RTL behaves: the cycles of the key table read, the leaf
read, the leaf's verify request and the response of a cold page and of a
key miss, with the metadata and verify ports answering after fixed delays,
and the cycle in which a third cold page to one bank starts once one of its
two buffers has finished. The latency run checks these cycle for cycle after
its hit measurements, with no new run. On the frozen RTL it prints::

    Miss latency passed: cold page answered in t+103 (metadata after 20, verify after 10) and t+138 (40, 25),
    key miss in t+42 and t+62; after back-to-back replays of the two buffers answered in u and u+1, buffer 0's
    or buffer 1's first, the waiting third page's key-table read in u+3 and u+3, its answer in u+97 and u+97

With the mutant on, by the command file that the mutation check writes
beside the mutant's log (``mutants/runs/20.log.cmd``), the run fails::

    cycle 4506 BENCH ERROR: miss latency: third page's key-table read (cold page first) in cycle u+4, expected u+3
    cycle 4506 BENCH ERROR: miss latency: third page's leaf read (cold page first) in cycle u+35, expected u+34
    cycle 4506 BENCH ERROR: miss latency: third page's response (cold page first) in cycle u+98, expected u+97
    BENCH FAIL

The bank's mutation check, run alone on the new testbench, then caught 26 of
30 (control 18 of 20), against 25 before. Mutant 20 is the only change of
verdict. The other four survivors (5, 9, 16 and 29) are listed with their
reasons in the specification, section 12.5. The twelve runs together took
about 29 s of simulation in the mutation check's baseline. The top's
mutation check on the new testbench is made by the release run.
