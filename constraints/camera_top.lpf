# =============================================================================
# camera_top.lpf : pins, I/O standards and clocks, LFE5U-85F CABGA381
# =============================================================================

BLOCK RESETPATHS;
BLOCK ASYNCPATHS;

# =============================================================================
# Clocks
# =============================================================================

LOCATE COMP "reference_clock"       SITE "U16"; # bank 3, LRC_GPLL0T_IN
IOBUF PORT "reference_clock"        IO_TYPE=LVCMOS25;
FREQUENCY PORT "reference_clock"     25 MHZ;

FREQUENCY PORT "left_sensor_clock"   200 MHZ;
FREQUENCY PORT "right_sensor_clock"  200 MHZ;
FREQUENCY PORT "rgmii_rxc"           125 MHZ;

# =============================================================================
# Left sensor, bank 7, LVDS
# =============================================================================

LOCATE COMP "left_sensor_clock"     SITE "F2";  # PCLKT7_0, pair E2
LOCATE COMP "left_sensor_lane[0]"   SITE "A2";  # pair B1
LOCATE COMP "left_sensor_lane[1]"   SITE "B2";  # pair C2
LOCATE COMP "left_sensor_lane[2]"   SITE "C1";  # pair D1
LOCATE COMP "left_sensor_lane[3]"   SITE "D2";  # pair E1
LOCATE COMP "left_sensor_lane[4]"   SITE "H4";  # pair G5
LOCATE COMP "left_sensor_lane[5]"   SITE "H5";  # pair H3
LOCATE COMP "left_sensor_lane[6]"   SITE "G3";  # pair F3
LOCATE COMP "left_sensor_lane[7]"   SITE "E5";  # pair F5

IOBUF PORT "left_sensor_clock"      IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "left_sensor_lane[0]"    IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "left_sensor_lane[1]"    IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "left_sensor_lane[2]"    IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "left_sensor_lane[3]"    IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "left_sensor_lane[4]"    IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "left_sensor_lane[5]"    IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "left_sensor_lane[6]"    IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "left_sensor_lane[7]"    IO_TYPE=LVDS DIFFRESISTOR=100;

# =============================================================================
# Right sensor, bank 2, LVDS
# =============================================================================

LOCATE COMP "right_sensor_clock"    SITE "J20"; # PCLKT2_0, pair K20
LOCATE COMP "right_sensor_lane[0]"  SITE "C20"; # pair D19
LOCATE COMP "right_sensor_lane[1]"  SITE "D20"; # pair E19
LOCATE COMP "right_sensor_lane[2]"  SITE "E20"; # pair F19
LOCATE COMP "right_sensor_lane[3]"  SITE "F20"; # pair G20
LOCATE COMP "right_sensor_lane[4]"  SITE "G19"; # pair H20
LOCATE COMP "right_sensor_lane[5]"  SITE "J18"; # pair K18
LOCATE COMP "right_sensor_lane[6]"  SITE "J19"; # pair K19
LOCATE COMP "right_sensor_lane[7]"  SITE "K16"; # pair K17

IOBUF PORT "right_sensor_clock"     IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "right_sensor_lane[0]"   IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "right_sensor_lane[1]"   IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "right_sensor_lane[2]"   IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "right_sensor_lane[3]"   IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "right_sensor_lane[4]"   IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "right_sensor_lane[5]"   IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "right_sensor_lane[6]"   IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "right_sensor_lane[7]"   IO_TYPE=LVDS DIFFRESISTOR=100;

# =============================================================================
# SRAM, banks 0 and 1 with overflow on bank 7
# =============================================================================

LOCATE COMP "sram_clock"            SITE "A8";
LOCATE COMP "sram_chip_enable_n"    SITE "C8";
LOCATE COMP "sram_write_enable_n"   SITE "B8";
LOCATE COMP "sram_advance_load"     SITE "A7";
LOCATE COMP "sram_byte_write_n[0]"  SITE "E8";
LOCATE COMP "sram_byte_write_n[1]"  SITE "D8";
LOCATE COMP "sram_byte_write_n[2]"  SITE "D9";
LOCATE COMP "sram_byte_write_n[3]"  SITE "E9";
LOCATE COMP "sram_address[0]"       SITE "A6";
LOCATE COMP "sram_address[1]"       SITE "B6";
LOCATE COMP "sram_address[2]"       SITE "E6";
LOCATE COMP "sram_address[3]"       SITE "D6";
LOCATE COMP "sram_address[4]"       SITE "E7";
LOCATE COMP "sram_address[5]"       SITE "D7";
LOCATE COMP "sram_address[6]"       SITE "C6";
LOCATE COMP "sram_address[7]"       SITE "C7";
LOCATE COMP "sram_address[8]"       SITE "C9";
LOCATE COMP "sram_address[9]"       SITE "D10";
LOCATE COMP "sram_address[10]"      SITE "E10";
LOCATE COMP "sram_address[11]"      SITE "B9";
LOCATE COMP "sram_address[12]"      SITE "C10";
LOCATE COMP "sram_address[13]"      SITE "A9";
LOCATE COMP "sram_address[14]"      SITE "B10";
LOCATE COMP "sram_address[15]"      SITE "A10";
LOCATE COMP "sram_data[0]"          SITE "A11";
LOCATE COMP "sram_data[1]"          SITE "B11";
LOCATE COMP "sram_data[2]"          SITE "C11";

