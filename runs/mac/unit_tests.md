# MAC: unit testbench, planted faults and the replay model

Run on 2026-12-21 with Verilator 5.046 and Rumur v2025.02.02.

```
make -C tests/unit/mac run
make -C tests/unit/mac mutants
make -C tests/unit/mac model
```

`make run` runs the Verilator cases and the Icarus four-state run and ends with
one result line, 16 passed, 0 failed.

## Unit testbench

The testbench drives `mac_shell` at its RGMII pins through the ECP5 models of
rtl/sim/ecp5, with the PHY clock 500 ppm slow against sys_clk. The last run
passed every case:

```
PASS arp_reply
PASS register_read_write
PASS new_session_reuses_sequence
PASS repeated_command
PASS replay_limits
PASS bad_fcs_and_filters
PASS back_to_back_commands
  threshold copied 6 stripe cycles after reset
PASS write_during_stripe_reset
PASS offset_write_time_out
PASS receiver_setting_reload
PASS data_packets
PASS arbitration
PASS loss_totals
PASS rgmii_reset_mid_frame
PASS sys_reset_first_cycle
15 passed, 0 failed
```

Three real faults were found on the way, each by a case that failed first.

| Case | Failure | Fix |
|---|---|---|
| rgmii_reset_mid_frame | next command lost after a receive reset in mid-frame | parser restarts at the receive reset |
| register_read_write | reply after an ARP request sent to the ARP sender MAC | frame type cleared at each frame start |
| sys_reset_first_cycle | one byte taken while sys_reset was asserted | packet_ready gated by the reset |
| four-state run | RGMII TXD unknown in the first cycle after sys_reset | last transmit byte register reset |

The second fault only showed once the ARP test used an ARP sender address
different from the Ethernet source. With the fix reverted the testbench gave
13 passed, 1 failed.

## Four-state run

`tests/unit/mac/tb_four_state.sv` (Icarus 13, `make four-state`) releases every
reset, runs 3,000 sys_clk cycles and tests each control output of every domain
for unknown bits from the first cycle after the resets:

```
four-state: 3000 sys_clk cycles checked, 0 unknown
1 passed, 0 failed
```

With the reset of the transmit byte register removed again it reports one
unknown cycle. A first version tested one concatenation of all outputs, and
Icarus reported unknowns there that no single output showed, so each output is
tested on its own.

## Planted faults

`make mutants` copies rtl/mac, plants one fault from tests/unit/mac/mutants.txt
and runs the testbench. All six were caught:

```
mutant 1 (register_bridge.sv): caught, 12 passed, 3 failed
mutant 2 (frame_parser.sv): caught, 14 passed, 1 failed
mutant 3 (mac_transmit.sv): caught, 13 passed, 2 failed
mutant 4 (loss_totals.sv): caught, 14 passed, 1 failed
mutant 5 (frame_parser.sv): caught, 14 passed, 1 failed
mutant 6 (setting_copy.sv): caught, 14 passed, 1 failed
mutants: 0 not caught
```

Mutant 6 (no reload when a domain leaves reset) first survived, because the
reload cases also wrote a setting during the outage. A second outage without a
write was added to receiver_setting_reload.

## Replay model

`tests/unit/mac/bridge_replay.m` models the bridge's replay rule with two
sessions of three commands, lost commands and replies, retransmission, a host
that gives up on a command and a host that starts a new session at sequence 1.

```
model in_order: pass, expected pass, 17986 states, 118697 rules fired
model reordering: fail, expected fail, 329 states, 729 rules fired
model bridge_reset: fail, expected fail, 137 states, 270 rules fired
models: 0 not as expected
```

The reordering trace: the host gives up on (s,1) and sends (s,2) twice, and the
link delivers (s,2), (s,1), then the copy of (s,2), which is executed a second
time. The reset trace: (s,1) is executed, its reply is lost, the bridge is
reset and the retransmission is executed again. Both follow from the rule of
the host link section (only the last command is stored) and are reproduced by
the testbench case replay_limits. The state counts of the failing runs vary
from run to run.

## Not run

The testbench was not run on the synthesized netlist, and the four-state run
drives no traffic. The unit was not simulated together with the variant core, the
control unit or a PHY model other than the testbench's own.
