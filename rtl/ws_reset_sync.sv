// Reset synchronizer

module ws_reset_sync (
  input  logic clk,
  input  logic rst_raw_n,
  output logic rst_n
);

  logic capture_n;

  // Synchronize both edges, because the scan flops have no asynchronous clear
  always_ff @(posedge clk) begin
    capture_n <= rst_raw_n;
    rst_n <= capture_n;
  end

endmodule
