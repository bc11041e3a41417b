# Planted faults in the receiver and sequencer, 2026-12-21

Command, from tests/unit/rx:

    ./mutants.sh /work/main/build/rx/mutants

Each fault is applied by sed to a copy of one file, which replaces the
original in the testbench build, and the named scenario is run. A fault is
caught when the scenario reports a failure. The script stops if a fault no
longer applies to its file.

| Fault | Scenario | First run | Second run |
|---|---|---|---|
| row buffer column halves swapped | basic | caught, 4 failed | caught, 4 failed |
| DELAYF direction inverted | basic | caught, 5 failed | caught, 5 failed |
| no pairing time-out between frames | stagger | (other fault) | caught, 6 failed |
| missing side swapped for a stall | stop | not caught | caught, 1 failed |
| one stripe of pixel_value unknown | basic | (not in the run) | caught, 3 failed |

In the first run the third fault set the pairing window to 60000 cycles, but
the 9-bit wait counter truncated that to 96, so the design still dropped
frame n and the fault changed nothing. It was replaced by a fault that removes
the time-out between frames, which pairs left frame n with right frame n+1.

The fourth fault went through because the stop case's rx_reset (2 us after
the stop) always dropped side_trained before the stall limit ran out, so the
stall rule was never used. The stop case now holds rx_reset off for 6 us and
checks that the stall ends the frame (runs/rx/unit_tests.md).

Second run: rx mutants: 4 caught, 0 not caught, 4 min 24 s. The fifth fault
was added with the unknown-value checks, which are the ones it must trip
(pixel comparisons with an unknown operand do not count as mismatches). Third
run: rx mutants: 5 caught, 0 not caught, 4 min 59 s, the fifth failing
"no unknown value on the stripe bus or the heads".

The delay stepper was then rewritten to step every lane up from tap 0, and the
DELAYF direction fault followed its line (DIRECTION tied high instead of low).
Fourth run, on the final sources: rx mutants: 5 caught, 0 not caught, 4 min
57 s.
