// SPI mode 0 target with a held-data handshake into clk_core.
module spi_target (
  input  logic        sclk,                  // clk_spi after the test clock mux
  input  logic        rst_n_pad,             // raw rst_n
  input  logic        test_mode,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  // REGISTER BUS (clk_core)
  input  logic        clk,
  input  logic        rst_n,
  output logic        bus_valid,             // one cycle per access
  output logic        bus_write,
  output logic [14:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic [31:0] bus_rdata              // for bus_addr, two cycles after bus_valid
);

  localparam logic [5:0] LAST_COMMAND_BIT = 6'd15;
  localparam logic [5:0] LAST_TURN_BIT = 6'd23;
  localparam logic [5:0] LAST_DATA_BIT = 6'd55;
  localparam logic [5:0] TRANSACTION_BITS = 6'd56;

  // SELECT RESET
  // The clock idles outside a transaction, so a synchronized release is not
  // possible. The select holds the bit counter and shift register in reset
  // and its falling edge releases them.
  logic select_rst_n;

  assign select_rst_n = rst_n_pad & (test_mode | ~spi_cs_n);

  // SPI CLOCK DOMAIN
  logic [5:0]  bit_count_q;                  // rising edges since select
  logic [31:0] shift_q;
  logic        write_q;
  logic [14:0] address_q;
  logic        request_q;                    // level, cleared only by the select
  logic        miso_q;
  logic        read_ready;                   // acknowledge, synchronized
  logic [31:0] read_data_q;                  // clk_core, held while acknowledged
  logic        acknowledge_q;

  sync_bit u_acknowledge_sync (
    .clk   (sclk),
    .rst_n (select_rst_n),
    .d     (acknowledge_q),
    .q     (read_ready)
  );

  always_ff @(posedge sclk or negedge select_rst_n) begin
    if (!select_rst_n) begin
      bit_count_q <= '0;
      shift_q <= '0;
      write_q <= 1'b0;
      address_q <= '0;
      request_q <= 1'b0;
      miso_q <= 1'b0;
    end else begin
      if (bit_count_q != TRANSACTION_BITS) begin
        bit_count_q <= bit_count_q + 6'd1;
      end

      // Bits past the 56th are ignored, so write data stays put for the core
      if (bit_count_q == LAST_TURN_BIT && !write_q) begin
        shift_q <= read_ready ? {read_data_q[30:0], spi_mosi} : {31'd0, spi_mosi};
      end else if (bit_count_q < TRANSACTION_BITS) begin
        shift_q <= {shift_q[30:0], spi_mosi};
      end

      // Reads ask after the address, writes after the data
      if (bit_count_q == LAST_COMMAND_BIT) begin
        write_q <= shift_q[14];
        address_q <= {shift_q[13:0], spi_mosi};
        request_q <= ~shift_q[14];
      end else if (bit_count_q == LAST_DATA_BIT && write_q) begin
        request_q <= 1'b1;
      end

      // MISO changes on the rising edge just after the host has sampled it
      if (bit_count_q == LAST_TURN_BIT && !write_q) begin
        miso_q <= read_ready & read_data_q[31];
      end else if (bit_count_q > LAST_TURN_BIT && bit_count_q < LAST_DATA_BIT && !write_q) begin
        miso_q <= shift_q[31];
      end else begin
        miso_q <= 1'b0;
      end
    end
  end

  assign spi_miso = miso_q;

  // CORE CLOCK DOMAIN
  logic        request_seen;
  logic        request_seen_q;
  logic        command_take;
  logic        bus_valid_q;
  logic        bus_write_q;
  logic [14:0] bus_addr_q;
  logic        read_wait_q;
  logic        read_capture_q;

  sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_q),
    .q     (request_seen)
  );

  assign command_take = request_seen & ~request_seen_q;

  // Command, address and write data are held in the SPI domain until the
  // select rises, which the host keeps low for a period after the last bit.
  // The command and address are taken into clk_core, so the deep register
  // decode starts at a core register; write data goes straight to its
  // registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen_q <= 1'b0;
      bus_valid_q <= 1'b0;
      bus_write_q <= 1'b0;
      bus_addr_q <= '0;
      read_wait_q <= 1'b0;
      read_capture_q <= 1'b0;
      read_data_q <= '0;
      acknowledge_q <= 1'b0;
    end else begin
      request_seen_q <= request_seen;
      bus_valid_q <= command_take;
      if (command_take) begin
        bus_write_q <= write_q;
        bus_addr_q <= address_q;
      end
      read_wait_q <= bus_valid_q & ~bus_write_q;
      read_capture_q <= read_wait_q;
      if (read_capture_q) begin
        read_data_q <= bus_rdata;
      end
      acknowledge_q <= request_seen & (acknowledge_q | read_capture_q);
    end
  end

  assign bus_valid = bus_valid_q;
  assign bus_write = bus_write_q;
  assign bus_addr = bus_addr_q;
  assign bus_wdata = shift_q;

endmodule
