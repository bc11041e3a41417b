# =============================================================================
# pnr_probe.lpf : left sensor side pins for the receiver probe
# =============================================================================

# -- clocks
LOCATE COMP "pad_clock"  SITE "F2";
LOCATE COMP "ref_clk"    SITE "H5";
LOCATE COMP "stripe_clk" SITE "H4";
IOBUF PORT "pad_clock"  IO_TYPE=LVDS;
IOBUF PORT "ref_clk"    IO_TYPE=LVCMOS25;
IOBUF PORT "stripe_clk" IO_TYPE=LVCMOS25;
FREQUENCY PORT "pad_clock"  200 MHZ;
FREQUENCY PORT "ref_clk"     25 MHZ;
FREQUENCY PORT "stripe_clk"  90 MHZ;

# -- sensor lanes, true pins of bank 7 pairs
LOCATE COMP "pad_lane[0]" SITE "A4";
LOCATE COMP "pad_lane[1]" SITE "B5";
LOCATE COMP "pad_lane[2]" SITE "C4";
LOCATE COMP "pad_lane[3]" SITE "A3";
LOCATE COMP "pad_lane[4]" SITE "E4";
LOCATE COMP "pad_lane[5]" SITE "C3";
LOCATE COMP "pad_lane[6]" SITE "F4";
LOCATE COMP "pad_lane[7]" SITE "E5";
IOBUF PORT "pad_lane[0]" IO_TYPE=LVDS;
IOBUF PORT "pad_lane[1]" IO_TYPE=LVDS;
IOBUF PORT "pad_lane[2]" IO_TYPE=LVDS;
IOBUF PORT "pad_lane[3]" IO_TYPE=LVDS;
IOBUF PORT "pad_lane[4]" IO_TYPE=LVDS;
IOBUF PORT "pad_lane[5]" IO_TYPE=LVDS;
IOBUF PORT "pad_lane[6]" IO_TYPE=LVDS;
IOBUF PORT "pad_lane[7]" IO_TYPE=LVDS;

# -- control and result
LOCATE COMP "reset_pin" SITE "A2";
LOCATE COMP "result"    SITE "C1";
IOBUF PORT "reset_pin" IO_TYPE=LVCMOS25;
IOBUF PORT "result"    IO_TYPE=LVCMOS25;
