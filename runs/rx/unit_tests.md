# Receiver and stripe sequencer testbench, 2026-12-21

Command, from the repository root, Icarus Verilog 13.0 on two cores:

    make -C tests/unit/rx run BUILD=$(realpath -m build/rx/unit)

The testbench drives both sensor sides bit by bit through the IDDRX2F,
ECLKSYNCB, CLKDIVF and DELAYF models. Both sides share one forwarded clock
whose bit period steps between 2498 and 2502 ps, with the right side 1.3 ns
behind. Lane skews reach two word times (50 ns), two lanes per side have
swapped pairs (set back by lane_invert), and one lane per side sits with its
eye on the sampling edge until its DELAYF is stepped 50 taps. Frames are
short (12 pixel rows, rows 500 to 511, 48 in the stagger case).

The run took about 3 minutes of wall time. The following table gives the result.

| Scenario | Passed | Failed | Content |
|---|---|---|---|
| basic | 14 | 0 | training, pairing, every pixel in column order |
| delay | 11 | 0 | a lane with its eye on the sampling edge and no delay, no whole frame |
| errors | 16 | 0 | row number error, one lost sync, two lost syncs |
| stop | 13 | 0 | right clock stopped for five frames, stall, dropped frames, rejoin |
| stagger | 12 | 0 | left trained 20 rows before a sync, right 30 rows after it |
| resets | 13 | 0 | rx_reset alone and stripe_reset alone in mid-frame |
| total | 79 | 0 | |

Every scenario also checks that no stripe bus control signal, no head field of
an available row, no pixel with pixel_valid and no receiver status output is
unknown after reset.

Lines from the logs:

    both sides trained 9431906 ps after rx_reset ended
    left trained 20 rows before the sync, right 30 rows after it
    107360037 frame 3 sensor 4 rows 5 flags 1010 first lost 505
    rx: 79 passed, 0 failed

## Faults found while bringing the testbench up

The first runs never trained. delay_settled was registered only in the last
cycle of each four-cycle delay step, so the lanes were reset three cycles in
four. It is now a level, set when every delay is at its setting and no MOVE
is pending.

In the stop case the first lost row was 505 where the clock stopped at the
start of row 506. The last row before a clock stop is still inside the
receiver's pipeline (about ten rx_clk cycles) and stops with the clock. This
is now written into the specification, and the check allows one row either
side.

With the clock monitor's rx_reset 2 us after the stop, the frame was always
ended by side_trained falling, so a planted fault in the stall rule went
through (runs/rx/mutants.md). The stop case now asserts rx_reset 6 us after
the stop and checks that the stall ends the frame first.

The delay case first checked that the lane with its eye on the sampling edge
never locks, and passed by chance. With data changing on the edge the model
samples noise only at bit changes, and the sync has two of them, so the lane
finds it now and then. The IDDRX2F model also let a change in the same time
step as the edge through when the simulator ran the edge first. The model now
counts such a change as a violation, and the case checks instead that the left
side never gives a whole frame.

Icarus reports $isunknown of some wide concatenations of these nets as true
when every bit is known, so the unknown checks call it once per signal.

## Not covered

The gearing start cannot be checked by the models, because one signal resets
CLKDIVF and every IDDRX2F, so they always start together in simulation. No
full-length (1024-row) frame and no Verilator run was made. Pixel values out
of the 4 to 1019 range are not sent.
