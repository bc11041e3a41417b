# bowsprit-ded: readout firmware of a 1024 x 1024, 500 frame/s direct-electron camera

Two FPGA images are built from one SystemVerilog source for the Lattice
LFE5U-85F, speed grade 8, CABGA381 package:

- the counting image finds every electron in each frame, fits its entry point
  and adds it into 2048 x 2048 super-resolution fractions of 9-bit counts held
  in an external 2M x 36 ZBT SRAM, which are sent to the host over gigabit
  Ethernet;
- the event image emits one 8-byte event per electron instead.

Both images share one locked interface shell (sensor receivers, SRAM controller,
MAC with register bridge, control and clocking). The specification is
[doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the design review table is
[doc/design_review.rst](doc/design_review.rst).

## Build and test

The tools come with the machine image: Yosys with `read_slang`, nextpnr-ecp5,
ecppack, Verilator 5 and Icarus Verilog 13. A C++17 compiler, GNU make and
Python 3 are installed from Debian by `.ci/run` when missing.

| Command            | What it does                                                                    |
|--------------------|---------------------------------------------------------------------------------|
| `make test`        | the test command: lint, model tests, unit testbenches, top-level testbench, synthesis of the counting image, pack for the device |
| `make model`       | both Murphi protocol models (installs `rumur` from Debian), outside CI          |
| `make full`        | full-size synthesis, place and route and bitstream of one image (`VARIANT=counting`, `SEED=1`) |
| `make ooc`         | out-of-context timing of every unit                                             |
| `make release`     | every result from committed files: both images on four seeds and the reports    |

Build output goes to `build/`, which may be a link to a cache folder.

## Status

The figures below come from the commit named with each.

Status is being assembled; see the known issues below.

## Known issues

The list is kept in one place: missed targets, failing tests and parts not yet
built, each with its reason.
