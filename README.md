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

The test command is `make test` (CI runs it as `make -j4 -O test` through
`.ci/run`).

| Command | What it does |
|---|---|
| `make test` | lint of the whole RTL, document build, model unit tests, every unit testbench, the top-level testbench against the model, synthesis of the counting image, pack for the device |
| `make model` | both Murphi protocol models and the register-replay model (about 4 minutes), outside CI |
| `make full SEED=n` | full-size synthesis, place and route, bitstream, reports and placement picture of one image (`VARIANT=counting`) |
| `make ooc` | out-of-context timing of every unit on two seeds, with a summary table |
| `make release` | every release result from a clean checkout: tests, models, unit timing, both images on four seeds, crossings, locked shell |

Build output goes to `build/`, which may be a link to a cache folder.

## Status

Status is being assembled.

## Known issues

The list is kept in one place: missed targets, failing tests and parts not yet
built, each with its reason.
