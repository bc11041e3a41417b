# Out-of-context timing of every unit

## Run at 97c5a80, 2026-12-23

`PARALLEL=2 flow/ooc_units.sh` ran from a copy of debd89b (RTL of 97c5a80) on a
machine shared with nine full-size placement and routing runs. The RTL adds
the registered row buffer head (receiver core), the channel's own reset and
hit level registers (stripe channel), the registered FIFO full flag, the
sort's stage load, the register file's own write data copies (MAC core), the
counting packetizer's flags and the marker flag port of both variant cores.
The wrappers flow/ooc/event_core.sv and flow/ooc/sram_accumulator.sv did not
yet connect the new record_marker port in that run, which left the port
undriven and let synthesis remove most of the two cores (1,209 and 581
TRELLIS_COMB); both are connected in the commit that adds this record and were rerun
alone with flow/ooc.sh on seeds 1 and 2, and those figures stand in the table.

```
unit               target  seed   achieved       comb  result
receiver_core         133     1     153.99       1506  met
receiver_core         133     2     160.15       1506  met
stripe_sequencer      120     1     195.24        305  met
stripe_sequencer      120     2     205.00        305  met
stripe_channel        120     1     111.46       6136  missed
stripe_channel        120     2     130.12       6136  met
estimator_core        120     1     139.14       2047  met
estimator_core        120     2     139.02       2047  met
merge_unit            120     1     135.03       5425  met
merge_unit            120     2     136.95       5425  met
event_sort            120     1     122.10       2616  met
event_sort            120     2     128.65       2616  met
control               167     1     178.64       1187  met
control               167     2     182.82       1187  met
mac_core              167     1     181.46       2772  met
mac_core              167     2     159.01       2772  missed
variant_core          167     1     183.08       3692  met
variant_core          167     2     180.64       3692  met
event_core            167     1     185.87       1677  met
event_core            167     2     183.28       1677  met
sram_accumulator      167     1     181.09       3694  met
sram_accumulator      167     2     179.89       3694  met
```

Two units miss on one seed each. The stripe channel's seed 1 path runs from
the labeler's run memory (block RAM, 4.10 ns clock to output without its
output register) through the label memory's address multiplexer, three LUT
levels, into the label memory's address (8.97 ns, 1.80 ns of it one net
between the two block RAMs 15 columns apart); it is the labeler's prefetch,
unchanged since 54e9bc1, where seed 1 reached 120.86 MHz. The MAC core's seed
2 path runs from the register bridge's access address through the register
file's decode, seven LUT levels, into the LSR of known_0 (6.29 ns); the same
path is at 7.05 to 7.59 ns in the routed counting image of b6ac4f2
(flow/path_list.py). Neither is changed yet.

## Run at 54e9bc1, 2026-12-22

The script ran from commit 54e9bc1 with 5 jobs side by side (`PARALLEL=5
flow/ooc_units.sh`) on a machine shared with three full-size routing runs.
The RTL is that of c7e2073, with the event sort's input registers and the
record register stage (5785bf4), the stripe channel's register stages
(bc64de6), the counting core's intake register (fba205c, 4aeb0b6), the MAC
register file's decode stage (a071355) and the event core (bb109ca).

```
unit               target  seed   achieved       comb  result
receiver_core         133     1     154.92       1475  met
receiver_core         133     2     158.98       1475  met
stripe_sequencer      120     1     195.24        305  met
stripe_sequencer      120     2     205.00        305  met
stripe_channel        120     1     120.86       6129  met
stripe_channel        120     2     124.89       6129  met
estimator_core        120     1     139.14       2047  met
estimator_core        120     2     139.02       2047  met
merge_unit            120     1     125.53       4883  met
merge_unit            120     2     124.53       4883  met
event_sort            120     1     120.47       2601  met
event_sort            120     2     122.43       2601  met
control               167     1     178.64       1187  met
control               167     2     182.82       1187  met
mac_core              167     1     183.35       2787  met
mac_core              167     2     181.62       2787  met
variant_core          167     1     176.65       3727  met
variant_core          167     2     171.73       3727  met
event_core            167     1     181.65       1661  met
event_core            167     2     181.49       1661  met
sram_accumulator      167     1     171.41       3730  met
sram_accumulator      167     2     172.47       3730  met
```

