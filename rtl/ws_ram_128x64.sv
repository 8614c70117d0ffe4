// 128x64 two-port RAM

module ws_ram_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic        rd_clock_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask
);

  logic read_clk;
  logic write_clk;

  // Gate the read clock with an early superset of the read enable, which
  // keeps the late read enable off the clock gate's setup
  ws_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rd_clock_en),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  ws_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_en),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wclk      (write_clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  (wr_mask)
  );

endmodule
