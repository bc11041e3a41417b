Counting variant core, out-of-context timing
============================================

Run on 2026-12-21 with Yosys 0.69 and nextpnr-ecp5 0.11.1, default parameters
(SRAM_READ_LATENCY 5, FRACTION_LINES 2048), target 167 MHz for sys_clk.

.. code-block:: sh

   F="rtl/pkg/readout_pkg.sv rtl/variant/counting/sweep_buffer.sv \
      rtl/variant/counting/fraction_accumulator.sv \
      rtl/variant/counting/fraction_packetizer.sv rtl/variant/counting/variant_core.sv"
   yosys -p "read_slang $F --top variant_core; synth_ecp5 -nowidelut -top variant_core \
             -json build/counting/ooc/variant_core.json"
   nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
             --json build/counting/ooc/variant_core.json --freq 167 \
             --report build/counting/ooc/report_seedN.json --seed N

Result
------

All four seeds meet 167 MHz. The following table gives the figures.

====  ===========  ============  ===========  ======  ==========
Seed  Fmax (MHz)   TRELLIS_COMB  TRELLIS_FF   DP16KD  MULT18X18D
====  ===========  ============  ===========  ======  ==========
1     170.91       4287          2990         2       0
2     172.32       4287          2990         2       0
3     180.25       4287          2990         2       0
4     170.01       4287          2990         2       0
====  ===========  ============  ===========  ======  ==========

Yosys maps the core to 2789 LUT4, 588 CCU2C, 2990 TRELLIS_FF and 2 DP16KD (the
sweep buffer). The requirement's estimate for the variant core is 3,000 LUTs and
8 block RAMs. The critical path on seeds 1 and 4 runs from the lookup register
through the intake decode to the per-frame counter input (1.58 ns logic, 4.27
ns routing).

Cause and fix
-------------

The first complete core reached 63 MHz. Its critical path compared the lookup
address with every table entry, picked the hit entry's increment, added k,
saturated it and carried the loss on into the frame counters, all in one cycle.
A multiplier was also inferred for the packet length (9 times the pair count).

The following changes were made in turn, each checked with the unit testbench.

#. The address is compared at intake and the hit vector registered with the
   lookup. Each entry has its own coalescing adder, and its lane is selected at
   intake.
#. Each entry's data + increment is registered, so the write path is a
   multiplexer and a clamp. An entry writes one cycle later than before and one
   cycle after any coalescing.
#. Losses go through a four-step register pipeline before the counters, and the
   frame end waits for it.
#. Pointers are one-hot, the head's write readiness is registered from
   next-cycle values, free entries load the lookup's address and increment on
   every cycle, and the controller's ready drives the grants directly.
#. A record that hits any entry waits while a write is presented. The clear and
   the sweep take slots only while the lookup register is empty. Their flags
   and the sweep buffer reserve are registered.
#. In the packetizer the packet size, the start condition, the byte position
   flags and the next marker word are registered ahead of use, the sweep buffer
   output gets a fabric register after the block RAM, and the length is formed
   as 8n + n.

Changes 2 and 5 alter the pipeline's cycles, so the pipeline model was changed
with them and run again (section Protocol models of the specification). The
following table gives the seed 1 result at the main steps.

====================================================  ===========
State of the core                                     Fmax (MHz)
====================================================  ===========
first complete core                                   63.03
packet length without multiplier, packet size         84.04
registered
registered sums and losses                            114.52
one-hot pointers, registered lookup flags             140.71
clear and sweep flags and reserve registered          152.07
free entries loaded every cycle                       172.53
final, all four seeds                                 170.01 to
                                                      180.25
====================================================  ===========

Not checked
-----------

The timing is out of context only. At the time of these runs the SRAM request
outputs were driven from the arbitration logic without a register, so the path
into the SRAM controller's own registers was not timed here.

Request register
----------------

The core's SRAM request later moved into a request register, so that the
controller's ready, which depends on the presented direction, no longer closes
a path through both units. The core alone then reaches 172.12 and 177.02 MHz on
seeds 1 and 2 with 4279 TRELLIS_COMB and 3051 TRELLIS_FF (run of 2026-12-21,
``flow/ooc.sh variant_core 167 build/accum/core_sN N`` with the files above).
The joined run is recorded in ``runs/counting/ooc_sram_accumulator.md``.