LOCATE COMP "sram_data[3]"          SITE "D11";
LOCATE COMP "sram_data[4]"          SITE "E11";
LOCATE COMP "sram_data[5]"          SITE "B12";
LOCATE COMP "sram_data[6]"          SITE "C12";
LOCATE COMP "sram_data[7]"          SITE "D12";
LOCATE COMP "sram_data[8]"          SITE "E12";
LOCATE COMP "sram_data[9]"          SITE "A12";
LOCATE COMP "sram_data[10]"         SITE "A13";
LOCATE COMP "sram_data[11]"         SITE "B13";
LOCATE COMP "sram_data[12]"         SITE "C13";
LOCATE COMP "sram_data[13]"         SITE "D13";
LOCATE COMP "sram_data[14]"         SITE "E13";
LOCATE COMP "sram_data[15]"         SITE "A14";
LOCATE COMP "sram_data[16]"         SITE "C14";
LOCATE COMP "sram_data[17]"         SITE "D14";
LOCATE COMP "sram_data[18]"         SITE "E14";
LOCATE COMP "sram_data[19]"         SITE "A15";
LOCATE COMP "sram_data[20]"         SITE "B15";
LOCATE COMP "sram_data[21]"         SITE "C15";
LOCATE COMP "sram_data[22]"         SITE "D15";
LOCATE COMP "sram_data[23]"         SITE "E15";
LOCATE COMP "sram_data[24]"         SITE "A16";
LOCATE COMP "sram_data[25]"         SITE "B16";
LOCATE COMP "sram_data[26]"         SITE "C16";
LOCATE COMP "sram_data[27]"         SITE "D16";
LOCATE COMP "sram_data[28]"         SITE "B17";
LOCATE COMP "sram_data[29]"         SITE "C17";
LOCATE COMP "sram_data[30]"         SITE "A17";
LOCATE COMP "sram_data[31]"         SITE "B18";
LOCATE COMP "sram_data[32]"         SITE "A18";
LOCATE COMP "sram_data[33]"         SITE "B19";
LOCATE COMP "sram_data[34]"         SITE "A19";
LOCATE COMP "sram_data[35]"         SITE "B20";

LOCATE COMP "sram_address[16]"      SITE "A4";
LOCATE COMP "sram_address[17]"      SITE "A5";
LOCATE COMP "sram_address[18]"      SITE "B5";
LOCATE COMP "sram_address[19]"      SITE "C5";
LOCATE COMP "sram_address[20]"      SITE "C4";
LOCATE COMP "sram_output_enable_n"  SITE "B4";
LOCATE COMP "sram_clock_enable_n"   SITE "A3";
LOCATE COMP "sram_sleep"            SITE "B3";

IOBUF PORT "sram_clock"             IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_chip_enable_n"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_write_enable_n"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_advance_load"      IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_byte_write_n[0]"   IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_byte_write_n[1]"   IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_byte_write_n[2]"   IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_byte_write_n[3]"   IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_output_enable_n"   IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_clock_enable_n"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_sleep"             IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_address[0]"        IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_address[1]"        IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_address[2]"        IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_address[3]"        IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_address[4]"        IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_address[5]"        IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_address[6]"        IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_address[7]"        IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_address[8]"        IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_address[9]"        IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_address[10]"       IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_address[11]"       IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_address[12]"       IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_address[13]"       IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_address[14]"       IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_address[15]"       IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_address[16]"       IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_address[17]"       IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_address[18]"       IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_address[19]"       IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_address[20]"       IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_data[0]"           IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_data[1]"           IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_data[2]"           IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_data[3]"           IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_data[4]"           IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_data[5]"           IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_data[6]"           IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_data[7]"           IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_data[8]"           IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_data[9]"           IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_data[10]"          IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_data[11]"          IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_data[12]"          IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_data[13]"          IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_data[14]"          IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_data[15]"          IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_data[16]"          IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_data[17]"          IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_data[18]"          IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_data[19]"          IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_data[20]"          IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_data[21]"          IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_data[22]"          IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_data[23]"          IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_data[24]"          IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_data[25]"          IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_data[26]"          IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_data[27]"          IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_data[28]"          IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_data[29]"          IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_data[30]"          IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_data[31]"          IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_data[32]"          IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_data[33]"          IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_data[34]"          IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_data[35]"          IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# =============================================================================
# Ethernet PHY, bank 3, RGMII with the PHY's internal delays on
# =============================================================================

