// Lestes-WS top

module lestes_ws #(
  parameter int WARPS = 24,
  parameter int SCAN_CHAINS = 14
) (
  // clocks and resets
  input  logic                   core_clk,
  input  logic                   fabric_clk,
  input  logic                   core_rst_n,
  input  logic                   fabric_rst_n,

  // issue, scheduler 0
  output logic                   iss0_valid,
  input  logic                   iss0_ready,
  output logic [4:0]             iss0_warp,
  output logic [2:0]             iss0_split,
  output logic [29:0]            iss0_pc,
  output logic [31:0]            iss0_mask,

  // issue, scheduler 1
  output logic                   iss1_valid,
  input  logic                   iss1_ready,
  output logic [4:0]             iss1_warp,
  output logic [2:0]             iss1_split,
  output logic [29:0]            iss1_pc,
  output logic [31:0]            iss1_mask,

  // return, scheduler 0
  input  logic                   ret0_valid,
  input  logic [4:0]             ret0_warp,
  input  logic [2:0]             ret0_split,
  input  logic [1:0]             ret0_kind,
  input  logic [31:0]            ret0_mask,
  input  logic [29:0]            ret0_next_pc,
  input  logic [31:0]            ret0_taken,
  input  logic [29:0]            ret0_target,
  input  logic [29:0]            ret0_pdom,

  // return, scheduler 1
  input  logic                   ret1_valid,
  input  logic [4:0]             ret1_warp,
  input  logic [2:0]             ret1_split,
  input  logic [1:0]             ret1_kind,
  input  logic [31:0]            ret1_mask,
  input  logic [29:0]            ret1_next_pc,
  input  logic [31:0]            ret1_taken,
  input  logic [29:0]            ret1_target,
  input  logic [29:0]            ret1_pdom,

  // scoreboard events, scheduler 0
  input  logic                   sb0_stall_valid,
  input  logic [4:0]             sb0_stall_warp,
  input  logic [2:0]             sb0_stall_split,
  input  logic                   sb0_release_valid,
  input  logic [4:0]             sb0_release_warp,
  input  logic [2:0]             sb0_release_split,

  // scoreboard events, scheduler 1
  input  logic                   sb1_stall_valid,
  input  logic [4:0]             sb1_stall_warp,
  input  logic [2:0]             sb1_stall_split,
  input  logic                   sb1_release_valid,
  input  logic [4:0]             sb1_release_warp,
  input  logic [2:0]             sb1_release_split,

  // warp launch
  input  logic                   launch_valid,
  output logic                   launch_ready,
  input  logic                   launch_sched,
  input  logic [4:0]             launch_warp,
  input  logic [29:0]            launch_pc,
  input  logic [31:0]            launch_mask,

  // AHB-Lite slave
  input  logic                   ahb_hsel,
  input  logic [15:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [2:0]             ahb_hburst,
  input  logic [3:0]             ahb_hprot,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hresp,

  // scan
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic        core_rst_sync_n;
  logic        fabric_rst_sync_n;

  // launch to the schedulers
  logic        sched0_push;
  logic        sched1_push;
  logic [4:0]  push_warp;
  logic [29:0] push_pc;
  logic [31:0] push_mask;
  logic        sched0_done;
  logic        launch_error_valid;
  logic        launch_error_sched;
  logic [4:0]  launch_error_warp;

  // control of both schedulers
  logic        sched0_enable;
  logic        sched1_enable;
  logic        sched0_tbl_req;
  logic        sched1_tbl_req;
  logic [2:0]  tbl_table;
  logic [4:0]  tbl_warp;
  logic [2:0]  tbl_entry;
  logic        tbl_word;

  // scheduler 0 to control
  logic        sched0_tbl_ack;
  logic [31:0] sched0_tbl_data;
  logic        sched0_count_issue;
  logic        sched0_count_return;
  logic        sched0_count_diverge;
  logic        sched0_count_merge;
  logic        sched0_count_serial;
  logic        sched0_error_valid;
  logic [3:0]  sched0_error_cause;
  logic [4:0]  sched0_error_warp;
  logic [2:0]  sched0_error_split;

  // scheduler 1 side of its register stage
  logic        stage1_push;
  logic [4:0]  stage1_push_warp;
  logic [29:0] stage1_push_pc;
  logic [31:0] stage1_push_mask;
  logic        stage1_enable;
  logic        stage1_tbl_req;
  logic [2:0]  stage1_tbl_table;
  logic [4:0]  stage1_tbl_warp;
  logic [2:0]  stage1_tbl_entry;
  logic        stage1_tbl_word;
  logic        sched1_launch_done;
  logic        sched1_tbl_ack;
  logic [31:0] sched1_tbl_data;
  logic        sched1_count_issue;
  logic        sched1_count_return;
  logic        sched1_count_diverge;
  logic        sched1_count_merge;
  logic        sched1_count_serial;
  logic        sched1_error_valid;
  logic [3:0]  sched1_error_cause;
  logic [4:0]  sched1_error_warp;
  logic [2:0]  sched1_error_split;

  // control side of the register stage
  logic        stage1_done;
  logic        stage1_tbl_ack;
  logic [31:0] stage1_tbl_data;
  logic [4:0]  stage1_count;
  logic        stage1_error_valid;
  logic [3:0]  stage1_error_cause;
  logic [4:0]  stage1_error_warp;
  logic [2:0]  stage1_error_split;
  logic        stage1_launch_error_valid;
  logic [4:0]  stage1_launch_error_warp;

  // Synchronize each reset in its own domain
  ws_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_raw_n (core_rst_n),
    .rst_n     (core_rst_sync_n)
  );

  ws_reset_sync u_fabric_reset (
    .clk       (fabric_clk),
    .rst_raw_n (fabric_rst_n),
    .rst_n     (fabric_rst_sync_n)
  );

  ws_launch #(
    .WARPS (WARPS)
  ) u_launch (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .rst_async_n  (core_rst_n),
    .launch_valid (launch_valid),
    .launch_ready (launch_ready),
    .launch_sched (launch_sched),
    .launch_warp  (launch_warp),
    .launch_pc    (launch_pc),
    .launch_mask  (launch_mask),
    .sched0_push  (sched0_push),
    .sched0_done  (sched0_done),
    .sched1_push  (sched1_push),
    .sched1_done  (stage1_done),
    .push_warp    (push_warp),
    .push_pc      (push_pc),
    .push_mask    (push_mask),
    .error_valid  (launch_error_valid),
    .error_sched  (launch_error_sched),
    .error_warp   (launch_error_warp)
  );

  ws_control #(
    .WARPS (WARPS)
  ) u_control (
    .fabric_clk           (fabric_clk),
    .fabric_rst_n         (fabric_rst_sync_n),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hresp            (ahb_hresp),
    .clk                  (core_clk),
    .rst_n                (core_rst_sync_n),
    .scan_en              (scan_en),
    .sched0_enable        (sched0_enable),
    .sched0_tbl_req       (sched0_tbl_req),
    .sched0_tbl_ack       (sched0_tbl_ack),
    .sched0_tbl_data      (sched0_tbl_data),
    .sched1_enable        (sched1_enable),
    .sched1_tbl_req       (sched1_tbl_req),
    .sched1_tbl_ack       (stage1_tbl_ack),
    .sched1_tbl_data      (stage1_tbl_data),
    .tbl_table            (tbl_table),
    .tbl_warp             (tbl_warp),
    .tbl_entry            (tbl_entry),
    .tbl_word             (tbl_word),
    .sched0_count_issue   (sched0_count_issue),
    .sched0_count_return  (sched0_count_return),
    .sched0_count_diverge (sched0_count_diverge),
    .sched0_count_merge   (sched0_count_merge),
    .sched0_count_serial  (sched0_count_serial),
    .sched0_error_valid   (sched0_error_valid),
    .sched0_error_cause   (sched0_error_cause),
    .sched0_error_warp    (sched0_error_warp),
    .sched0_error_split   (sched0_error_split),
    .sched1_count_issue   (stage1_count[0]),
    .sched1_count_return  (stage1_count[1]),
    .sched1_count_diverge (stage1_count[2]),
    .sched1_count_merge   (stage1_count[3]),
    .sched1_count_serial  (stage1_count[4]),
    .sched1_error_valid   (stage1_error_valid),
    .sched1_error_cause   (stage1_error_cause),
    .sched1_error_warp    (stage1_error_warp),
    .sched1_error_split   (stage1_error_split),
    .launch0_error_valid  (launch_error_valid && !launch_error_sched),
    .launch0_error_warp   (launch_error_warp),
    .launch1_error_valid  (stage1_launch_error_valid),
    .launch1_error_warp   (stage1_launch_error_warp)
  );

  ws_sched #(
    .WARPS (WARPS),
    .SCHED (0)
  ) u_sched0 (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .rst_async_n      (core_rst_n),
    .scan_en          (scan_en),
    .iss_valid        (iss0_valid),
    .iss_ready        (iss0_ready),
    .iss_warp         (iss0_warp),
    .iss_split        (iss0_split),
    .iss_pc           (iss0_pc),
    .iss_mask         (iss0_mask),
    .ret_valid        (ret0_valid),
    .ret_warp         (ret0_warp),
    .ret_split        (ret0_split),
    .ret_kind         (ret0_kind),
    .ret_mask         (ret0_mask),
    .ret_next_pc      (ret0_next_pc),
    .ret_taken        (ret0_taken),
    .ret_target       (ret0_target),
    .ret_pdom         (ret0_pdom),
    .sb_stall_valid   (sb0_stall_valid),
    .sb_stall_warp    (sb0_stall_warp),
    .sb_stall_split   (sb0_stall_split),
    .sb_release_valid (sb0_release_valid),
    .sb_release_warp  (sb0_release_warp),
    .sb_release_split (sb0_release_split),
    .launch_push      (sched0_push),
    .launch_warp      (push_warp),
    .launch_pc        (push_pc),
    .launch_mask      (push_mask),
    .launch_done      (sched0_done),
    .enable           (sched0_enable),
    .tbl_req          (sched0_tbl_req),
    .tbl_table        (tbl_table),
    .tbl_warp         (tbl_warp),
    .tbl_entry        (tbl_entry),
    .tbl_word         (tbl_word),
    .tbl_ack          (sched0_tbl_ack),
    .tbl_data         (sched0_tbl_data),
    .count_issue      (sched0_count_issue),
    .count_return     (sched0_count_return),
    .count_diverge    (sched0_count_diverge),
    .count_merge      (sched0_count_merge),
    .count_serial     (sched0_count_serial),
    .error_valid      (sched0_error_valid),
    .error_cause      (sched0_error_cause),
    .error_warp       (sched0_error_warp),
    .error_split      (sched0_error_split)
  );

  // Register every path to scheduler 1, which sits in the south half
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      stage1_push <= 1'b0;
      stage1_enable <= 1'b1;
      stage1_tbl_req <= 1'b0;
      stage1_launch_error_valid <= 1'b0;
    end else begin
      stage1_push <= sched1_push;
      stage1_enable <= sched1_enable;
      stage1_tbl_req <= sched1_tbl_req;
      stage1_launch_error_valid <= launch_error_valid && launch_error_sched;
    end
  end

  always_ff @(posedge core_clk) begin
    if (sched1_push) begin
      stage1_push_warp <= push_warp;
      stage1_push_pc <= push_pc;
      stage1_push_mask <= push_mask;
    end
    if (sched1_tbl_req && !stage1_tbl_req) begin
      stage1_tbl_table <= tbl_table;
      stage1_tbl_warp <= tbl_warp;
      stage1_tbl_entry <= tbl_entry;
      stage1_tbl_word <= tbl_word;
    end
    if (launch_error_valid && launch_error_sched) begin
      stage1_launch_error_warp <= launch_error_warp;
    end
  end

  ws_sched #(
    .WARPS (WARPS),
    .SCHED (1)
  ) u_sched1 (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .rst_async_n      (core_rst_n),
    .scan_en          (scan_en),
    .iss_valid        (iss1_valid),
    .iss_ready        (iss1_ready),
    .iss_warp         (iss1_warp),
    .iss_split        (iss1_split),
    .iss_pc           (iss1_pc),
    .iss_mask         (iss1_mask),
    .ret_valid        (ret1_valid),
    .ret_warp         (ret1_warp),
    .ret_split        (ret1_split),
    .ret_kind         (ret1_kind),
    .ret_mask         (ret1_mask),
    .ret_next_pc      (ret1_next_pc),
    .ret_taken        (ret1_taken),
    .ret_target       (ret1_target),
    .ret_pdom         (ret1_pdom),
    .sb_stall_valid   (sb1_stall_valid),
    .sb_stall_warp    (sb1_stall_warp),
    .sb_stall_split   (sb1_stall_split),
    .sb_release_valid (sb1_release_valid),
    .sb_release_warp  (sb1_release_warp),
    .sb_release_split (sb1_release_split),
    .launch_push      (stage1_push),
    .launch_warp      (stage1_push_warp),
    .launch_pc        (stage1_push_pc),
    .launch_mask      (stage1_push_mask),
    .launch_done      (sched1_launch_done),
    .enable           (stage1_enable),
    .tbl_req          (stage1_tbl_req),
    .tbl_table        (stage1_tbl_table),
    .tbl_warp         (stage1_tbl_warp),
    .tbl_entry        (stage1_tbl_entry),
    .tbl_word         (stage1_tbl_word),
    .tbl_ack          (sched1_tbl_ack),
    .tbl_data         (sched1_tbl_data),
    .count_issue      (sched1_count_issue),
    .count_return     (sched1_count_return),
    .count_diverge    (sched1_count_diverge),
    .count_merge      (sched1_count_merge),
    .count_serial     (sched1_count_serial),
    .error_valid      (sched1_error_valid),
    .error_cause      (sched1_error_cause),
    .error_warp       (sched1_error_warp),
    .error_split      (sched1_error_split)
  );

  // Register every path back from scheduler 1
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      stage1_done <= 1'b0;
      stage1_tbl_ack <= 1'b0;
      stage1_count <= '0;
      stage1_error_valid <= 1'b0;
    end else begin
      stage1_done <= sched1_launch_done;
      stage1_tbl_ack <= sched1_tbl_ack;
      stage1_count <= {sched1_count_serial, sched1_count_merge, sched1_count_diverge, sched1_count_return,
                       sched1_count_issue};
      stage1_error_valid <= sched1_error_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (sched1_tbl_ack && !stage1_tbl_ack) begin
      stage1_tbl_data <= sched1_tbl_data;
    end
    if (sched1_error_valid) begin
      stage1_error_cause <= sched1_error_cause;
      stage1_error_warp <= sched1_error_warp;
      stage1_error_split <= sched1_error_split;
    end
  end

  // Leave the scan chains to the flow
  assign scan_out = '0;

endmodule
