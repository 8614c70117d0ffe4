// Issue scheduler

module ws_sched #(
  parameter int WARPS = 32,
  parameter int SCHED = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_async_n,
  input  logic         scan_en,

  // issue port
  output logic         iss_valid,
  input  logic         iss_ready,
  output logic [4:0]   iss_warp,
  output logic [2:0]   iss_split,
  output logic [29:0]  iss_pc,
  output logic [31:0]  iss_mask,

  // return port
  input  logic         ret_valid,
  input  logic [4:0]   ret_warp,
  input  logic [2:0]   ret_split,
  input  logic [1:0]   ret_kind,
  input  logic [31:0]  ret_mask,
  input  logic [29:0]  ret_next_pc,
  input  logic [31:0]  ret_taken,
  input  logic [29:0]  ret_target,
  input  logic [29:0]  ret_pdom,

  // scoreboard events
  input  logic         sb_stall_valid,
  input  logic [4:0]   sb_stall_warp,
  input  logic [2:0]   sb_stall_split,
  input  logic         sb_release_valid,
  input  logic [4:0]   sb_release_warp,
  input  logic [2:0]   sb_release_split,

  // launch
  input  logic         launch_push,
  input  logic [4:0]   launch_warp,
  input  logic [29:0]  launch_pc,
  input  logic [31:0]  launch_mask,
  output logic         launch_done,

  // control
  input  logic         enable,
  input  logic         tbl_req,
  input  logic [2:0]   tbl_table,
  input  logic [4:0]   tbl_warp,
  input  logic [2:0]   tbl_entry,
  input  logic         tbl_word,
  output logic         tbl_ack,
  output logic [31:0]  tbl_data,
  output logic         count_issue,
  output logic         count_return,
  output logic         count_diverge,
  output logic         count_merge,
  output logic         count_serial,
  output logic         error_valid,
  output logic [3:0]   error_cause,
  output logic [4:0]   error_warp,
  output logic [2:0]   error_split
);

  localparam logic [1:0] KIND_BRANCH = 2'd1;
  localparam logic [1:0] KIND_EXIT   = 2'd2;

  // ------------------------------------------------------------------
  // R0: port registers
  // ------------------------------------------------------------------

  logic         r0_valid;
  logic [4:0]   r0_warp;
  logic [2:0]   r0_split;
  logic [1:0]   r0_kind;
  logic [31:0]  r0_mask;
  logic [29:0]  r0_next_pc;
  logic [31:0]  r0_taken;
  logic [29:0]  r0_target;
  logic [29:0]  r0_pdom;
  logic         r0_clk;

  ws_clock_gate u_r0_gate (
    .clk         (clk),
    .enable      (ret_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (r0_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r0_valid <= 1'b0;
    end else begin
      r0_valid <= ret_valid;
    end
  end

  // Payload flops carry no reset, because every use is qualified by its valid bit
  always_ff @(posedge r0_clk) begin
    r0_warp    <= ret_warp;
    r0_split   <= ret_split;
    r0_kind    <= ret_kind;
    r0_mask    <= ret_mask;
    r0_next_pc <= ret_next_pc;
    r0_taken   <= ret_taken;
    r0_target  <= ret_target;
    r0_pdom    <= ret_pdom;
  end

  // ------------------------------------------------------------------
  // R1: slot state registered ahead, return copied on
  // ------------------------------------------------------------------

  logic         r1_valid;
  logic [4:0]   r1_warp;
  logic [2:0]   r1_split;
  logic [1:0]   r1_kind;
  logic [31:0]  r1_mask;
  logic [29:0]  r1_next_pc;
  logic [31:0]  r1_taken;
  logic [29:0]  r1_target;
  logic [29:0]  r1_pdom;
  logic         r1_clk;

  ws_clock_gate u_r1_gate (
    .clk         (clk),
    .enable      (r0_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (r1_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= r0_valid;
    end
  end

  always_ff @(posedge r1_clk) begin
    r1_warp    <= r0_warp;
    r1_split   <= r0_split;
    r1_kind    <= r0_kind;
    r1_mask    <= r0_mask;
    r1_next_pc <= r0_next_pc;
    r1_taken   <= r0_taken;
    r1_target  <= r0_target;
    r1_pdom    <= r0_pdom;
  end

  // Events are applied in the next cycle
  logic         event_stall_valid;
  logic [4:0]   event_stall_warp;
  logic [2:0]   event_stall_split;
  logic         event_release_valid;
  logic [4:0]   event_release_warp;
  logic [2:0]   event_release_split;
  logic         enable_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_stall_valid   <= 1'b0;
      event_release_valid <= 1'b0;
      enable_q            <= 1'b0;
    end else begin
      event_stall_valid   <= sb_stall_valid;
      event_release_valid <= sb_release_valid;
      enable_q            <= enable;
    end
  end

  always_ff @(posedge clk) begin
    event_stall_warp    <= sb_stall_warp;
    event_stall_split   <= sb_stall_split;
    event_release_warp  <= sb_release_warp;
    event_release_split <= sb_release_split;
  end

  assign count_return = r1_valid;

  // ------------------------------------------------------------------
  // Pass state carried from stage to stage
  // ------------------------------------------------------------------

  // R2 to R3
  logic         r2_valid;
  logic         r2_drain;
  logic [4:0]   r2_warp;
  logic [2:0]   r2_split;
  logic [1:0]   r2_kind;
  logic [31:0]  r2_mask;
  logic [29:0]  r2_next_pc;
  logic [31:0]  r2_taken;
  logic [29:0]  r2_target;
  logic [29:0]  r2_pdom;
  logic         r2_warp_ok;
  logic         r2_plain_target;
  logic         r2_divergent;
  logic         r2_target_at;
  logic         r2_next_at;
  logic         r2_x_valid;
  logic         r2_x_busy;
  logic         r2_holder;
  logic         r2_link_valid;
  logic [2:0]   r2_link;
  logic [7:0]   r2_used;
  logic [31:0]  r2_live;
  logic         r2_fwd_r4;
  logic         r2_fwd_r5;
  logic         r2_dup_r4;
  logic         r2_dup_r5;

  // R3 to R4
  logic         r3_valid;
  logic         r3_apply;
  logic         r3_drain;
  logic         r3_drain_dropped;
  logic         r3_heir_any;
  logic [2:0]   r3_drain_slot;
  logic [4:0]   r3_warp;
  logic [WARPS-1:0] r3_warp_onehot;
  logic [WARPS-1:0] r3_apply_onehot;
  logic [2:0]   r3_split;
  logic [3:0]   r3_cause;
  logic         r3_x_end;
  logic         r3_x_hold;
  logic         r3_holder;
  logic         r3_hold_split_helps;
  logic         r3_x_keep;
  logic         r3_x_merged;
  logic         r3_x_row_we;
  logic [29:0]  r3_x_pc;
  logic [31:0]  r3_x_mask;
  logic         r3_x_link_valid;
  logic [2:0]   r3_x_link;
  logic         r3_n_alloc;
  logic [2:0]   r3_n_split;
  logic         r3_n_defer;
  logic [29:0]  r3_n_pc;
  logic [31:0]  r3_n_mask;
  logic         r3_n_link_valid;
  logic [2:0]   r3_n_link;
  logic         r3_live_we;
  logic [31:0]  r3_live;
  logic         r3_clear_warp;
  logic [7:0]   r3_close;
  logic         r3_phase_set;
  logic [2:0]   r3_phase_slot;
  logic         r3_alloc;
  logic [2:0]   r3_alloc_slot;
  logic         r3_alloc_serial;
  logic         r3_alloc_same_pc;
  logic         r3_alloc_phase;
  logic         r3_alloc_parent_valid;
  logic [2:0]   r3_alloc_parent;
  logic         r3_tag_we;
  logic [2:0]   r3_tag_slot;
  logic [31:0]  r3_tag_data;
  logic         r3_mask_we;
  logic [2:0]   r3_mask_slot;
  logic [63:0]  r3_mask_data;
  logic         r3_orphan;
  logic [2:0]   r3_orphan_parent;
  logic         r3_diverge;
  logic         r3_serial;
  logic [3:0]   r3_chain_releases;
  logic         r3_end_release;

  // table readback, reconvergence side
  logic         tbl_try_reconv;
  logic         tbl_grant_reconv;
  logic [11:0]  tbl_slot_bits;
  logic [63:0]  tbl_row_reconv;

  // R4 copies for the pass two behind
  logic         r4_apply;
  logic         r4_n_alloc;
  logic [2:0]   r4_n_split;

  // ------------------------------------------------------------------
  // Drain
  // ------------------------------------------------------------------

  logic         drain_valid_q;
  logic [4:0]   drain_warp_q;
  logic [2:0]   drain_split_q;
  logic [4:0]   drain_warp_next;
  logic         drain_inflight;
  logic         drain_go;
  logic         keep_for_drain;
  logic         r4_drain;

  // Re-evaluate a drain in a cycle without a return, one pass at a time
  assign drain_inflight = (r2_valid & r2_drain) | (r3_valid & r3_drain) | r4_drain;
  assign drain_go       = ~r1_valid & drain_valid_q & ~drain_inflight;

  // ------------------------------------------------------------------
  // R2: link lookup and macro addresses
  // ------------------------------------------------------------------

  logic         lk_pass;
  logic [4:0]   lk_warp;
  logic [2:0]   lk_split;
  logic         lk_valid;
  logic         lk_busy;
  logic         lk_held;
  logic         lk_holder;
  logic         lk_link_valid;
  logic [2:0]   lk_link;
  logic [7:0]   lk_used;
  logic [31:0]  lk_live;
  logic [31:0]  lk_live_ahead;
  logic         pre_link_valid;
  logic [2:0]   pre_link;

  assign lk_pass  = r1_valid | drain_go;
  assign lk_warp  = r1_valid ? r1_warp : drain_warp_q;
  assign lk_split = r1_valid ? r1_split : drain_split_q;

  // Classify the return while the macros are addressed
  logic [31:0]  lk_taken;
  logic         lk_uniform_taken;
  logic         lk_uniform_fall;
  logic         lk_target_at;
  logic         lk_next_at;
  logic         lk_branch;

  always_comb begin
    lk_taken         = r1_taken & r1_mask;
    lk_uniform_taken = lk_taken == r1_mask;
    lk_uniform_fall  = lk_taken == 32'h0;
    lk_target_at     = r1_target == r1_pdom;
    lk_next_at       = r1_next_pc == r1_pdom;
    lk_branch        = r1_valid && r1_kind == KIND_BRANCH;
  end

  logic r2_clk;

  ws_clock_gate u_r2_gate (
    .clk         (clk),
    .enable      (lk_pass | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (r2_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= lk_pass;
    end
  end

  always_ff @(posedge r2_clk) begin
    r2_drain        <= ~r1_valid;
    r2_warp         <= lk_warp;
    r2_split        <= lk_split;
    r2_kind         <= r1_valid ? r1_kind : KIND_EXIT;
    r2_mask         <= r1_valid ? r1_mask : 32'h0;
    r2_next_pc      <= r1_next_pc;
    r2_taken        <= lk_taken;
    r2_target       <= r1_target;
    r2_pdom         <= r1_pdom;
    r2_warp_ok      <= 32'(lk_warp) < WARPS;
    r2_plain_target <= lk_branch & (lk_uniform_taken | (lk_target_at & lk_next_at & ~lk_uniform_fall));
    r2_divergent    <= lk_branch & ~lk_uniform_taken & ~lk_uniform_fall & ~(lk_target_at & lk_next_at);
    r2_target_at    <= lk_target_at;
    r2_next_at      <= lk_next_at;
    r2_x_valid      <= lk_valid & (r1_valid ? ~lk_held : (lk_held & lk_busy));
    r2_x_busy       <= lk_busy;
    r2_holder       <= lk_holder;
    r2_link_valid   <= pre_link_valid;
    r2_link         <= pre_link;
    r2_used         <= lk_used;
    r2_live         <= lk_live_ahead;
    r2_fwd_r4       <= r2_valid && r2_warp == lk_warp;
    r2_fwd_r5       <= r3_valid && r3_warp == lk_warp;
    r2_dup_r4       <= r2_valid && r2_warp == lk_warp && r2_split == lk_split;
    r2_dup_r5       <= r3_valid && r3_warp == lk_warp && r3_split == lk_split;
  end

  // ------------------------------------------------------------------
  // R3: lookup results, forwarding and decision
  // ------------------------------------------------------------------

  logic [7:0]   slot_used;
  logic         link_serial;
  logic         link_phase;
  logic         link_marked;
  logic         link_eq_target;
  logic         link_eq_next;
  logic         link_eq_pdom;
  logic [31:0]  row_pending;
  logic [31:0]  row_recon;
  logic [7:0]   arr_close;
  logic [2:0]   arr_slot;
  logic         arr_release;
  logic         arr_restart;
  logic         arr_pending_we;
  logic [63:0]  arr_pending_row;
  logic [29:0]  arr_pc;
  logic [31:0]  arr_split_mask;
  logic         arr_link_valid;
  logic [2:0]   arr_link;
  logic         arr_merge;
  logic         arr_orphan;
  logic [3:0]   arr_chain_releases;
  logic         slot_free_now;

  // Older passes of the warp: R4 now, and R4 one cycle ago
  logic         busy_now;
  logic [31:0]  live_after;
  logic [7:0]   split_used;
  logic         exit_pass;
  logic         apply;

  always_comb begin
    busy_now = r2_x_busy & ~(r2_dup_r4 & r3_apply) & ~(r2_dup_r5 & r4_apply);

    // Free means free at R2 and not taken by either older pass
    split_used = r2_used;
    if (r2_fwd_r4 && r3_apply && r3_n_alloc) begin
      split_used[r3_n_split] = 1'b1;
    end
    if (r2_fwd_r5 && r4_n_alloc) begin
      split_used[r4_n_split] = 1'b1;
    end

    exit_pass  = r2_drain | (r2_kind == KIND_EXIT);
    live_after = exit_pass ? (r2_live & ~r2_mask) : r2_live;

    // Apply a drain to its kept split, and a return to a valid, busy split of a known kind
    if (r2_drain) begin
      apply = r2_valid & r2_x_valid;
    end else begin
      apply = r2_valid & r2_warp_ok & r2_x_valid & busy_now & (r2_kind != 2'd3);
    end
  end

  // Forward the live updates of the passes in R3 and R4 while the younger
  // pass is still in R2, so that its R3 decision starts from a flip-flop
  always_comb begin
    if (r2_valid && r2_warp == lk_warp && apply && exit_pass) begin
      lk_live_ahead = live_after;
    end else if (r3_valid && r3_warp == lk_warp && r3_apply && r3_live_we) begin
      lk_live_ahead = r3_live;
    end else begin
      lk_live_ahead = lk_live;
    end
  end

  ws_reconv #(
    .WARPS (WARPS)
  ) u_reconv (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .lk_valid               (lk_pass),
    .lk_early               (r1_valid | drain_valid_q),
    .lk_warp                (lk_warp),
    .lk_link_valid          (pre_link_valid),
    .lk_link                (pre_link),
    .pre_warp               (r0_valid ? r0_warp : drain_warp_next),
    .cmp_fwd_r4             (r2_fwd_r4),
    .cmp_fwd_r5             (r2_fwd_r5),
    .cmp_link_valid         (r2_link_valid),
    .cmp_link               (r2_link),
    .cmp_next_pc            (r2_next_pc),
    .cmp_target             (r2_target),
    .cmp_pdom               (r2_pdom),
    .cmp_mask               (r2_mask),
    .cmp_live               (live_after),
    .slot_used              (slot_used),
    .link_serial            (link_serial),
    .link_phase             (link_phase),
    .link_marked            (link_marked),
    .link_eq_target         (link_eq_target),
    .link_eq_next           (link_eq_next),
    .link_eq_pdom           (link_eq_pdom),
    .row_pending            (row_pending),
    .row_recon              (row_recon),
    .arr_close              (arr_close),
    .arr_slot               (arr_slot),
    .arr_release            (arr_release),
    .arr_restart            (arr_restart),
    .arr_pending_we         (arr_pending_we),
    .arr_pending_row        (arr_pending_row),
    .arr_pc                 (arr_pc),
    .arr_split_mask         (arr_split_mask),
    .arr_link_valid         (arr_link_valid),
    .arr_link               (arr_link),
    .arr_merge              (arr_merge),
    .arr_orphan             (arr_orphan),
    .arr_chain_releases     (arr_chain_releases),
    .cmd_valid              (r3_apply),
    .cmd_warp               (r3_warp),
    .cmd_warp_onehot        (r3_warp_onehot),
    .slot_free_now          (slot_free_now),
    .cmd_close              (r3_close),
    .cmd_clear_warp         (r3_clear_warp),
    .cmd_phase_set          (r3_phase_set),
    .cmd_phase_slot         (r3_phase_slot),
    .cmd_alloc              (r3_alloc),
    .cmd_alloc_slot         (r3_alloc_slot),
    .cmd_alloc_serial       (r3_alloc_serial),
    .cmd_alloc_same_pc      (r3_alloc_same_pc),
    .cmd_alloc_phase        (r3_alloc_phase),
    .cmd_alloc_parent_valid (r3_alloc_parent_valid),
    .cmd_alloc_parent       (r3_alloc_parent),
    .cmd_drain_set          (keep_for_drain),
    .cmd_drain_set_slot     (r3_orphan_parent),
    .cmd_drain_clear        (r3_valid & r3_drain & ~r3_drain_dropped),
    .cmd_drain_clear_slot   (r3_drain_slot),
    .cmd_tag_we             (r3_apply & r3_tag_we),
    .cmd_tag_slot           (r3_tag_slot),
    .cmd_tag_data           ({14'h0, r3_tag_data}),
    .cmd_mask_we            (r3_apply & r3_mask_we),
    .cmd_mask_slot          (r3_mask_slot),
    .cmd_mask_data          (r3_mask_data),
    .tbl_try                (tbl_try_reconv),
    .tbl_table              (tbl_table),
    .tbl_warp               (tbl_warp),
    .tbl_entry              (tbl_entry),
    .tbl_grant              (tbl_grant_reconv),
    .tbl_slot_bits          (tbl_slot_bits),
    .tbl_row                (tbl_row_reconv)
  );

  // Divergent branch
  logic         div_hold;
  logic         div_hold_split_helps;
  logic [29:0]  div_x_pc;
  logic [31:0]  div_x_mask;
  logic         div_x_link_valid;
  logic [2:0]   div_x_link;
  logic         div_n_alloc;
  logic [2:0]   div_n_split;
  logic         div_n_defer;
  logic [29:0]  div_n_pc;
  logic [31:0]  div_n_mask;
  logic         div_n_link_valid;
  logic [2:0]   div_n_link;
  logic         div_alloc;
  logic [2:0]   div_alloc_slot;
  logic         div_alloc_serial;
  logic         div_alloc_same_pc;
  logic         div_alloc_phase;
  logic         div_alloc_parent_valid;
  logic [2:0]   div_alloc_parent;
  logic         div_tag_we;
  logic [31:0]  div_tag_data;
  logic         div_mask_we;
  logic [2:0]   div_mask_slot;
  logic [63:0]  div_mask_data;
  logic         defer_full;

  ws_diverge u_diverge (
    .split_ram          (r2_split[2]),
    .mask               (r2_mask),
    .taken              (r2_taken),
    .target             (r2_target),
    .next_pc            (r2_next_pc),
    .pdom               (r2_pdom),
    .target_at_pdom     (r2_target_at),
    .next_at_pdom       (r2_next_at),
    .link_valid         (r2_link_valid),
    .link               (r2_link),
    .link_serial        (link_serial),
    .link_phase         (link_phase),
    .link_same_pdom     (link_eq_pdom),
    .link_pending       (row_pending),
    .link_recon         (row_recon),
    .split_used         (split_used),
    .slot_used          (r2_holder ? slot_used : 8'hFF),
    .defer_busy         (defer_full | (r3_apply & r3_n_alloc & r3_n_defer)),
    .hold               (div_hold),
    .hold_split_helps   (div_hold_split_helps),
    .x_pc               (div_x_pc),
    .x_mask             (div_x_mask),
    .x_link_valid       (div_x_link_valid),
    .x_link             (div_x_link),
    .n_alloc            (div_n_alloc),
    .n_split            (div_n_split),
    .n_defer            (div_n_defer),
    .n_pc               (div_n_pc),
    .n_mask             (div_n_mask),
    .n_link_valid       (div_n_link_valid),
    .n_link             (div_n_link),
    .alloc              (div_alloc),
    .alloc_slot         (div_alloc_slot),
    .alloc_serial       (div_alloc_serial),
    .alloc_same_pc      (div_alloc_same_pc),
    .alloc_phase        (div_alloc_phase),
    .alloc_parent_valid (div_alloc_parent_valid),
    .alloc_parent       (div_alloc_parent),
    .tag_we             (div_tag_we),
    .tag_data           (div_tag_data),
    .mask_we            (div_mask_we),
    .mask_slot          (div_mask_slot),
    .mask_data          (div_mask_data)
  );

  // Decision
  logic         dc_x_end;
  logic         dc_x_hold;
  logic         dc_x_keep;
  logic         dc_x_merged;
  logic [29:0]  dc_x_pc;
  logic [31:0]  dc_x_mask;
  logic         dc_x_split_mask;
  logic [31:0]  dc_x_early_mask;
  logic         dc_x_link_valid;
  logic [2:0]   dc_x_link;
  logic         dc_n_alloc;
  logic         dc_clear_warp;
  logic [7:0]   dc_close;
  logic         dc_phase_set;
  logic         dc_alloc;
  logic         dc_tag_we;
  logic         dc_mask_we;
  logic [2:0]   dc_mask_slot;
  logic [63:0]  dc_mask_data;
  logic         dc_orphan;
  logic         dc_diverge;
  logic [3:0]   dc_chain_releases;
  logic         dc_end_release;
  logic [3:0]   dc_cause;
  logic         drain_dropped;
  logic         arrive;
  logic         heir_any;

  always_comb begin
    // Drop a drain whose slot has closed or lost its mark, and free its kept split as an exit would
    drain_dropped = r2_drain & ~link_marked;

    // Plain return, or the next PC of a uniform branch, at the linked slot's pdom
    arrive = r2_link_valid & ~drain_dropped &
             (exit_pass | (!r2_divergent && (r2_plain_target ? link_eq_target : link_eq_next)));

    dc_x_end        = 1'b0;
    dc_x_hold       = 1'b0;
    dc_x_keep       = 1'b0;
    dc_x_merged     = 1'b0;
    dc_x_pc         = r2_plain_target ? r2_target : r2_next_pc;
    dc_x_link_valid = r2_link_valid;
    dc_x_link       = r2_link;
    dc_n_alloc      = 1'b0;
    dc_clear_warp   = 1'b0;
    dc_close        = 8'h00;
    dc_phase_set    = 1'b0;
    dc_alloc        = 1'b0;
    dc_tag_we       = 1'b0;
    dc_mask_we      = 1'b0;
    dc_mask_slot    = arr_slot;
    dc_mask_data    = arr_pending_row;
    dc_orphan       = 1'b0;
    dc_diverge      = 1'b0;
    dc_chain_releases = 4'd0;
    dc_end_release    = 1'b0;

    if (exit_pass && live_after == 32'h0) begin
      // Last threads gone: free the whole warp
      dc_x_end      = 1'b1;
      dc_clear_warp = 1'b1;
    end else if (r2_divergent) begin
      dc_diverge      = ~div_hold;
      dc_x_hold       = div_hold;
      dc_x_keep       = ~div_hold;
      dc_x_pc         = div_x_pc;
      dc_x_link_valid = div_x_link_valid;
      dc_x_link       = div_x_link;
      dc_n_alloc      = div_n_alloc;
      dc_alloc        = div_alloc;
      dc_tag_we       = div_tag_we;
      dc_mask_we      = div_mask_we;
      dc_mask_slot    = div_mask_slot;
      dc_mask_data    = div_mask_data;
    end else if (arrive) begin
      dc_close          = arr_close;
      dc_chain_releases = arr_chain_releases;
      dc_end_release    = arr_release;
      dc_mask_we        = arr_pending_we;
      if (arr_restart) begin
        // Second side of a serial slot
        dc_x_keep       = 1'b1;
        dc_x_pc         = arr_pc;
        dc_x_link_valid = 1'b1;
        dc_x_link       = arr_slot;
        dc_phase_set    = 1'b1;
      end else if (arr_merge) begin
        // Merged split into the row of the split that arrived last
        dc_x_keep       = 1'b1;
        dc_x_merged     = 1'b1;
        dc_x_pc         = arr_pc;
        dc_x_link_valid = arr_link_valid;
        dc_x_link       = arr_link;
      end else begin
        dc_x_end  = 1'b1;
        dc_orphan = arr_orphan;
      end
    end else if (exit_pass) begin
      dc_x_end = 1'b1;
    end else begin
      dc_x_keep = 1'b1;
    end

    // Select the split's mask by the arrival last, because the arrival and its
    // mask come from the tag RAMs late in the cycle
    dc_x_split_mask = !dc_clear_warp && !r2_divergent && arrive && (arr_restart || arr_merge);
    dc_x_early_mask = (!dc_clear_warp && r2_divergent) ? div_x_mask : r2_mask;
    dc_x_mask       = dc_x_split_mask ? arr_split_mask : dc_x_early_mask;

    // A dropped drain, or a release that no thread is left in and that raises no cause 6, ends the
    // split below no open slot, so a token that it holds goes to any valid split of the warp
    heir_any = drain_dropped | (arrive & !r2_divergent & !dc_clear_warp & arr_release & ~arr_merge & ~arr_orphan);

    // Dropped returns
    dc_cause = 4'd0;
    if (r2_valid && !r2_drain) begin
      if (!r2_warp_ok) begin
        dc_cause = 4'd2;
      end else if (!(r2_x_valid && busy_now)) begin
        dc_cause = 4'd1;
      end else if (r2_kind == 2'd3) begin
        dc_cause = 4'd3;
      end
    end
  end

  // Decode the pass warp a stage early, so that R4 selects its rows without a compare
  logic [WARPS-1:0] r2_warp_onehot;

  always_comb begin
    for (int w = 0; w < WARPS; w++) begin
      r2_warp_onehot[w] = r2_warp == 5'(w);
    end
  end

  // Register the decision
  logic r3_clk;

  ws_clock_gate u_r3_gate (
    .clk         (clk),
    .enable      (r2_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (r3_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r3_valid <= 1'b0;
      r3_apply <= 1'b0;
    end else begin
      r3_valid <= r2_valid;
      r3_apply <= apply;
    end
  end

  // Keep the applied warp's one-hot on the free clock, because it must clear when R2 is empty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r3_apply_onehot <= '0;
    end else begin
      r3_apply_onehot <= apply ? r2_warp_onehot : '0;
    end
  end

  always_ff @(posedge r3_clk) begin
    r3_drain              <= r2_drain;
    r3_drain_dropped      <= drain_dropped;
    r3_heir_any           <= heir_any;
    r3_drain_slot         <= r2_link;
    r3_warp               <= r2_warp;
    r3_warp_onehot        <= r2_warp_onehot;
    r3_split              <= r2_split;
    r3_cause              <= dc_cause;
    r3_x_end              <= dc_x_end;
    r3_x_hold             <= dc_x_hold;
    r3_holder             <= r2_holder;
    r3_hold_split_helps   <= div_hold_split_helps;
    r3_x_keep             <= dc_x_keep;
    r3_x_merged           <= dc_x_merged;
    r3_x_row_we           <= dc_x_keep;
    r3_x_pc               <= dc_x_pc;
    r3_x_mask             <= dc_x_mask;
    r3_x_link_valid       <= dc_x_link_valid;
    r3_x_link             <= dc_x_link;
    r3_n_alloc            <= dc_n_alloc;
    r3_n_split            <= div_n_split;
    r3_n_defer            <= div_n_defer;
    r3_n_pc               <= div_n_pc;
    r3_n_mask             <= div_n_mask;
    r3_n_link_valid       <= div_n_link_valid;
    r3_n_link             <= div_n_link;
    r3_live_we            <= exit_pass;
    r3_live               <= live_after;
    r3_clear_warp         <= dc_clear_warp;
    r3_close              <= dc_close;
    r3_phase_set          <= dc_phase_set;
    r3_phase_slot         <= arr_slot;
    r3_alloc              <= dc_alloc;
    r3_alloc_slot         <= div_alloc_slot;
    r3_alloc_serial       <= div_alloc_serial;
    r3_alloc_same_pc      <= div_alloc_same_pc;
    r3_alloc_phase        <= div_alloc_phase;
    r3_alloc_parent_valid <= div_alloc_parent_valid;
    r3_alloc_parent       <= div_alloc_parent;
    r3_tag_we             <= dc_tag_we;
    r3_tag_slot           <= div_alloc_slot;
    r3_tag_data           <= div_tag_data;
    r3_mask_we            <= dc_mask_we;
    r3_mask_slot          <= dc_mask_slot;
    r3_mask_data          <= dc_mask_data;
    r3_orphan             <= dc_orphan;
    r3_orphan_parent      <= arr_link;
    r3_diverge            <= dc_diverge;
    r3_serial             <= div_alloc & div_alloc_serial & r2_divergent;
    r3_chain_releases     <= dc_chain_releases;
    r3_end_release        <= dc_end_release;
  end

  // ------------------------------------------------------------------
  // R4: writes and flip-flop updates
  // ------------------------------------------------------------------

  logic       cause5;
  logic [2:0] cause5_split;
  logic       pass_holder;

  // Keep the orphaned split, held and busy, until a drain pass re-evaluates its new link
  assign keep_for_drain = r3_apply & r3_orphan;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r4_apply   <= 1'b0;
      r4_drain   <= 1'b0;
      r4_n_alloc <= 1'b0;
    end else begin
      r4_apply   <= r3_apply;
      r4_drain   <= r3_valid & r3_drain;
      r4_n_alloc <= r3_apply & r3_n_alloc;
    end
  end

  always_ff @(posedge clk) begin
    r4_n_split <= r3_n_split;
  end

  // Errors, one a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= (r3_valid && r3_cause != 4'd0) || cause5 || (r3_apply && r3_orphan);
    end
  end

  always_ff @(posedge clk) begin
    error_warp  <= r3_warp;
    error_split <= cause5 ? cause5_split : r3_split;
    if (r3_valid && r3_cause != 4'd0) begin
      error_cause <= r3_cause;
    end else if (cause5) begin
      error_cause <= 4'd5;
    end else if (r3_apply && r3_orphan) begin
      error_cause <= 4'd6;
    end
  end

  // Queue merges, because a chain can release several slots in one pass
  logic [5:0] merge_backlog_q;
  logic [5:0] merge_add;
  logic       merge_pulse;

  // Add the end slot's release in R4, to keep the adder off the late R3 arrival
  assign merge_add   = r3_apply ? 6'(r3_chain_releases) + 6'(r3_end_release) : 6'd0;
  assign merge_pulse = (merge_backlog_q != 6'd0) | (merge_add != 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_backlog_q <= '0;
      count_merge     <= 1'b0;
      count_diverge   <= 1'b0;
      count_serial    <= 1'b0;
    end else begin
      merge_backlog_q <= merge_backlog_q + merge_add - 6'(merge_pulse);
      count_merge     <= merge_pulse;
      count_diverge   <= r3_apply & r3_diverge;
      count_serial    <= r3_apply & r3_serial;
    end
  end

  // ------------------------------------------------------------------
  // Split table, pick and issue
  // ------------------------------------------------------------------

  logic         tbl_try_split;
  logic         tbl_grant_split;
  logic [63:0]  tbl_flops_split;
  logic [63:0]  tbl_row_split;
  logic         tbl_hold;

  ws_split_table #(
    .WARPS (WARPS)
  ) u_split_table (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst_async_n      (rst_async_n),
    .scan_en          (scan_en),
    .lk_pass          (lk_pass),
    .lk_warp          (lk_warp),
    .lk_split         (lk_split),
    .lk_valid         (lk_valid),
    .lk_busy          (lk_busy),
    .lk_held          (lk_held),
    .lk_holder        (lk_holder),
    .lk_link_valid    (lk_link_valid),
    .lk_link          (lk_link),
    .lk_used          (lk_used),
    .lk_live          (lk_live),
    .pre_valid        (r0_valid),
    .pre_warp         (r0_warp),
    .pre_split        (r0_split),
    .pre_link_valid   (pre_link_valid),
    .pre_link         (pre_link),
    .cmd_apply        (r3_apply),
    .cmd_warp         (r3_warp),
    .cmd_warp_onehot  (r3_warp_onehot),
    .cmd_apply_onehot (r3_apply_onehot),
    .cmd_split        (r3_split),
    .cmd_x_end        (r3_x_end & ~keep_for_drain),
    .cmd_x_hold       (r3_x_hold),
    .cmd_holder       (r3_holder),
    .pass_holder      (pass_holder),
    .cmd_hold_split_helps (r3_hold_split_helps),
    .cmd_slot_free_now    (slot_free_now),
    .cmd_x_keep       (r3_x_keep),
    .cmd_x_kept       (keep_for_drain),
    .cmd_x_merged     (r3_x_merged),
    .cmd_x_row_we     (r3_x_row_we),
    .cmd_x_pc         (r3_x_pc),
    .cmd_x_mask       (r3_x_mask),
    .cmd_x_link_valid (keep_for_drain | r3_x_link_valid),
    .cmd_x_link       (keep_for_drain ? r3_orphan_parent : r3_x_link),
    .cmd_end_slot     (r3_phase_slot),
    .cmd_heir_any     (r3_heir_any),
    .cmd_n_alloc      (r3_n_alloc),
    .cmd_n_split      (r3_n_split),
    .cmd_n_defer      (r3_n_defer),
    .cmd_n_pc         (r3_n_pc),
    .cmd_n_mask       (r3_n_mask),
    .cmd_n_link_valid (r3_n_link_valid),
    .cmd_n_link       (r3_n_link),
    .cmd_live_we      (r3_live_we),
    .cmd_live         (r3_live),
    .cmd_clear_warp   (r3_clear_warp),
    .cmd_slot_free    (r3_close != 8'h00),
    .cause5           (cause5),
    .cause5_split     (cause5_split),
    .drain_valid      (drain_valid_q),
    .drain_warp       (drain_warp_q),
    .drain_split      (drain_split_q),
    .drain_warp_next  (drain_warp_next),
    .stall_valid      (event_stall_valid),
    .stall_warp       (event_stall_warp),
    .stall_split      (event_stall_split),
    .release_valid    (event_release_valid),
    .release_warp     (event_release_warp),
    .release_split    (event_release_split),
    .launch_push      (launch_push),
    .launch_warp      (launch_warp),
    .launch_pc        (launch_pc),
    .launch_mask      (launch_mask),
    .launch_done      (launch_done),
    .pick_enable      (enable_q & ~drain_valid_q & ~drain_inflight & ~tbl_hold),
    .defer_full       (defer_full),
    .iss_valid        (iss_valid),
    .iss_ready        (iss_ready),
    .iss_warp         (iss_warp),
    .iss_split        (iss_split),
    .iss_pc           (iss_pc),
    .iss_mask         (iss_mask),
    .count_issue      (count_issue),
    .tbl_try          (tbl_try_split),
    .tbl_table        (tbl_table),
    .tbl_warp         (tbl_warp),
    .tbl_entry        (tbl_entry),
    .tbl_grant        (tbl_grant_split),
    .tbl_flops        (tbl_flops_split),
    .tbl_row          (tbl_row_split)
  );

  // ------------------------------------------------------------------
  // Table readback
  // ------------------------------------------------------------------

  typedef enum logic [1:0] {
    TBL_IDLE,
    TBL_TRY,
    TBL_DATA,
    TBL_ACK
  } tbl_state_t;

  tbl_state_t   tbl_state_q;
  logic [5:0]   tbl_wait_q;
  logic         tbl_mapped;
  logic         tbl_split_side;
  logic [63:0]  tbl_flops;
  logic [63:0]  tbl_row;
  logic         tbl_flop_table;

  always_comb begin
    tbl_mapped     = (32'(tbl_warp) < WARPS) && (tbl_table <= 3'd5);
    tbl_split_side = (tbl_table == 3'd0) || (tbl_table == 3'd3) || (tbl_table == 3'd5);
    tbl_flop_table = tbl_table >= 3'd3;
    tbl_try_split  = (tbl_state_q == TBL_TRY) && tbl_mapped && tbl_split_side;
    tbl_try_reconv = (tbl_state_q == TBL_TRY) && tbl_mapped && !tbl_split_side;
    tbl_flops      = tbl_split_side ? tbl_flops_split : {52'h0, tbl_slot_bits};
    tbl_row        = tbl_split_side ? tbl_row_split : tbl_row_reconv;
    tbl_hold       = (tbl_state_q == TBL_TRY) && (tbl_wait_q == 6'd32);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_state_q <= TBL_IDLE;
      tbl_wait_q  <= '0;
      tbl_ack     <= 1'b0;
    end else begin
      case (tbl_state_q)
        TBL_IDLE: begin
          tbl_wait_q <= '0;
          if (tbl_req) begin
            tbl_state_q <= TBL_TRY;
          end
        end
        TBL_TRY: begin
          if (!tbl_mapped) begin
            tbl_data    <= 32'h0;
            tbl_ack     <= 1'b1;
            tbl_state_q <= TBL_ACK;
          end else if ((tbl_try_split && tbl_grant_split) || (tbl_try_reconv && tbl_grant_reconv)) begin
            if (tbl_flop_table) begin
              tbl_data    <= tbl_word ? tbl_flops[63:32] : tbl_flops[31:0];
              tbl_ack     <= 1'b1;
              tbl_state_q <= TBL_ACK;
            end else begin
              tbl_state_q <= TBL_DATA;
            end
          end else if (tbl_wait_q != 6'd32) begin
            tbl_wait_q <= tbl_wait_q + 6'd1;
          end
        end
        TBL_DATA: begin
          tbl_data    <= tbl_word ? tbl_row[63:32] : tbl_row[31:0];
          tbl_ack     <= 1'b1;
          tbl_state_q <= TBL_ACK;
        end
        default: begin
          if (!tbl_req) begin
            tbl_ack     <= 1'b0;
            tbl_state_q <= TBL_IDLE;
          end
        end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------

  // One-hot copies of the R4 pass warp
  logic [WARPS-1:0] r3_warp_decoded;

  always_comb begin
    for (int w = 0; w < WARPS; w++) begin
      r3_warp_decoded[w] = r3_warp == 5'(w);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      // The one-hot copies select the same warp as the pass registers
      if (r3_valid) begin
        warp_onehot_matches: assert (r3_warp_onehot == r3_warp_decoded);
      end
      apply_onehot_matches: assert (r3_apply_onehot == (r3_apply ? r3_warp_decoded : '0));

      // A drain pass finds its split still kept, unless an older pass has emptied live and freed the warp
      if (r3_valid && r3_drain && r3_live != 32'h0) begin
        drain_pass_applied: assert (r3_apply);
      end

      // A held branch allocates nothing and writes no row
      if (r3_apply && r3_x_hold) begin
        hold_without_alloc: assert (!r3_n_alloc && !r3_alloc && !r3_x_row_we);
      end

      // Only the token holder opens a slot
      if (r3_apply && r3_alloc) begin
        slot_opened_by_holder: assert (pass_holder);
      end

      // A branch decided for a non-holder never runs serially
      if (r3_apply && r3_alloc && r3_alloc_serial) begin
        serial_only_for_holder: assert (r3_holder);
      end

      // A new serial slot starts in phase 1 exactly when one side is at the pdom
      if (apply && r2_divergent && div_alloc && div_alloc_serial) begin
        serial_phase_from_pdom: assert (div_alloc_phase == (r2_target_at ^ r2_next_at));
      end

      // A same-pdom branch under a serial slot opens a same_pc serial slot, unless it stays in phase 1
      if (apply && r2_divergent && !div_hold && r2_link_valid && link_serial && link_eq_pdom &&
          !(link_phase && (r2_target_at ^ r2_next_at))) begin
        same_pdom_under_serial: assert (div_alloc && div_alloc_serial && div_alloc_same_pc);
      end
    end
  end

`ifndef SYNTHESIS
  // Warps that have raised cause 6 since their launch. Only the token holder
  // releases a slot while the pdoms are consistent; the exit that raises cause
  // 6 and every pass of its warp after it are outside that rule, until the
  // warp ends.
  logic [WARPS-1:0] warp_inconsistent_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      warp_inconsistent_q <= '0;
    end else if (r3_apply) begin
      if (r3_clear_warp) begin
        warp_inconsistent_q[r3_warp] <= 1'b0;
      end
      if (r3_orphan) begin
        warp_inconsistent_q[r3_warp] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (r3_apply && r3_close != 8'h00 && !r3_orphan && !warp_inconsistent_q[r3_warp]) begin
        slot_released_by_holder: assert (pass_holder);
      end
    end
  end

  // Return to eligible: R4 in t+4, so the split kept by R4 is eligible in t+5 (limit t+6)
  localparam int RETURN_TO_ELIGIBLE = 5;
  localparam int RETURN_LIMIT       = 6;

  logic [RETURN_TO_ELIGIBLE-2:0]       accepted_q;
  logic [RETURN_TO_ELIGIBLE-2:0][7:0]  accepted_id_q;

  // Follow every accepted return from the port to R4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_q <= '0;
    end else begin
      accepted_q <= {accepted_q[RETURN_TO_ELIGIBLE-3:0], ret_valid};
    end
    accepted_id_q <= {accepted_id_q[RETURN_TO_ELIGIBLE-3:0], {ret_warp, ret_split}};
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      return_latency_limit: assert (RETURN_TO_ELIGIBLE <= RETURN_LIMIT);

      // Every return accepted in t is the pass in R4 in t+4
      if (accepted_q[RETURN_TO_ELIGIBLE-2]) begin
        return_reaches_r4: assert (r3_valid && !r3_drain && {r3_warp, r3_split} == accepted_id_q[RETURN_TO_ELIGIBLE-2]);
      end

      // A return pass in R4 was accepted in t, four cycles ago
      if (r3_valid && !r3_drain) begin
        return_from_port: assert (accepted_q[RETURN_TO_ELIGIBLE-2]);
      end
    end
  end
`endif

endmodule
