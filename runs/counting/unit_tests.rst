Counting variant core, unit testbench and planted faults
========================================================

Run on 2026-12-21 with Verilator 5.046, FRACTION_LINES 8, builds for
SRAM_READ_LATENCY 2 (the pipeline model's latency) and 5.

.. code-block:: sh

   make -C tests/unit/counting run BUILD=$PWD/build/counting/unit
   make -C tests/unit/counting mutants BUILD=$PWD/build/counting/unit

Testbench
---------

Every test passes in both builds, 28 passed and 0 failed. The seven cases in
``tests/cases/counting_*.txt`` replay the model counterexamples. Three random
traffic tests compare every fraction and marker with the testbench's reference,
with the controller ready on every cycle, ready on 60% of cycles, and with the
link ready on 15% of cycles so that swaps are held. The other tests cover
saturation under coalescing, the frame-end bound, the register window, and a
reset in mid-traffic with a record waiting in the first cycle after it. On
every cycle the testbench also checks that a request the controller did not
accept is presented again unchanged in the next cycle.

With the controller always ready, intake resumed at most 3 cycles after word 8
of a marker in both builds, against the bound of L + 8 checked by the test.
The nine marker words leave the pipeline time to drain before word 8 arrives.

Planted faults
--------------

Each line of ``tests/unit/counting/mutants.txt`` plants one fault in a copy of
the RTL, which is then run with the testbench at latency 2. All nine were
caught. The following table gives the tests that failed for each.

===================================  ====================================================
Fault                                Tests failed
===================================  ====================================================
coalescing into the writing entry    counting_marker_drain, random_traffic_ready,
                                     random_traffic_stalls, saturation_flood
no coalescing                        counting_coalesce_same_count,
                                     counting_merge_into_write, counting_marker_drain,
                                     random traffic (3), saturation_flood
frame end without drain              counting_marker_drain, counting_swap_drain
swap not held                        counting_swap_held, random_traffic_slow_link
clear of bank 0 only                 counting_swap_drain, counting_swap_held,
                                     counting_clear_both_banks, random traffic (3)
write losses not counted             counting_marker_drain, saturation_flood
no sweep clear writes                12 of 14 (the sweep never ends)
fraction packet length one too long  12 of 14
request fields loaded while held     counting_coalesce_same_count,
                                     counting_merge_into_write, counting_marker_drain,
                                     counting_swap_drain, random_traffic_stalls,
                                     random_traffic_slow_link, reset_edges (each by the
                                     check of an unaccepted request)
===================================  ====================================================

Each model counterexample case fails on the RTL fault that matches its model
fault. The case for coalescing into the writing entry was redrawn from the
pipeline model after the pipeline gained its registered sums, because the old
cycle alignment no longer reached the writing entry. The request register
moved the alignment again, and counting_merge_into_write no longer fails on
that fault, which the other four tests still catch. The case has not been
redrawn from the changed model.

Not checked
-----------

The testbench's SRAM executes requests in order with a fixed latency and never
holds a response, as the core assumes of the controller. The full-size fraction
(2048 lines) is built only for timing, and not simulated.
