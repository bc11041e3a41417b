# bowsprit-ded: readout firmware of a 1024 x 1024, 500 frame/s direct-electron camera

Two FPGA images are built from one SystemVerilog source for the Lattice
LFE5U-85F, speed grade 8, CABGA381 package:

- the counting image finds every electron in each frame, fits its entry point
  and adds it into 2048 x 2048 super-resolution fractions of 9-bit counts held
  in an external 2M x 36 ZBT SRAM, which are sent to the host over gigabit
  Ethernet;
- the event image emits one 8-byte event per electron instead.

Both images share one locked interface shell (sensor receivers, SRAM controller,
MAC with register bridge, control and clocking). The pipeline partition (frame
pairing, eight stripe channels, stripe-edge merge, event sort) is common to both
images but not locked, so the hot-pixel change can be made without touching the
shell. Only the variant core differs between the images.

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | formats, rates, sizes, units, clocks and resets, pins, losses, field update, protocol models, track model |
| [doc/interface.rst](doc/interface.rst) | partition ports and the register map |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and covering tests |
| [doc/test_plan.rst](doc/test_plan.rst) | top-level testbench, board models and cases |
| [model/README.md](model/README.md) | the bit-exact C++ model and its case files |

## Build and test

The FPGA tools come with the machine image: Yosys 0.69 with `read_slang`,
nextpnr-ecp5 0.11.1, ecppack, Verilator 5.046 and Icarus Verilog 13. A C++17
compiler, GNU make, Python 3 and docutils are installed by `.ci/run` when
missing. `make model` installs `rumur` from Debian.

The test command is `make test` (CI runs it as `make -k -j4 -O test` through
`.ci/run`, about 13 minutes on 15 cores).

| Command | What it does |
|---|---|
| `make test` | lint of the whole RTL, document build, model unit tests, every unit testbench, the top-level testbench against the model, the planted-fault table, the locked-shell flow on a small design, synthesis of the counting image, pack for the device |
| `make model` | both Murphi protocol models and the register-replay model (about 4 minutes), outside CI |
| `make full SEED=n` | full-size synthesis, place and route, bitstream, reports and placement picture of one image (`VARIANT=counting`) |
| `make ooc` | out-of-context timing of every unit on two seeds, with a summary table |
| `make release` | every release result from a clean checkout: tests, models, unit timing, both images on four seeds, crossings, locked shell |

Build output goes to `build/`, which may be a link to a cache folder.

## Status

Figures come from the commits and runs named with them. Every run record is
under `runs/`.

### Met

| Item | Figure | Source |
|---|---|---|
| Top-level testbench of the counting image, bit level, against the model | 27 passed, 0 failed | runs/tb/top_level.md, commit c199031 |
| Line coverage of the RTL by the top-level testbench | 93.4% (1,763 of 1,887 lines, 26 cases) | runs/tb/top_level.md, commit 1b2f4db |
| Unit testbenches, each seen to fail on planted faults | 29,575 checks passed, 0 failed, in 11 units | CI at commit c199031 |
| Planted-fault table (three RTL rows, one pin constraint, one lint waiver) | 5 of 5 caught | runs/faults/table_runs.md |
| Bit-exact model unit tests | 55 passed, 0 failed | `make -C model test` |
| Murphi models of the fraction protocol and the read-modify-write pipeline | no error; 20.0 M states in 98 s and 5.11 M states in 175 s | runs/model/murphi_*.txt |
| Touching tracks at the rated dose | 90.24% of blobs get the right k, sum of k 0.9918 of the electrons | runs/model/touching_evaluation.rst |
| Dose study: work queue of 128 at twice the rated dose | no loss in 10,000 frames; tail at the rated dose needs 20.5 entries for one loss in 10^8 frames | runs/model/dose_study.md, commit 1af76b5 |
| Synthesis and pack of the whole counting image | in CI | `make synth pack` |
| Pin and bank plan checked against the package database | 137 pins, 880 checks | tests/unit/pins |
| Locked-shell flow on a small design: shell fixed after packing, compare, compare seen to fail | 3 passed, 0 failed, in CI | runs/shell_lock/demo.md |

The following table gives the out-of-context timing of each unit against a
target a third faster than its clock. runs/ooc/units.md has all units from one
commit (3744c9d).

| Unit | Target | Achieved (seeds) | Result | Record |
|---|---|---|---|---|
| receiver core (rx clock) | 133 MHz | 156.4, 154.3, 155.7 MHz | met | runs/rx/ooc_timing.md |
| stripe sequencer | 120 MHz | 192.8, 201.4, 206.7 MHz | met | runs/rx/ooc_timing.md |
| stripe channel, STRIPE 0 | 120 MHz | 122.28, 119.63 MHz | met on one of two seeds | runs/stripe/area.md |
| stripe channel, STRIPE 7 | 120 MHz | 120.82, 114.55 MHz | met on one of two seeds | runs/stripe/area.md |
| estimator core | 120 MHz | 139.3, 147.5 MHz | met | runs/estimator_core/ooc.rst |
| merge unit | 120 MHz | 112.1, 113.0, 111.6 MHz | missed | runs/merge/area.md |
| event sort | 120 MHz | 116.2, 115.1, 117.8 MHz | missed | runs/merge/area.md |
| SRAM controller with counting core | 167 MHz | 174.06, 170.04, 180.57, 170.56 MHz at 86fe53e; 161.39, 173.22 MHz at 3744c9d | met on four seeds at 86fe53e, on one of two at 3744c9d | runs/counting/ooc_sram_accumulator.md, runs/ooc/units.md |
| MAC core (sys_clk, rgmii_rx_clk) | 167 MHz | 170.9 to 177.0, 201.9 to 204.0 MHz | met | runs/mac/ooc_timing.md |
| control | 167 MHz | 183.5, 182.1 MHz | met | runs/control/ooc_167mhz.md |