Every unit meets its target on both seeds. The event core is timed alone,
under the unit name of flow/ooc/event_core.sv. The narrowest margins
are the stripe channel on seed 1 (120.86 MHz) and the event sort on seed 1
(120.47 MHz, on a path that starts at grant_valid), which had 125.28 and
129.03 MHz before its inputs were registered and now holds 2,601
TRELLIS_COMB against 2,595. Seeds 3 and 4 were not run.

## Earlier runs

Run on 2026-12-21 from commit 3744c9d in a clean worktree with Yosys 0.69 and
nextpnr-ecp5 0.11.1 (static placer), by `PARALLEL=4 flow/ooc_units.sh`, which
synthesizes each unit alone with `synth_ecp5 -nowidelut` and places and routes
it with `--out-of-context` on seeds 1 and 2. The targets are a third faster than
each unit's clock. The SRAM controller is timed with its fabric pad stand-in,
because its pad file needs package pins. `comb` is nextpnr's TRELLIS_COMB count.

```
unit               target  seed   achieved       comb  result
receiver_core         133     1     156.37       1604  met
receiver_core         133     2     154.25       1604  met
stripe_sequencer      120     1     192.83        303  met
stripe_sequencer      120     2     201.41        303  met
stripe_channel        120     1     122.28       7655  met
stripe_channel        120     2     119.63       7655  missed
estimator_core        120     1     139.28       2449  met
estimator_core        120     2     147.51       2449  met
merge_unit            120     1     112.13       5791  missed
merge_unit            120     2     113.01       5791  missed
event_sort            120     1     116.16       3698  missed
event_sort            120     2     115.05       3698  missed
control               167     1     200.16       1887  met
control               167     2     197.47       1887  met
mac_core              167     1     181.69       3271  met
mac_core              167     2     181.46       3271  met
variant_core          167     1     166.72       4377  missed
variant_core          167     2     170.07       4377  met
sram_accumulator      167     1     161.39       4390  missed
sram_accumulator      167     2     173.22       4390  met
```

