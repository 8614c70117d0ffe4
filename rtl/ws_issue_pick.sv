// Issue pick

module ws_issue_pick #(
  parameter int WARPS = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [WARPS*8-1:0]   ready,
  input  logic [WARPS*8-1:0]   busy,
  input  logic                 go,
  output logic [WARPS*8-1:0]   pick,
  output logic                 pick_valid,
  output logic [4:0]           pick_warp,
  output logic [2:0]           pick_split,
  output logic [WARPS*8-1:0]   split_after
);

  // Each pointer is kept as a mask of the entries after the one picked last, so the loop needs no decoder
  logic [31:0]            warp_after_q;
  logic [WARPS-1:0][7:0]  split_after_q;

  // Inclusive prefix OR over 32 bits in five levels
  function automatic logic [31:0] prefix_or32(input logic [31:0] value);
    logic [31:0] result;
    result = value;
    for (int d = 1; d < 32; d = d * 2) begin
      result = result | (result << d);
    end
    return result;
  endfunction

  function automatic logic [7:0] prefix_or8(input logic [7:0] value);
    logic [7:0] result;
    result = value;
    for (int d = 1; d < 8; d = d * 2) begin
      result = result | (result << d);
    end
    return result;
  endfunction

  // Eligible splits and warps
  logic [WARPS-1:0][7:0] eligible;
  logic [31:0]           warp_any;

  always_comb begin
    warp_any = '0;
    for (int w = 0; w < WARPS; w++) begin
      eligible[w] = ready[w*8 +: 8] & ~busy[w*8 +: 8];
      warp_any[w] = eligible[w] != 8'h00;
    end
  end

  // Warp round-robin: the first warp after the last pick, else the first warp
  logic [31:0] warp_high;
  logic [31:0] warp_high_before;
  logic [31:0] warp_all_before;
  logic        warp_use_high;
  logic [31:0] warp_onehot;
  logic [31:0] warp_after_d;

  always_comb begin
    warp_high        = warp_any & warp_after_q;
    warp_high_before = prefix_or32(warp_high) << 1;
    warp_all_before  = prefix_or32(warp_any) << 1;
    warp_use_high    = warp_high != 32'h0;
    warp_onehot      = warp_use_high ? (warp_high & ~warp_high_before) : (warp_any & ~warp_all_before);
    warp_after_d     = warp_use_high ? warp_high_before : warp_all_before;
  end

  // Split round-robin in every warp at once, in parallel with the warp pick
  logic [WARPS-1:0][7:0] split_onehot;
  logic [WARPS-1:0][7:0] split_after_d;

  always_comb begin
    for (int w = 0; w < WARPS; w++) begin
      logic [7:0] high;
      logic [7:0] high_before;
      logic [7:0] all_before;
      high        = eligible[w] & split_after_q[w];
      high_before = prefix_or8(high) << 1;
      all_before  = prefix_or8(eligible[w]) << 1;
      if (high != 8'h00) begin
        split_onehot[w]  = high & ~high_before;
        split_after_d[w] = high_before;
      end else begin
        split_onehot[w]  = eligible[w] & ~all_before;
        split_after_d[w] = all_before;
      end
    end
  end

  // Combine the two picks
  always_comb begin
    for (int w = 0; w < WARPS; w++) begin
      pick[w*8 +: 8] = (go && warp_onehot[w]) ? split_onehot[w] : 8'h00;
    end
  end

  assign pick_valid = go & (warp_any != 32'h0);

  // Move the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      warp_after_q  <= '0;
      split_after_q <= '0;
    end else if (pick_valid) begin
      warp_after_q <= warp_after_d;
      for (int w = 0; w < WARPS; w++) begin
        if (warp_onehot[w]) begin
          split_after_q[w] <= split_after_d[w];
        end
      end
    end
  end

  // Encode the pick for the split RAM read
  always_comb begin
    logic [7:0] split_selected;
    pick_warp      = 5'd0;
    split_selected = 8'h00;
    for (int w = 0; w < WARPS; w++) begin
      if (warp_onehot[w]) begin
        pick_warp = pick_warp | 5'(w);
      end
      split_selected = split_selected | (warp_onehot[w] ? split_onehot[w] : 8'h00);
    end
    pick_split = 3'd0;
    for (int s = 0; s < 8; s++) begin
      if (split_selected[s]) begin
        pick_split = pick_split | 3'(s);
      end
    end
  end

  // Report the pointers as masks, so that the reader counts only the warp it selects
  assign split_after = split_after_q;

endmodule
