module spi_host (
  output logic sclk,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);

  real period_ns = 100.0;
  int  transactions;

  initial begin
    sclk = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
    transactions = 0;
  end

  // Mode 0 with MSB first; MISO is sampled just before each rising edge, where the target launched it a period before
  task automatic transfer(input bit write, input int address, input logic [31:0] write_data,
                          output logic [31:0] read_data, input int bits = 56);
    logic [55:0] frame;
    logic [55:0] received;
    frame = {write, 15'(address), 8'h00, write_data};
    received = '0;
    cs_n = 1'b0;
    #((period_ns / 2.0) * 1ns);
    for (int i = 0; i < bits; i++) begin
      mosi = (i < 56) ? frame[55 - i] : 1'b0;
      #((period_ns / 2.0) * 1ns);
      if (i < 56)
        received[55 - i] = miso;
      sclk = 1'b1;
      #((period_ns / 2.0) * 1ns);
      sclk = 1'b0;
    end
    #((period_ns / 2.0) * 1ns);
    cs_n = 1'b1;
    mosi = 1'b0;
    #(period_ns * 1ns);
    read_data = received[31:0];
    transactions++;
  endtask

  task automatic write_register(input int address, input logic [31:0] data);
    logic [31:0] ignored;
    transfer(1'b1, address, data, ignored);
  endtask

  task automatic read_register(input int address, output logic [31:0] data);
    transfer(1'b0, address, 32'h0, data);
  endtask

  // Select dropped after some bits, as a host does when it aborts
  task automatic abort_after(input int bits);
    logic [31:0] ignored;
    transfer(1'b1, 'h0006, 32'hffff_ffff, ignored, bits);
  endtask

endmodule
