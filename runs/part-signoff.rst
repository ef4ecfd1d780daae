Partition: sign-off runs
========================

Four whole runs of ``signoff run signoff/rwv_part.toml`` on 8 cores, each
about 11 to 12 minutes: the first on part-5, the next two on part-6, and
the last inside ``make signoff`` on part-7, built anew from nothing.

First run (part-5): 25 checks passed, four failed.

::

   FAIL  structure    5 of 6 items passed, 20 s
           fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": reg_addr[11], scan_mode
   FAIL  electrical   18 of 19 items passed, 75 s
           fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_out[1], scan_out[2], scan_out[3], scan_out[5], scan_out[7]
   FAIL  gatesim      0 of 24 items passed, 445 s
           fail synth/test=workload: fails from ones: %Error: hist_bank.sv:184: Assertion failed in rwv_tb.dut.u_bank0.port_a_b_apart
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL rwv_part (not signed off): 25 passed; failed: gatesim, structure, electrical, record

The two unread inputs belong to the fixed port list: the partition's reset
comes synchronized from the top, so nothing bypasses it in scan mode, and
its register addresses end at 0x7FF. Both are now listed under
``[[allow]]`` with that reason. Five of the eight scan outputs had been
driven by a tie cell with no port buffer, so the stitching wired them
straight to the last flop of their chain, whose output also feeds logic.
The stitching now puts a buffer at any scan output that has none. The gate
simulation failed in the top's RTL, where an assertion of the history bank
fired from a start state of all ones before reset; its owners have since
checked it only out of reset.

Second run (part-6): everything passed but ``record``, which needs the
figures written once. Third run, with ``--record``:

::

   PASS  slack        42 of 42 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed, 751 s
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rwv_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table:: Figures of the passing run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow
     - 0.232 ns
   * - Hold slack, func, fast
     - 0.083 ns
   * - Clock latency (mean arrival, slow) and skew
     - 1.449 ns, 0.078 ns
   * - Port skew
     - 0.051 ns
   * - Clock slew at the registers (typical)
     - 60 ps
   * - Cells, registers, utilization
     - 29,349 placed, 3,825 registers, 61.8%
   * - Wire
     - 1,568 mm, 226,272 vias
   * - Power (workload) and static drop
     - 25.9 mW, 0.02%
   * - DRC, router violations
     - 0, 0

Fourth run, inside ``make signoff`` (part-7), with the figures compared to
the recorded ones:

::

   PASS  record       16 of 16 items passed, 0 s
   figures: bench_samples_per_cycle=32 bench_cycles=35799 synth_cells=25724 ... power_mw=26.658
   period_ns=8.333 setup_slack_ns=0.21345 hold_slack_ns=0.077428 timed_endpoints=23134 exceptions=4
   SIGNOFF PASS rwv_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

.. list-table:: Slack of part-7 by mode and corner
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - func, slow
     - 0.213 ns
     - 0.241 ns
   * - func, typical
     - 1.762 ns
     - 0.139 ns
   * - func, fast
     - 2.571 ns
     - 0.077 ns
   * - shift, slow
     - 31.880 ns
     - 0.241 ns
   * - shift, fast
     - 34.238 ns
     - 0.077 ns

Clock latency (mean arrival, slow) 1.467 ns, skew 0.070 ns, clock slew 60
ps, static drop 0.022%, no DRC marker.