Met on both seeds: receiver core, stripe sequencer, estimator core, control and
MAC core. Met on one of two seeds: stripe channel (seed 2 at 119.63 MHz, on the
labeler's pass-step slot path), counting core and the SRAM controller with the
counting core (seed 1 at 166.72 and 161.39 MHz). The counting core had met 167
MHz on four seeds at commit 86fe53e (runs/counting/ooc_sram_accumulator.md);
the fraction-number select added at 3744c9d costs that margin on seed 1.
Missed on both seeds: merge unit (best 113.01 MHz) and event sort (best 116.16
MHz), whose routing-heavy paths are described in runs/merge/area.md. Every unit
passes its own clock out of context.

### Rerun after the area and timing passes

The same script ran from commit a806f88 in a clean worktree, with 4 jobs side by
side, and took 7 minutes 22 seconds.

```
unit               target  seed   achieved       comb  result
receiver_core         133     1     156.37       1604  met
receiver_core         133     2     154.25       1604  met
stripe_sequencer      120     1     195.24        305  met
stripe_sequencer      120     2     205.00        305  met
stripe_channel        120     1     128.67       6454  met
stripe_channel        120     2     126.71       6454  met
estimator_core        120     1     139.14       2047  met
estimator_core        120     2     139.02       2047  met
merge_unit            120     1     121.74       5591  met
merge_unit            120     2     123.23       5591  met
event_sort            120     1     124.75       3308  met
event_sort            120     2     127.13       3308  met
control               167     1     195.50       1275  met
control               167     2     173.16       1275  met
mac_core              167     1     174.25       3075  met
mac_core              167     2     175.62       3075  met
variant_core          167     1     174.46       4291  met
variant_core          167     2     159.67       4291  missed
sram_accumulator      167     1     169.35       4305  met
sram_accumulator      167     2     164.66       4305  missed
```

Every unit now meets its target on at least one seed. The merge unit and the
event sort meet 120 MHz on both seeds (112.13 / 113.01 and 116.16 / 115.05 MHz
before). The counting core alone and with the SRAM controller miss 167 MHz on
seed 2 (159.67 and 164.66 MHz), on paths of the accumulator's lookup
(lookup_valid to the request address, hit vector to lookup_valid) with about 80%
of their delay in routing. The stripe channel is timed here at STRIPE 0 only;
runs/stripe/timing.md has STRIPE 7 (123.43 / 127.00 MHz).

### Rerun after the area pass of 2026-12-22

The same script ran on 2026-12-22 from commit 4776978 in a clean worktree, with
3 jobs side by side (`PARALLEL=3`), on a machine shared with other jobs.

```
unit               target  seed   achieved       comb  result
receiver_core         133     1     154.92       1475  met
receiver_core         133     2     158.98       1475  met
stripe_sequencer      120     1     195.24        305  met
stripe_sequencer      120     2     205.00        305  met
stripe_channel        120     1     112.61       6140  missed
stripe_channel        120     2     128.53       6140  met
estimator_core        120     1     139.14       2047  met
estimator_core        120     2     139.02       2047  met
merge_unit            120     1     125.53       4883  met
merge_unit            120     2     124.53       4883  met
event_sort            120     1     125.28       2595  met
event_sort            120     2     129.03       2595  met
control               167     1     178.64       1187  met
control               167     2     182.82       1187  met
mac_core              167     1     184.26       2792  met
mac_core              167     2     182.12       2792  met
variant_core          167     1     175.13       3734  met
variant_core          167     2     173.88       3734  met
sram_accumulator      167     1     170.50       3737  met
sram_accumulator      167     2     173.94       3737  met
```

Every unit meets its target on at least one seed, and every unit but the stripe
channel on both. The counting core now meets 167 MHz on both seeds, alone and
with the SRAM controller. The stripe channel misses on seed 1 (112.61 MHz) on
the path from the label table output to the record memory address, the same
path as at fa1ca0b (runs/stripe/routability.md). The estimator core is the
structure of 18c8a1e, so its figures equal the previous run's.

## Units changed at 43b3958, 2026-12-24

`flow/ooc.sh` ran each unit whose RTL changed on seeds 1 and 2, from the
commits that changed it (the unit's RTL is the same at 43b3958), on a machine
shared with three to eleven full-size placement and routing runs. The stripe
channel also ran on seed 3. The other units keep their figures above.

```
unit               target  seed   achieved       comb  result   RTL of
stripe_sequencer      120     1     208.77        315  met      dc418e0
stripe_sequencer      120     2     195.89        315  met      dc418e0
stripe_channel        120     1     115.94       6078  missed   38d19cf
stripe_channel        120     2     125.22       6078  met      38d19cf
stripe_channel        120     3     134.75       6078  met      38d19cf
estimator_core        120     1     149.86       1985  met      38d19cf
estimator_core        120     2     146.31       1985  met      38d19cf
event_sort            120     1     171.61       2802  met      6a6e5ba
event_sort            120     2     163.72       2802  met      6a6e5ba
variant_core          167     1     180.05       3682  met      ff42d2a
variant_core          167     2     182.72       3682  met      ff42d2a
event_core            167     1     177.15       1616  met      aa27b5b
event_core            167     2     184.57       1616  met      aa27b5b
sram_accumulator      167     1     177.71       3673  met      ff42d2a
sram_accumulator      167     2     175.13       3673  met      ff42d2a
```

The worst path of each run:

| Unit, seed | Path | Delay |
|---|---|---|
| stripe sequencer, 1 | wait_count to first_lost_row | 4.79 ns |
| stripe sequencer, 2 | wait_count to row_number | 5.11 ns |
| stripe channel, 1 | labeler run_ram output to label_ram address | 8.63 ns |
| stripe channel, 2 | labeler run_ram output to label_ram address | 7.99 ns |
| stripe channel, 3 | labeler label_ram output to record_ram | 7.42 ns |
| estimator core, 1 and 2 | fit_product to signed_reach | 6.67 and 6.84 ns |
| event sort, 1 | release_frame to token_load | 5.83 ns |
| event sort, 2 | token to count_memory write data | 6.11 ns |
| counting core, 1 | marker_state to added_now | 5.55 ns |
| counting core, 2 | accumulator intake_lane to pair_sum | 5.47 ns |
| event core, 1 and 2 | packetizer block RAM to head_word | 5.65 and 5.42 ns |
| SRAM controller with counting core, 1 | accumulator intake_address to hit_vector | 5.63 ns |
| SRAM controller with counting core, 2 | packetizer buffer block RAM to head_data | 5.71 ns |

Before these changes the stripe channel's worst path on seeds 2 and 3 was
the correction's hit compare into its sums (8.03 and 8.19 ns); with that
stage registered, the labeler's block RAM paths lead. On seed 1 the run
memory's output into the label memory's address, which missed at 97c5a80 and
is unchanged since, misses again (115.94 MHz, was 121.92 at cd13f53). In the
full device the same path routed at 9.03 ns on 6af9c97 seed 4 and stayed out
of the forty worst stripe_clk paths of the other runs of 6af9c97, against the
11.11 ns period.