### Not met

The full-size counting image does not fit the device yet. Its logic needs 103%
of the LFE5U-85F's 83,640 LUT sites (86,573 TRELLIS_COMB at commit bb30a8a,
down from 114% at 6d44968), so it has not been placed and routed at full size,
and the locked-shell flow has been shown on a small design only
(runs/shell_lock/demo.md). See
runs/full/counting_first_run.md and the known issues below.

## Known issues

The list is kept in one place: missed targets, failing tests and parts not yet
built, each with its reason.

| # | Issue | Reason or best figure |
|---|---|---|
| 1 | The counting image does not fit: 103% of the LUT sites, so no full-size place and route, no routed timing, no bitstream, no placement picture | Units exceed their size estimates (stripe channel about 7,650 to 7,900 LUT sites against 5,000, estimator core 2,449 against 2,000, merge unit and sort about 9,500 against 2,500, receiver about 1,350 against 1,200, MAC 3,250 against 3,000, counting core about 3,965 against 3,000), and about 950 distributed RAMs cost their slices and read multiplexers. Three area passes kept behaviour unchanged and saved about 10,000 sites. The next step is structural (runs/full/counting_first_run.md). |
| 2 | Head accuracy: 58.60% of isolated tracks within half a pixel on evaluation seeds, against 90% | Two attempts (profile third moment; track-model fit and a learned end filter, bounds study). The track model's deposit rise along the track (2.6x) is comparable with its clumping, so the entry end is chosen right only about 68% of the time from the pixels. runs/model/accuracy_attempts.rst |
| 3 | Merge unit and event sort miss 120 MHz out of context (best 113.0 and 117.8 MHz); the stripe channel meets it on one of two seeds only | Routing-heavy paths in the fragment lookup and the sort's grant; they pass their 90 MHz clock with margin out of context |
| 4 | The pixel ring of 1,024 entries overflows at twice the rated dose (77 blobs in 76 of 10,000 frames, largest distance 1,095) | A 2,048-entry ring (two more EBR per channel, y kept modulo 256 to keep the 36-bit entry) gives no overflow in the study; not yet in the RTL |
| 5 | The list-walk queue reaches 15 of 16 entries at twice the rated dose | No loss seen, one entry of margin |
| 6 | The event variant core is not built | Specified (Event variant section) and modelled; the RTL, its testbench and its image are open |
| 7 | The locked-shell flow has not been run on the full design | Shown in CI on a small design (runs/shell_lock/demo.md); the full design does not fit yet (item 1) |
| 8 | Hold timing is not checked, and the routed clock-crossing check ran only on an early, partly tied-off image (commit 5fd0415) | nextpnr-ecp5 reports setup only; the crossing check's gearing-start class has not yet run on a routed image |
| 9 | The RGMII receive data have no input delay (about 108 taps would be needed with the PHY's receive delay on); MDIO is not driven | The PHY's internal delays and strapping are board assumptions |
| 10 | CONTROL[0] (acquire) reaches the shell but has no effect in the pipeline | Not built |
| 11 | The receiver has no automatic eye search; lane delays are static settings | Not built |
| 12 | The model produces no timing-dependent losses (label, ring, queue, fragment, sort and FIFO overflows, held swaps, drops during the bank clear) | The testbench checks those counters against the design's own reports; the studies use their own common-mode rounding (rounded-down mean), not the pipeline's |
| 13 | A delayed copy of an older register command in the same session is executed again | As specified (Host link); refusing a sequence number behind the stored one would close it |
| 14 | Two counting counterexamples (coalesce_same_count, merge_into_write) cannot be reproduced from the device pins; after the request register, merge_into_write no longer shows its fault at unit level either | Four other unit cases catch that fault; the top-level cases drive the nearest pattern |
| 15 | Netlist smoke test, four-state Icarus run of the top level, full-length Verilator runs at the stated rates and the release flow have not been run | The smoke target exists; a synthesized netlist needs simulation models of DP16KD and MULT18X18D, which are not in the repository |
| 16 | The LPF's FREQUENCY values are not checked by any CI check, and no planted fault has been drawn for the top-level testbench | flow/pins.py checks pins, banks, standards and pairs only |
| 17 | Multiplier use is 115 of 156 (estimate 97) | The estimator core uses 7 per instance to save LUTs |

## Layout

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog: pkg, common (crossings), rx, sram, mac, control, shell, pipeline, stripe, merge, variant/counting, top; sim/ecp5 holds behavioural models of the ECP5 primitives for simulation only |
| constraints/ | the LPF with every pin, bank and I/O standard |
| model/ | bit-exact C++ model, track generator, studies and their tools |
| murphi/ | the two protocol models |
| tests/ | unit testbenches, the top-level testbench, cases (tests/cases) and the planted-fault table |
| flow/ | synthesis, pack, place and route, reports, locked-shell flow, checks |
| runs/ | run records with their figures |