LOCATE COMP "rgmii_rxc"             SITE "L19"; # PCLKT3_0
LOCATE COMP "rgmii_rx_ctl"          SITE "M19";
LOCATE COMP "rgmii_rxd[0]"          SITE "L20";
LOCATE COMP "rgmii_rxd[1]"          SITE "M20";
LOCATE COMP "rgmii_rxd[2]"          SITE "L16";
LOCATE COMP "rgmii_rxd[3]"          SITE "L17";
LOCATE COMP "rgmii_txc"             SITE "N16";
LOCATE COMP "rgmii_tx_ctl"          SITE "M17";
LOCATE COMP "rgmii_txd[0]"          SITE "N18";
LOCATE COMP "rgmii_txd[1]"          SITE "P17";
LOCATE COMP "rgmii_txd[2]"          SITE "N17";
LOCATE COMP "rgmii_txd[3]"          SITE "P16";
LOCATE COMP "phy_mdc"               SITE "R16";
LOCATE COMP "phy_mdio"              SITE "R17";
LOCATE COMP "phy_reset_n"           SITE "T16";
LOCATE COMP "phy_interrupt_n"       SITE "N19";

IOBUF PORT "rgmii_rxc"              IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rx_ctl"           IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[0]"           IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[1]"           IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[2]"           IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[3]"           IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_txc"              IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_tx_ctl"           IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[0]"           IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[1]"           IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[2]"           IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[3]"           IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "phy_mdc"                IO_TYPE=LVCMOS25;
IOBUF PORT "phy_mdio"               IO_TYPE=LVCMOS25 PULLMODE=UP;
IOBUF PORT "phy_reset_n"            IO_TYPE=LVCMOS25;
IOBUF PORT "phy_interrupt_n"        IO_TYPE=LVCMOS25 PULLMODE=UP;

# =============================================================================
# Scan sync and indicators, bank 2
# =============================================================================

LOCATE COMP "scan_pixel"            SITE "E16";
LOCATE COMP "scan_line"             SITE "F16";
LOCATE COMP "scan_frame"            SITE "D18";
LOCATE COMP "led[0]"                SITE "E17";
LOCATE COMP "led[1]"                SITE "E18";

IOBUF PORT "scan_pixel"             IO_TYPE=LVCMOS25 PULLMODE=DOWN;
IOBUF PORT "scan_line"              IO_TYPE=LVCMOS25 PULLMODE=DOWN;
IOBUF PORT "scan_frame"             IO_TYPE=LVCMOS25 PULLMODE=DOWN;
IOBUF PORT "led[0]"                 IO_TYPE=LVCMOS25;
IOBUF PORT "led[1]"                 IO_TYPE=LVCMOS25;

# =============================================================================
# Sensor control, bank 6 at 1.8 V
# =============================================================================

LOCATE COMP "sensor_spi_clock"      SITE "K2";
LOCATE COMP "sensor_spi_select_n"   SITE "J1";
LOCATE COMP "sensor_spi_mosi"       SITE "H1";
LOCATE COMP "sensor_spi_miso"       SITE "K1";
LOCATE COMP "sensor_reset_n"        SITE "K4";
LOCATE COMP "sensor_trigger"        SITE "L4";
LOCATE COMP "sensor_protection"     SITE "L5";

IOBUF PORT "sensor_spi_clock"       IO_TYPE=LVCMOS18;
IOBUF PORT "sensor_spi_select_n"    IO_TYPE=LVCMOS18;
IOBUF PORT "sensor_spi_mosi"        IO_TYPE=LVCMOS18;
IOBUF PORT "sensor_spi_miso"        IO_TYPE=LVCMOS18 PULLMODE=UP;
IOBUF PORT "sensor_reset_n"         IO_TYPE=LVCMOS18;
IOBUF PORT "sensor_trigger"         IO_TYPE=LVCMOS18;
IOBUF PORT "sensor_protection"      IO_TYPE=LVCMOS18 PULLMODE=DOWN;

# =============================================================================
# Configuration flash and reconfiguration, bank 8 at 3.3 V
# =============================================================================

# The flash clock is the dedicated configuration clock pin, driven by USRMCLK.
LOCATE COMP "flash_select_n"        SITE "T2";  # SN/CSN
LOCATE COMP "flash_mosi"            SITE "W2";  # D0/MOSI
LOCATE COMP "flash_miso"            SITE "V2";  # D1/MISO
LOCATE COMP "program_n"             SITE "R1";  # wired to PROGRAMN

IOBUF PORT "flash_select_n"         IO_TYPE=LVCMOS33;
IOBUF PORT "flash_mosi"             IO_TYPE=LVCMOS33;
IOBUF PORT "flash_miso"             IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "program_n"              IO_TYPE=LVCMOS33 PULLMODE=UP;
