// Four-state check of the control outputs

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 1.176;
  localparam real FABRIC_PERIOD = 2.5;
  localparam int RETURN_DELAY = 4;
  localparam int CYCLE_LIMIT = 4000;
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;

  // clocks, asynchronous to each other
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  initial begin
    #0.3;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    #0.77;
    forever #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;
  end

  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  // inputs, known from time zero
  logic iss_ready [2];
  logic ret_valid [2];
  logic [4:0] ret_warp [2];
  logic [2:0] ret_split [2];
  logic [1:0] ret_kind [2];
  logic [31:0] ret_mask [2];
  logic [29:0] ret_next_pc [2];
  logic [31:0] ret_taken [2];
  logic [29:0] ret_target [2];
  logic [29:0] ret_pdom [2];
  logic launch_valid = 1'b0;
  logic launch_sched = 1'b0;
  logic [4:0] launch_warp = '0;
  logic [29:0] launch_pc = '0;
  logic [31:0] launch_mask = '0;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic scan_en = 1'b0;
  logic [13:0] scan_in = '0;

  // outputs
  wire iss0_valid;
  wire [4:0] iss0_warp;
  wire [2:0] iss0_split;
  wire [29:0] iss0_pc;
  wire [31:0] iss0_mask;
  wire iss1_valid;
  wire [4:0] iss1_warp;
  wire [2:0] iss1_split;
  wire [29:0] iss1_pc;
  wire [31:0] iss1_mask;
  wire launch_ready;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  wire [13:0] scan_out;

  initial begin
    for (int s = 0; s < 2; s++) begin
      iss_ready[s] = 1'b0;
      ret_valid[s] = 1'b0;
      ret_warp[s] = '0;
      ret_split[s] = '0;
      ret_kind[s] = '0;
      ret_mask[s] = '0;
      ret_next_pc[s] = '0;
      ret_taken[s] = '0;
      ret_target[s] = '0;
      ret_pdom[s] = '0;
    end
  end

  lestes_ws dut (
    .core_clk          (core_clk),
    .fabric_clk        (fabric_clk),
    .core_rst_n        (core_rst_n),
    .fabric_rst_n      (fabric_rst_n),
    .iss0_valid        (iss0_valid),
    .iss0_ready        (iss_ready[0]),
    .iss0_warp         (iss0_warp),
    .iss0_split        (iss0_split),
    .iss0_pc           (iss0_pc),
    .iss0_mask         (iss0_mask),
    .iss1_valid        (iss1_valid),
    .iss1_ready        (iss_ready[1]),
    .iss1_warp         (iss1_warp),
    .iss1_split        (iss1_split),
    .iss1_pc           (iss1_pc),
    .iss1_mask         (iss1_mask),
    .ret0_valid        (ret_valid[0]),
    .ret0_warp         (ret_warp[0]),
    .ret0_split        (ret_split[0]),
    .ret0_kind         (ret_kind[0]),
    .ret0_mask         (ret_mask[0]),
    .ret0_next_pc      (ret_next_pc[0]),
    .ret0_taken        (ret_taken[0]),
    .ret0_target       (ret_target[0]),
    .ret0_pdom         (ret_pdom[0]),
    .ret1_valid        (ret_valid[1]),
    .ret1_warp         (ret_warp[1]),
    .ret1_split        (ret_split[1]),
    .ret1_kind         (ret_kind[1]),
    .ret1_mask         (ret_mask[1]),
    .ret1_next_pc      (ret_next_pc[1]),
    .ret1_taken        (ret_taken[1]),
    .ret1_target       (ret_target[1]),
    .ret1_pdom         (ret_pdom[1]),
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
    .launch_valid      (launch_valid),
    .launch_ready      (launch_ready),
    .launch_sched      (launch_sched),
    .launch_warp       (launch_warp),
    .launch_pc         (launch_pc),
    .launch_mask       (launch_mask),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hburst        (3'd0),
    .ahb_hprot         (4'd3),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hreadyout),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Checked outputs and their unknown counts
  // Every single-bit handshake, valid and response output is checked on
  // every edge of its clock once its domain's reset has ended. The issue
  // payload (warp, split, pc, mask) is qualified by iss*_valid and may be
  // unknown while valid is 0, so it is checked only with valid high.
  // hrdata is checked only when a read's data phase completes.
  localparam int CHECKS = 9;
  string check_name [CHECKS];
  int check_edges [CHECKS];
  int check_unknown [CHECKS];

  initial begin
    check_name[0] = "iss0_valid";
    check_name[1] = "iss1_valid";
    check_name[2] = "launch_ready";
    check_name[3] = "scan_out";
    check_name[4] = "iss0 payload with valid";
    check_name[5] = "iss1 payload with valid";
    check_name[6] = "ahb_hreadyout";
    check_name[7] = "ahb_hresp";
    check_name[8] = "ahb_hrdata on read data";
    for (int i = 0; i < CHECKS; i++) begin
      check_edges[i] = 0;
      check_unknown[i] = 0;
    end
  end

  // Icarus 13 gives $isunknown of some concatenations as 1 with every bit
  // known, so an unknown is found by the reduction XOR instead.
  function automatic logic unknown(input logic [255:0] value);
    return ^value === 1'bx;
  endfunction

  // Count one sample; print the first unknown of each check.
  task automatic sample(input int index, input logic is_unknown, input string value);
    check_edges[index]++;
    if (is_unknown) begin
      if (check_unknown[index] == 0)
        $display("xcheck: %s unknown at %0t: %s", check_name[index], $realtime, value);
      check_unknown[index]++;
    end
  endtask

  logic core_checking = 1'b0;
  logic fabric_checking = 1'b0;

  // Sample at the rising edge, before the edge's own updates, as a flop would.
  always @(posedge core_clk) begin
    if (core_checking) begin
      sample(0, unknown(iss0_valid), $sformatf("%b", iss0_valid));
      sample(1, unknown(iss1_valid), $sformatf("%b", iss1_valid));
      sample(2, unknown(launch_ready), $sformatf("%b", launch_ready));
      sample(3, unknown(scan_out), $sformatf("%b", scan_out));
      if (iss0_valid === 1'b1)
        sample(4, unknown({iss0_warp, iss0_split, iss0_pc, iss0_mask}),
               $sformatf("warp %h split %h pc %h mask %h", iss0_warp, iss0_split, iss0_pc, iss0_mask));
      if (iss1_valid === 1'b1)
        sample(5, unknown({iss1_warp, iss1_split, iss1_pc, iss1_mask}),
               $sformatf("warp %h split %h pc %h mask %h", iss1_warp, iss1_split, iss1_pc, iss1_mask));
    end
  end

  always @(posedge fabric_clk) begin
    if (fabric_checking) begin
      sample(6, unknown(ahb_hreadyout), $sformatf("%b", ahb_hreadyout));
      sample(7, unknown(ahb_hresp), $sformatf("%b", ahb_hresp));
    end
  end

  // resets, then checking from the first edge after each release
  initial begin
    $timeformat(-9, 3, " ns", 0);
    $display("xcheck: resets asserted, every register starts unknown");
    repeat (10) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    $display("xcheck: resets released at %0t", $realtime);
    core_checking = 1'b1;
    fabric_checking = 1'b1;
  end

  // Warp programs
  // A warp starts at 0x100 * (warp + 1), branches at +2 to +10 with half
  // its threads taken, reconverges at +20 and exits at +24.
  function automatic logic [29:0] program_start(input logic [4:0] warp);
    return 30'h100 * (warp + 1);
  endfunction

  // decode, one return queue per scheduler
  logic [4:0] queue_warp [2][64];
  logic [2:0] queue_split [2][64];
  logic [29:0] queue_pc [2][64];
  logic [31:0] queue_mask [2][64];
  int queue_due [2][64];
  int queue_head [2];
  int queue_tail [2];
  int cycle = 0;
  int issues = 0;
  int returns = 0;
  int branches = 0;
  int exits = 0;
  int last_activity = 0;

  initial begin
    for (int s = 0; s < 2; s++) begin
      queue_head[s] = 0;
      queue_tail[s] = 0;
    end
  end

  // Take every issue and queue its return.
  task automatic take_issue(input int s, input logic [4:0] warp, input logic [2:0] split,
                            input logic [29:0] pc, input logic [31:0] mask);
    int slot;
    slot = queue_tail[s] % 64;
    queue_warp[s][slot] = warp;
    queue_split[s][slot] = split;
    queue_pc[s][slot] = pc;
    queue_mask[s][slot] = mask;
    queue_due[s][slot] = cycle + RETURN_DELAY;
    queue_tail[s]++;
    issues++;
    last_activity = cycle;
  endtask

  // Drive one due return of the scheduler, or none.
  task automatic drive_return(input int s);
    int slot;
    logic [29:0] offset;
    ret_valid[s] = 1'b0;
    if (queue_head[s] == queue_tail[s])
      return;
    slot = queue_head[s] % 64;
    if (queue_due[s][slot] > cycle)
      return;
    queue_head[s]++;
    offset = queue_pc[s][slot] - program_start(queue_warp[s][slot]);
    ret_valid[s] = 1'b1;
    ret_warp[s] = queue_warp[s][slot];
    ret_split[s] = queue_split[s][slot];
    ret_mask[s] = queue_mask[s][slot];
    ret_next_pc[s] = queue_pc[s][slot] + 1;
    ret_kind[s] = 2'd0;
    ret_taken[s] = '0;
    ret_target[s] = '0;
    ret_pdom[s] = '0;
    if (offset == 2) begin
      ret_kind[s] = 2'd1;
      ret_taken[s] = queue_mask[s][slot] & 32'h0000_FFFF;
      ret_target[s] = program_start(queue_warp[s][slot]) + 10;
      ret_pdom[s] = program_start(queue_warp[s][slot]) + 20;
      branches++;
    end else if (offset == 24) begin
      ret_kind[s] = 2'd2;
      exits++;
    end
    returns++;
    last_activity = cycle;
  endtask

  // core side of the bench, once a cycle
  always @(posedge core_clk) begin
    cycle++;
    if (core_rst_n) begin
      if (iss0_valid === 1'b1 && iss_ready[0])
        take_issue(0, iss0_warp, iss0_split, iss0_pc, iss0_mask);
      if (iss1_valid === 1'b1 && iss_ready[1])
        take_issue(1, iss1_warp, iss1_split, iss1_pc, iss1_mask);
    end
    #0.1;
    iss_ready[0] = core_rst_n;
    iss_ready[1] = core_rst_n;
    for (int s = 0; s < 2; s++)
      drive_return(s);
  end

  // Launch one warp, waiting for launch_ready.
  task automatic launch(input logic sched, input logic [4:0] warp, input logic [31:0] mask);
    @(posedge core_clk);
    #0.2;
    launch_valid = 1'b1;
    launch_sched = sched;
    launch_warp = warp;
    launch_pc = program_start(warp);
    launch_mask = mask;
    do
      @(posedge core_clk);
    while (launch_ready !== 1'b1);
    #0.2;
    launch_valid = 1'b0;
    $display("xcheck: launched warp %0d on scheduler %0d at %0t", warp, sched, $realtime);
  endtask

  // One AHB-Lite word read, with wait states.
  int reads_done = 0;
  int read_errors = 0;

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data, output logic response);
    @(posedge fabric_clk);
    #0.2;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    do
      @(posedge fabric_clk);
    while (ahb_hreadyout !== 1'b1);
    #0.2;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    do
      @(posedge fabric_clk);
    while (ahb_hreadyout !== 1'b1);
    data = ahb_hrdata;
    response = ahb_hresp;
    sample(8, unknown({data, response}), $sformatf("%h response %b", data, response));
    reads_done++;
    if (response !== 1'b0)
      read_errors++;
  endtask

  // traffic
  initial begin
    logic [31:0] data;
    logic response;
    wait (core_rst_n && fabric_rst_n);

    // a status read right after the release, answered while the core is held off
    ahb_read(ADDR_STATUS, data, response);
    $display("xcheck: STATUS read after the release: %h, response %b", data, response);

    // launches, once the hold-off has passed
    launch(1'b0, 5'd0, 32'hFFFF_FFFF);
    launch(1'b1, 5'd3, 32'hFFFF_FFFF);
    launch(1'b0, 5'd7, 32'h00FF_FF00);
    launch(1'b1, 5'd23, 32'h8000_0001);
    launch(1'b0, 5'd12, 32'h0000_FFFF);

    // status and ID reads during traffic
    ahb_read(ADDR_STATUS, data, response);
    $display("xcheck: STATUS read during traffic: %h, response %b", data, response);
    ahb_read(ADDR_ID, data, response);
    $display("xcheck: ID read: %h, response %b", data, response);

    // run until the warps have exited and the block is idle
    while (cycle - last_activity < 50 && cycle < CYCLE_LIMIT)
      @(posedge core_clk);
    ahb_read(ADDR_STATUS, data, response);
    $display("xcheck: STATUS read at the end: %h, response %b", data, response);
    repeat (4) @(posedge fabric_clk);
    finish;
  end

  // Report each check and the traffic that ran.
  task automatic finish;
    int failed;
    failed = 0;
    $display("xcheck: %0d core cycles, %0d issues, %0d returns, %0d branches, %0d exits, %0d reads",
             cycle, issues, returns, branches, exits, reads_done);
    for (int i = 0; i < CHECKS; i++) begin
      if (check_unknown[i] || check_edges[i] == 0)
        failed++;
      $display("check %-28s %6d samples %6d unknown  %s", check_name[i], check_edges[i], check_unknown[i],
               check_unknown[i] || check_edges[i] == 0 ? "FAIL" : "PASS");
    end
    if (cycle >= CYCLE_LIMIT || exits < 5 || branches < 5 || reads_done < 4) begin
      $display("xcheck: the traffic did not finish: %0d exits and %0d branches of 5, %0d reads of 4",
               exits, branches, reads_done);
      failed++;
    end
    if (failed)
      $display("xcheck: FAIL, %0d problems", failed);
    else
      $display("xcheck: PASS");
    $finish;
  endtask

endmodule
