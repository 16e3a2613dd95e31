// Chip top: pad ring, serial PHY macro and digital core.
module fsr_chip #(
  parameter int SLOT_ENTRIES = 128
) (
  input  wire        clk_core,
  input  wire        rst_n,
  input  wire        genlock_clk,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire        irq,
  input  wire        test_mode,
  input  wire        scan_en,
  output wire        sdram_clk,
  output wire        sdram_cke,
  output wire        sdram_cs_n,
  output wire        sdram_ras_n,
  output wire        sdram_cas_n,
  output wire        sdram_we_n,
  output wire [1:0]  sdram_ba,
  output wire [11:0] sdram_a,
  output wire [3:0]  sdram_dqm,
  inout  wire [31:0] sdram_dq,
  inout  wire [2:0]  phy_rx_p,
  inout  wire [2:0]  phy_rx_n,
  inout  wire [2:0]  phy_tx_p,
  inout  wire [2:0]  phy_tx_n,
  inout  wire        AVDD_RX,
  inout  wire        AVSS_RX,
  inout  wire        AVDD_TX,
  inout  wire        AVSS_TX
);

  // CORE SIDE OF THE PADS
  wire        core_clk;
  wire        core_rst_n;
  wire        core_genlock_clk;
  wire        core_spi_sclk;
  wire        core_spi_cs_n;
  wire        core_spi_mosi;
  wire        core_spi_miso;
  wire        core_irq;
  wire        core_test_mode;
  wire        core_scan_en;
  wire        core_sdram_clk;
  wire        core_sdram_cke;
  wire        core_sdram_cs_n;
  wire        core_sdram_ras_n;
  wire        core_sdram_cas_n;
  wire        core_sdram_we_n;
  wire [1:0]  core_sdram_ba;
  wire [11:0] core_sdram_a;
  wire [3:0]  core_sdram_dqm;
  wire [31:0] core_sdram_dq_out;
  wire [3:0]  core_sdram_dq_oe;
  wire [31:0] core_sdram_dq_in;

  // PHY SERIAL AND SUPPLY, BEHIND THE ANALOG PADS
  wire [2:0]  serial_rx_p;
  wire [2:0]  serial_rx_n;
  wire [2:0]  serial_tx_p;
  wire [2:0]  serial_tx_n;
  wire        phy_avdd_rx;
  wire        phy_avss_rx;
  wire        phy_avdd_tx;
  wire        phy_avss_tx;

  // PHY CORE PINS
  wire [2:0]       phy_rx_clk;
  wire [2:0][9:0]  phy_rx_data;
  wire [2:0]       phy_rx_locked;
  wire [2:0]       phy_rx_enable;
  wire [2:0][9:0]  phy_tx_data;
  wire [2:0]       phy_tx_enable;
  wire             phy_tx_clk;
  wire             phy_tx_locked;

  // SOUTH EDGE, WEST TO EAST

  sg13g2_IOPadInOut30mA u_pad_sdram_dq_0 (
    .pad    (sdram_dq[0]),
    .c2p    (core_sdram_dq_out[0]),
    .c2p_en (core_sdram_dq_oe[0]),
    .p2c    (core_sdram_dq_in[0])
  );

  sg13g2_IOPadInOut30mA u_pad_sdram_dq_1 (
    .pad    (sdram_dq[1]),
    .c2p    (core_sdram_dq_out[1]),
    .c2p_en (core_sdram_dq_oe[0]),
    .p2c    (core_sdram_dq_in[1])
  );

  sg13g2_IOPadInOut30mA u_pad_sdram_dq_2 (
    .pad    (sdram_dq[2]),
    .c2p    (core_sdram_dq_out[2]),
    .c2p_en (core_sdram_dq_oe[0]),
    .p2c    (core_sdram_dq_in[2])
  );

  sg13g2_IOPadInOut30mA u_pad_sdram_dq_3 (
    .pad    (sdram_dq[3]),
    .c2p    (core_sdram_dq_out[3]),
    .c2p_en (core_sdram_dq_oe[0]),
    .p2c    (core_sdram_dq_in[3])
  );

  sg13g2_IOPadInOut30mA u_pad_sdram_dq_4 (
    .pad    (sdram_dq[4]),
    .c2p    (core_sdram_dq_out[4]),
    .c2p_en (core_sdram_dq_oe[0]),
    .p2c    (core_sdram_dq_in[4])
  );

  sg13g2_IOPadInOut30mA u_pad_sdram_dq_5 (
    .pad    (sdram_dq[5]),
    .c2p    (core_sdram_dq_out[5]),
    .c2p_en (core_sdram_dq_oe[0]),
    .p2c    (core_sdram_dq_in[5])
  );

  sg13g2_IOPadInOut30mA u_pad_sdram_dq_6 (
    .pad    (sdram_dq[6]),
    .c2p    (core_sdram_dq_out[6]),
    .c2p_en (core_sdram_dq_oe[0]),
    .p2c    (core_sdram_dq_in[6])
  );

  sg13g2_IOPadInOut30mA u_pad_sdram_dq_7 (
    .pad    (sdram_dq[7]),
    .c2p    (core_sdram_dq_out[7]),
    .c2p_en (core_sdram_dq_oe[0]),
    .p2c    (core_sdram_dq_in[7])
  );

  sg13g2_IOPadOut30mA u_pad_sdram_dqm_0 (
    .c2p (core_sdram_dqm[0]),
    .pad (sdram_dqm[0])
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();

  sg13g2_IOPadInOut30mA u_pad_sdram_dq_8 (
    .pad    (sdram_dq[8]),
    .c2p    (core_sdram_dq_out[8]),
    .c2p_en (core_sdram_dq_oe[1]),
    .p2c    (core_sdram_dq_in[8])
  );

  sg13g2_IOPadInOut30mA u_pad_sdram_dq_9 (
    .pad    (sdram_dq[9]),
    .c2p    (core_sdram_dq_out[9]),
    .c2p_en (core_sdram_dq_oe[1]),
    .p2c    (core_sdram_dq_in[9])
  );

  sg13g2_IOPadInOut30mA u_pad_sdram_dq_10 (
    .pad    (sdram_dq[10]),
    .c2p    (core_sdram_dq_out[10]),
    .c2p_en (core_sdram_dq_oe[1]),
    .p2c    (core_sdram_dq_in[10])
  );

  sg13g2_IOPadInOut30mA u_pad_sdram_dq_11 (
    .pad    (sdram_dq[11]),
    .c2p    (core_sdram_dq_out[11]),
    .c2p_en (core_sdram_dq_oe[1]),
    .p2c    (core_sdram_dq_in[11])
  );

  sg13g2_IOPadInOut30mA u_pad_sdram_dq_12 (
    .pad    (sdram_dq[12]),
    .c2p    (core_sdram_dq_out[12]),
    .c2p_en (core_sdram_dq_oe[1]),
    .p2c    (core_sdram_dq_in[12])
  );

  sg13g2_IOPadInOut30mA u_pad_sdram_dq_13 (
    .pad    (sdram_dq[13]),
    .c2p    (core_sdram_dq_out[13]),
    .c2p_en (core_sdram_dq_oe[1]),
    .p2c    (core_sdram_dq_in[13])
  );

  sg13g2_IOPadInOut30mA u_pad_sdram_dq_14 (
    .pad    (sdram_dq[14]),
    .c2p    (core_sdram_dq_out[14]),
    .c2p_en (core_sdram_dq_oe[1]),
    .p2c    (core_sdram_dq_in[14])
  );

  sg13g2_IOPadInOut30mA u_pad_sdram_dq_15 (
    .pad    (sdram_dq[15]),
    .c2p    (core_sdram_dq_out[15]),
    .c2p_en (core_sdram_dq_oe[1]),
    .p2c    (core_sdram_dq_in[15])
  );

  sg13g2_IOPadOut30mA u_pad_sdram_dqm_1 (
    .c2p (core_sdram_dqm[1]),
    .pad (sdram_dqm[1])
  );

  sg13g2_IOPadInOut30mA u_pad_sdram_dq_16 (
    .pad    (sdram_dq[16]),
    .c2p    (core_sdram_dq_out[16]),
    .c2p_en (core_sdram_dq_oe[2]),
    .p2c    (core_sdram_dq_in[16])
  );

  sg13g2_IOPadInOut30mA u_pad_sdram_dq_17 (
    .pad    (sdram_dq[17]),
    .c2p    (core_sdram_dq_out[17]),
    .c2p_en (core_sdram_dq_oe[2]),
    .p2c    (core_sdram_dq_in[17])
  );

  sg13g2_IOPadInOut30mA u_pad_sdram_dq_18 (
    .pad    (sdram_dq[18]),
    .c2p    (core_sdram_dq_out[18]),
    .c2p_en (core_sdram_dq_oe[2]),
    .p2c    (core_sdram_dq_in[18])
  );

  sg13g2_IOPadInOut30mA u_pad_sdram_dq_19 (
    .pad    (sdram_dq[19]),
    .c2p    (core_sdram_dq_out[19]),
    .c2p_en (core_sdram_dq_oe[2]),
    .p2c    (core_sdram_dq_in[19])
  );

  sg13g2_IOPadInOut30mA u_pad_sdram_dq_20 (
    .pad    (sdram_dq[20]),
    .c2p    (core_sdram_dq_out[20]),
    .c2p_en (core_sdram_dq_oe[2]),
    .p2c    (core_sdram_dq_in[20])
  );

  sg13g2_IOPadInOut30mA u_pad_sdram_dq_21 (
    .pad    (sdram_dq[21]),
    .c2p    (core_sdram_dq_out[21]),
    .c2p_en (core_sdram_dq_oe[2]),
    .p2c    (core_sdram_dq_in[21])
  );

  sg13g2_IOPadInOut30mA u_pad_sdram_dq_22 (
    .pad    (sdram_dq[22]),
    .c2p    (core_sdram_dq_out[22]),
    .c2p_en (core_sdram_dq_oe[2]),
    .p2c    (core_sdram_dq_in[22])
  );

  sg13g2_IOPadInOut30mA u_pad_sdram_dq_23 (
    .pad    (sdram_dq[23]),
    .c2p    (core_sdram_dq_out[23]),
    .c2p_en (core_sdram_dq_oe[2]),
    .p2c    (core_sdram_dq_in[23])
  );

  sg13g2_IOPadOut30mA u_pad_sdram_dqm_2 (
    .c2p (core_sdram_dqm[2]),
    .pad (sdram_dqm[2])
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s1 ();

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s1 ();

  sg13g2_IOPadInOut30mA u_pad_sdram_dq_24 (
    .pad    (sdram_dq[24]),
    .c2p    (core_sdram_dq_out[24]),
    .c2p_en (core_sdram_dq_oe[3]),
    .p2c    (core_sdram_dq_in[24])
  );

  sg13g2_IOPadInOut30mA u_pad_sdram_dq_25 (
    .pad    (sdram_dq[25]),
    .c2p    (core_sdram_dq_out[25]),
    .c2p_en (core_sdram_dq_oe[3]),
    .p2c    (core_sdram_dq_in[25])
  );

  sg13g2_IOPadInOut30mA u_pad_sdram_dq_26 (
    .pad    (sdram_dq[26]),
    .c2p    (core_sdram_dq_out[26]),
    .c2p_en (core_sdram_dq_oe[3]),
    .p2c    (core_sdram_dq_in[26])
  );

  sg13g2_IOPadInOut30mA u_pad_sdram_dq_27 (
    .pad    (sdram_dq[27]),
    .c2p    (core_sdram_dq_out[27]),
    .c2p_en (core_sdram_dq_oe[3]),
    .p2c    (core_sdram_dq_in[27])
  );

  sg13g2_IOPadInOut30mA u_pad_sdram_dq_28 (
    .pad    (sdram_dq[28]),
    .c2p    (core_sdram_dq_out[28]),
    .c2p_en (core_sdram_dq_oe[3]),
    .p2c    (core_sdram_dq_in[28])
  );

  sg13g2_IOPadInOut30mA u_pad_sdram_dq_29 (
    .pad    (sdram_dq[29]),
    .c2p    (core_sdram_dq_out[29]),
    .c2p_en (core_sdram_dq_oe[3]),
    .p2c    (core_sdram_dq_in[29])
  );

  sg13g2_IOPadInOut30mA u_pad_sdram_dq_30 (
    .pad    (sdram_dq[30]),
    .c2p    (core_sdram_dq_out[30]),
    .c2p_en (core_sdram_dq_oe[3]),
    .p2c    (core_sdram_dq_in[30])
  );

  sg13g2_IOPadInOut30mA u_pad_sdram_dq_31 (
    .pad    (sdram_dq[31]),
    .c2p    (core_sdram_dq_out[31]),
    .c2p_en (core_sdram_dq_oe[3]),
    .p2c    (core_sdram_dq_in[31])
  );

  sg13g2_IOPadOut30mA u_pad_sdram_dqm_3 (
    .c2p (core_sdram_dqm[3]),
    .pad (sdram_dqm[3])
  );

  // WEST EDGE, SOUTH TO NORTH

  sg13g2_IOPadOut30mA u_pad_sdram_clk (
    .c2p (core_sdram_clk),
    .pad (sdram_clk)
  );

  sg13g2_IOPadOut30mA u_pad_sdram_cke (
    .c2p (core_sdram_cke),
    .pad (sdram_cke)
  );

  sg13g2_IOPadOut30mA u_pad_sdram_cs_n (
    .c2p (core_sdram_cs_n),
    .pad (sdram_cs_n)
  );

  sg13g2_IOPadOut30mA u_pad_sdram_ras_n (
    .c2p (core_sdram_ras_n),
    .pad (sdram_ras_n)
  );

  sg13g2_IOPadOut30mA u_pad_sdram_cas_n (
    .c2p (core_sdram_cas_n),
    .pad (sdram_cas_n)
  );

  sg13g2_IOPadOut30mA u_pad_sdram_we_n (
    .c2p (core_sdram_we_n),
    .pad (sdram_we_n)
  );

  sg13g2_IOPadOut30mA u_pad_sdram_ba_0 (
    .c2p (core_sdram_ba[0]),
    .pad (sdram_ba[0])
  );

  sg13g2_IOPadOut30mA u_pad_sdram_ba_1 (
    .c2p (core_sdram_ba[1]),
    .pad (sdram_ba[1])
  );

  sg13g2_IOPadOut30mA u_pad_sdram_a_0 (
    .c2p (core_sdram_a[0]),
    .pad (sdram_a[0])
  );

  sg13g2_IOPadOut30mA u_pad_sdram_a_1 (
    .c2p (core_sdram_a[1]),
    .pad (sdram_a[1])
  );

  sg13g2_IOPadOut30mA u_pad_sdram_a_2 (
    .c2p (core_sdram_a[2]),
    .pad (sdram_a[2])
  );

  sg13g2_IOPadOut30mA u_pad_sdram_a_3 (
    .c2p (core_sdram_a[3]),
    .pad (sdram_a[3])
  );

  sg13g2_IOPadOut30mA u_pad_sdram_a_4 (
    .c2p (core_sdram_a[4]),
    .pad (sdram_a[4])
  );

  sg13g2_IOPadOut30mA u_pad_sdram_a_5 (
    .c2p (core_sdram_a[5]),
    .pad (sdram_a[5])
  );

  sg13g2_IOPadOut30mA u_pad_sdram_a_6 (
    .c2p (core_sdram_a[6]),
    .pad (sdram_a[6])
  );

  sg13g2_IOPadOut30mA u_pad_sdram_a_7 (
    .c2p (core_sdram_a[7]),
    .pad (sdram_a[7])
  );

  sg13g2_IOPadOut30mA u_pad_sdram_a_8 (
    .c2p (core_sdram_a[8]),
    .pad (sdram_a[8])
  );

  sg13g2_IOPadOut30mA u_pad_sdram_a_9 (
    .c2p (core_sdram_a[9]),
    .pad (sdram_a[9])
  );

  sg13g2_IOPadOut30mA u_pad_sdram_a_10 (
    .c2p (core_sdram_a[10]),
    .pad (sdram_a[10])
  );

  sg13g2_IOPadOut30mA u_pad_sdram_a_11 (
    .c2p (core_sdram_a[11]),
    .pad (sdram_a[11])
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w0 ();

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w0 ();

  (* keep *) sg13g2_IOPadVss u_pad_vss_w0 ();

  // NORTH EDGE, WEST TO EAST

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();

  (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();

  sg13g2_IOPadAnalog u_pad_phy_rx_p_0 (
    .pad    (phy_rx_p[0]),
    .padres (serial_rx_p[0])
  );

  sg13g2_IOPadAnalog u_pad_phy_rx_n_0 (
    .pad    (phy_rx_n[0]),
    .padres (serial_rx_n[0])
  );

  sg13g2_IOPadAnalog u_pad_phy_rx_p_1 (
    .pad    (phy_rx_p[1]),
    .padres (serial_rx_p[1])
  );

  sg13g2_IOPadAnalog u_pad_phy_rx_n_1 (
    .pad    (phy_rx_n[1]),
    .padres (serial_rx_n[1])
  );

  sg13g2_IOPadAnalog u_pad_phy_rx_p_2 (
    .pad    (phy_rx_p[2]),
    .padres (serial_rx_p[2])
  );

  sg13g2_IOPadAnalog u_pad_phy_rx_n_2 (
    .pad    (phy_rx_n[2]),
    .padres (serial_rx_n[2])
  );

  sg13g2_IOPadAnalog u_pad_avdd_rx (
    .pad    (AVDD_RX),
    .padres (phy_avdd_rx)
  );

  sg13g2_IOPadAnalog u_pad_avss_rx (
    .pad    (AVSS_RX),
    .padres (phy_avss_rx)
  );

  sg13g2_IOPadAnalog u_pad_avdd_tx (
    .pad    (AVDD_TX),
    .padres (phy_avdd_tx)
  );

  sg13g2_IOPadAnalog u_pad_avss_tx (
    .pad    (AVSS_TX),
    .padres (phy_avss_tx)
  );

  sg13g2_IOPadAnalog u_pad_phy_tx_p_0 (
    .pad    (phy_tx_p[0]),
    .padres (serial_tx_p[0])
  );

  sg13g2_IOPadAnalog u_pad_phy_tx_n_0 (
    .pad    (phy_tx_n[0]),
    .padres (serial_tx_n[0])
  );

  sg13g2_IOPadAnalog u_pad_phy_tx_p_1 (
    .pad    (phy_tx_p[1]),
    .padres (serial_tx_p[1])
  );

  sg13g2_IOPadAnalog u_pad_phy_tx_n_1 (
    .pad    (phy_tx_n[1]),
    .padres (serial_tx_n[1])
  );

  sg13g2_IOPadAnalog u_pad_phy_tx_p_2 (
    .pad    (phy_tx_p[2]),
    .padres (serial_tx_p[2])
  );

  sg13g2_IOPadAnalog u_pad_phy_tx_n_2 (
    .pad    (phy_tx_n[2]),
    .padres (serial_tx_n[2])
  );

  // EAST EDGE, SOUTH TO NORTH

  sg13g2_IOPadIn u_pad_clk_core (
    .pad (clk_core),
    .p2c (core_clk)
  );

  sg13g2_IOPadIn u_pad_genlock_clk (
    .pad (genlock_clk),
    .p2c (core_genlock_clk)
  );

  sg13g2_IOPadIn u_pad_spi_sclk (
    .pad (spi_sclk),
    .p2c (core_spi_sclk)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (core_spi_cs_n)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (core_spi_mosi)
  );

  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .c2p (core_spi_miso),
    .pad (spi_miso)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (core_rst_n)
  );

  sg13g2_IOPadOut16mA u_pad_irq (
    .c2p (core_irq),
    .pad (irq)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (core_test_mode)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (core_scan_en)
  );

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e0 ();

  (* keep *) sg13g2_IOPadVss u_pad_vss_e0 ();

  // SERIAL PHY
  sdi_phy u_phy (
    .RX0_CLK    (phy_rx_clk[0]),
    .RX0_DATA   (phy_rx_data[0]),
    .RX0_LOCKED (phy_rx_locked[0]),
    .RX0_ENABLE (phy_rx_enable[0]),
    .TX0_DATA   (phy_tx_data[0]),
    .TX0_ENABLE (phy_tx_enable[0]),
    .RX1_CLK    (phy_rx_clk[1]),
    .RX1_DATA   (phy_rx_data[1]),
    .RX1_LOCKED (phy_rx_locked[1]),
    .RX1_ENABLE (phy_rx_enable[1]),
    .TX1_DATA   (phy_tx_data[1]),
    .TX1_ENABLE (phy_tx_enable[1]),
    .RX2_CLK    (phy_rx_clk[2]),
    .RX2_DATA   (phy_rx_data[2]),
    .RX2_LOCKED (phy_rx_locked[2]),
    .RX2_ENABLE (phy_rx_enable[2]),
    .TX2_DATA   (phy_tx_data[2]),
    .TX2_ENABLE (phy_tx_enable[2]),
    .TX_CLK     (phy_tx_clk),
    .TX_LOCKED  (phy_tx_locked),
    .REF_CLK    (core_genlock_clk),
    .RX0_P      (serial_rx_p[0]),
    .RX0_N      (serial_rx_n[0]),
    .RX1_P      (serial_rx_p[1]),
    .RX1_N      (serial_rx_n[1]),
    .RX2_P      (serial_rx_p[2]),
    .RX2_N      (serial_rx_n[2]),
    .TX0_P      (serial_tx_p[0]),
    .TX0_N      (serial_tx_n[0]),
    .TX1_P      (serial_tx_p[1]),
    .TX1_N      (serial_tx_n[1]),
    .TX2_P      (serial_tx_p[2]),
    .TX2_N      (serial_tx_n[2]),
    .AVDD_RX    (phy_avdd_rx),
    .AVSS_RX    (phy_avss_rx),
    .AVDD_TX    (phy_avdd_tx),
    .AVSS_TX    (phy_avss_tx)
  );

  // DIGITAL CORE
  fsr_core #(
    .SLOT_ENTRIES (SLOT_ENTRIES)
  ) u_core (
    .clk_core      (core_clk),
    .rst_n         (core_rst_n),
    .test_mode     (core_test_mode),
    .scan_en       (core_scan_en),
    .spi_sclk      (core_spi_sclk),
    .spi_cs_n      (core_spi_cs_n),
    .spi_mosi      (core_spi_mosi),
    .spi_miso      (core_spi_miso),
    .irq           (core_irq),
    .sdram_clk     (core_sdram_clk),
    .sdram_cke     (core_sdram_cke),
    .sdram_cs_n    (core_sdram_cs_n),
    .sdram_ras_n   (core_sdram_ras_n),
    .sdram_cas_n   (core_sdram_cas_n),
    .sdram_we_n    (core_sdram_we_n),
    .sdram_ba      (core_sdram_ba),
    .sdram_a       (core_sdram_a),
    .sdram_dqm     (core_sdram_dqm),
    .sdram_dq_out  (core_sdram_dq_out),
    .sdram_dq_oe   (core_sdram_dq_oe),
    .sdram_dq_in   (core_sdram_dq_in),
    .phy_rx_clk    (phy_rx_clk),
    .phy_rx_data   (phy_rx_data),
    .phy_rx_locked (phy_rx_locked),
    .phy_rx_enable (phy_rx_enable),
    .phy_tx_data   (phy_tx_data),
    .phy_tx_enable (phy_tx_enable),
    .phy_tx_clk    (phy_tx_clk),
    .phy_tx_locked (phy_tx_locked)
  );

endmodule
