// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 14;
  parameter int CORE_CHAINS = 13;
  parameter int HISTORY = 8192;

  // shift at 100 MHz on both clocks
  // The fabric clock runs 3 ns behind the core clock, so a flop of the
  // wrong domain in a chain shifts at the wrong time and shows as a slip.
  localparam real PERIOD = 10.0;
  localparam real FABRIC_OFFSET = 3.0;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // other outputs, for the unknown check
  wire iss0_valid;
  wire iss1_valid;
  wire launch_ready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire [4:0] iss0_warp;
  wire [2:0] iss0_split;
  wire [29:0] iss0_pc;
  wire [31:0] iss0_mask;
  wire [4:0] iss1_warp;
  wire [2:0] iss1_split;
  wire [29:0] iss1_pc;
  wire [31:0] iss1_mask;

  initial forever #(PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(FABRIC_OFFSET);
    forever #(PERIOD / 2) fabric_clk = ~fabric_clk;
  end

  // functional inputs held at zero
  lestes_ws dut (
    .core_clk          (core_clk),
    .fabric_clk        (fabric_clk),
    .core_rst_n        (core_rst_n),
    .fabric_rst_n      (fabric_rst_n),
    .iss0_valid        (iss0_valid),
    .iss0_ready        (1'b0),
    .iss0_warp         (iss0_warp),
    .iss0_split        (iss0_split),
    .iss0_pc           (iss0_pc),
    .iss0_mask         (iss0_mask),
    .iss1_valid        (iss1_valid),
    .iss1_ready        (1'b0),
    .iss1_warp         (iss1_warp),
    .iss1_split        (iss1_split),
    .iss1_pc           (iss1_pc),
    .iss1_mask         (iss1_mask),
    .ret0_valid        (1'b0),
    .ret0_warp         (5'd0),
    .ret0_split        (3'd0),
    .ret0_kind         (2'd0),
    .ret0_mask         (32'd0),
    .ret0_next_pc      (30'd0),
    .ret0_taken        (32'd0),
    .ret0_target       (30'd0),
    .ret0_pdom         (30'd0),
    .ret1_valid        (1'b0),
    .ret1_warp         (5'd0),
    .ret1_split        (3'd0),
    .ret1_kind         (2'd0),
    .ret1_mask         (32'd0),
    .ret1_next_pc      (30'd0),
    .ret1_taken        (32'd0),
    .ret1_target       (30'd0),
    .ret1_pdom         (30'd0),
    .sb0_stall_valid   (1'b0),
    .sb0_stall_warp    (5'd0),
    .sb0_stall_split   (3'd0),
    .sb0_release_valid (1'b0),
    .sb0_release_warp  (5'd0),
    .sb0_release_split (3'd0),
    .sb1_stall_valid   (1'b0),
    .sb1_stall_warp    (5'd0),
    .sb1_stall_split   (3'd0),
    .sb1_release_valid (1'b0),
    .sb1_release_warp  (5'd0),
    .sb1_release_split (3'd0),
    .launch_valid      (1'b0),
    .launch_ready      (launch_ready),
    .launch_sched      (1'b0),
    .launch_warp       (5'd0),
    .launch_pc         (30'd0),
    .launch_mask       (32'd0),
    .ahb_hsel          (1'b0),
    .ahb_haddr         (16'd0),
    .ahb_htrans        (2'd0),
    .ahb_hwrite        (1'b0),
    .ahb_hsize         (3'd0),
    .ahb_hburst        (3'd0),
    .ahb_hprot         (4'd0),
    .ahb_hwdata        (32'd0),
    .ahb_hready        (1'b1),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  int length [CHAINS];
  int extra;
  int core_cycles;
  int fabric_cycles;
  bit [HISTORY-1:0] sent [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  logic seen_bad [CHAINS];
  int output_unknowns;
  int output_checked;
  logic core_done = 1'b0;
  logic setup_ok = 1'b1;

  // read the chain lengths
  initial begin
    if (!$value$plusargs("extra=%d", extra))
      extra = 512;
    core_cycles = 0;
    fabric_cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string key;
      int value;
      key = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(key, value))
        value = 0;
      length[chain] = value;
      if (length[chain] < 1) begin
        $display("scan shift: no length for chain %0d", chain);
        setup_ok = 1'b0;
        length[chain] = 1;
      end
      if (chain < CORE_CHAINS && length[chain] > core_cycles)
        core_cycles = length[chain];
      if (chain >= CORE_CHAINS && length[chain] > fabric_cycles)
        fabric_cycles = length[chain];
      checked[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      seen_bad[chain] = 1'b0;
    end
    core_cycles += extra;
    fabric_cycles += extra;
    if (core_cycles > HISTORY || fabric_cycles > HISTORY) begin
      $display("scan shift: %0d cycles exceed the history of %0d", core_cycles, HISTORY);
      setup_ok = 1'b0;
    end
  end

  // Icarus 13 gives $isunknown of some concatenations as 1 with every bit
  // known, so an unknown is found by the reduction XOR instead.
  function automatic logic unknown(input logic [255:0] value);
    return ^value === 1'bx;
  endfunction

  // Next state of a chain's 32-bit xorshift sequence
  function automatic logic [31:0] next_state(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // Compare scan_out[chain] before edge n with the bit sent L edges earlier,
  // inverted once for every flop of the chain.
  task automatic check_chain(input int chain, input int n);
    logic expected;
    if (n < length[chain])
      return;
    expected = sent[chain][n - length[chain]] ^ length[chain][0];
    checked[chain]++;
    if (scan_out[chain] !== expected) begin
      if (unknown(scan_out[chain]))
        unknowns[chain]++;
      else
        mismatches[chain]++;
      if (!seen_bad[chain]) begin
        seen_bad[chain] = 1'b1;
        $display("scan shift: chain %0d shift %0d: scan_out is %b, expected %b", chain, n,
                 scan_out[chain], expected);
      end
    end
  endtask

  // shift one domain's chains
  task automatic shift_domain(input int first, input int last, input int cycles, input bit fabric);
    logic [31:0] state [CHAINS];
    for (int chain = first; chain <= last; chain++)
      state[chain] = 32'h9E37_79B9 ^ (chain * 32'h0101_0101 + 1);
    for (int n = 0; n < cycles; n++) begin
      if (fabric)
        @(negedge fabric_clk);
      else
        @(negedge core_clk);
      for (int chain = first; chain <= last; chain++) begin
        check_chain(chain, n);
        state[chain] = next_state(state[chain]);
        sent[chain][n] = state[chain][31];
        scan_in[chain] = state[chain][31];
      end
      if (n % 256 == 0) begin
        $display("scan shift: %s shift %0d of %0d", fabric ? "fabric_clk" : "core_clk", n, cycles);
        $fflush();
      end
    end
  endtask

  // reset pulse, then shift
  initial begin
    $timeformat(-9, 1, " ns", 0);
    #1;
    $display("scan shift: %0d chains, scan_en high, resets asserted", CHAINS);
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    $display("scan shift: resets released at %0t", $time);
    repeat (4) @(negedge core_clk);
    if (!setup_ok) begin
      $display("scan shift: FAIL, bad settings");
      $finish;
    end
    fork
      begin
        shift_domain(0, CORE_CHAINS - 1, core_cycles, 1'b0);
        core_done = 1'b1;
      end
      shift_domain(CORE_CHAINS, CHAINS - 1, fabric_cycles, 1'b1);
    join
    report;
  end

  // Check the outputs for unknowns once the chains are flushed. The flops
  // of iss0_valid, iss1_valid and launch_ready are cleared asynchronously
  // and stay out of the chains, so in shift they can hold an unknown of
  // their own (iss_valid feeds back into itself). They are only printed.
  initial begin
    output_unknowns = 0;
    output_checked = 0;
    wait (setup_ok && core_rst_n);
    repeat (core_cycles - extra + 4) @(negedge core_clk);
    $display("scan shift: chains flushed at %0t, outputs checked from here", $time);
    while (!core_done) begin
      if (unknown({scan_out, ahb_hreadyout, ahb_hresp, ahb_hrdata, iss0_warp, iss0_split,
                   iss0_pc, iss0_mask, iss1_warp, iss1_split, iss1_pc, iss1_mask})) begin
        if (output_unknowns == 0)
          $display("scan shift: unknown output at %0t: scan_out %b hreadyout %b hresp %b", $time,
                   scan_out, ahb_hreadyout, ahb_hresp);
        output_unknowns++;
      end
      output_checked++;
      @(negedge core_clk);
    end
  end

  task automatic report;
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic good;
      good = mismatches[chain] == 0 && unknowns[chain] == 0 && checked[chain] > 0;
      if (!good)
        failed++;
      $display("chain %2d  %-10s  %5d flops  %5d bits checked  %5d wrong  %5d unknown  %s",
               chain, chain < CORE_CHAINS ? "core_clk" : "fabric_clk", length[chain],
               checked[chain], mismatches[chain], unknowns[chain], good ? "PASS" : "FAIL");
    end
    $display("outputs from chain flops after the flush: %0d cycles checked, %0d unknown",
             output_checked, output_unknowns);
    $display("flops outside the chains at the end, not checked: iss0_valid %b iss1_valid %b launch_ready %b",
             iss0_valid, iss1_valid, launch_ready);
    if (output_unknowns || output_checked == 0)
      failed++;
    if (failed)
      $display("scan shift: FAIL, %0d of %0d checks fail", failed, CHAINS + 1);
    else
      $display("scan shift: PASS, %0d chains", CHAINS);
    $finish;
  endtask

endmodule
