Design
======

The readout FPGA takes 1024 x 1024 frames of 10-bit pixels from the sensor at
500 frames/s, finds every electron in them and either accumulates the electrons
into 2048 x 2048 super-resolution fractions in external SRAM (counting image) or
sends one 8-byte event per electron to the host (event image). Both images are
built from one SystemVerilog source for the LFE5U-85F, speed grade 8, in the
CABGA381 package.

The data path is a pipeline with no back-pressure toward the sensor. Every loss
is counted per frame and reported in that frame's marker (section `Loss
counters`_).

Partitions
----------

The design is split into three partitions. The interface shell is synthesized
once, placed once and locked. The pipeline partition is common to both images
but is not locked, so that a change inside the correction units (the hot-pixel
list) does not touch the shell. The variant core is the only partition that
differs between the images.

The following table lists the partitions and their units.

=================  ===============================================================  ==========
Partition          Units                                                            Locked
=================  ===============================================================  ==========
Interface shell    sensor receivers with row buffers, SRAM controller, gigabit      yes
                   MAC with UDP, ARP and register bridge, control (clock monitors,
                   resets, timestamps, scan table, flash), clocking
Pipeline           frame pairing and stripe sequencer, eight stripe channels        no
                   (correction, labeler, estimator), stripe-edge merge with seam
                   estimator, event sort, stripe-to-sys FIFO
Variant core       fraction accumulator (counting) or event framer (event)          no
=================  ===============================================================  ==========

The partitions meet at fixed port lists, given in the interface document. The
shell's register map and table-write ports already carry the hot-pixel list, so
the list lies wholly in the pipeline partition and leaves the shell unchanged.

Clock domains
-------------

The following table lists every clock domain. The out-of-context target of each
unit is a third faster than its clock, because a full device takes that margin
back.

===============  ==================================  =========  ============================================  ===========
Domain           Source                              MHz        Units                                         OOC target
===============  ==================================  =========  ============================================  ===========
ref_clk          25 MHz board oscillator             25         reset sequencer, clock monitors               33 MHz
sys_clk          PLL A                               125        SRAM controller, variant core, MAC transmit,  167 MHz
                                                                UDP, register bridge, control, timestamps
stripe_clk       PLL B                               90         frame pairing, stripe channels, merge, sort   120 MHz
rx_left_clk      left forwarded clock, CLKDIVF /2    100        left receiver                                 133 MHz
rx_right_clk     right forwarded clock, CLKDIVF /2   100        right receiver                                133 MHz
rgmii_rx_clk     PHY receive clock                   125        MAC receive                                   167 MHz
===============  ==================================  =========  ============================================  ===========

Stripes
-------

The 1024 columns are processed in eight stripes of 128 columns. Stripe s covers
columns 128s to 128s+127. Stripes 0 to 3 are fed by the left sensor side and
stripes 4 to 7 by the right side. All eight stripe channels run in lockstep: a
single stripe sequencer starts the 128-cycle burst of row r in every stripe at
once, after both sides have delivered row r.
