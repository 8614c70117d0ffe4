// Reconvergence lookup and merge

module ws_reconv #(
  parameter int WARPS = 32
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // R2 lookup
  input  logic              lk_valid,
  input  logic              lk_early,
  input  logic [4:0]        lk_warp,
  input  logic              lk_link_valid,
  input  logic [2:0]        lk_link,
  input  logic [4:0]        pre_warp,

  // R3 pass
  input  logic              cmp_fwd_r4,
  input  logic              cmp_fwd_r5,
  input  logic              cmp_link_valid,
  input  logic [2:0]        cmp_link,
  input  logic [29:0]       cmp_next_pc,
  input  logic [29:0]       cmp_target,
  input  logic [29:0]       cmp_pdom,
  input  logic [31:0]       cmp_mask,
  input  logic [31:0]       cmp_live,

  // R3 slot state and compares
  output logic [7:0]        slot_used,
  output logic              link_serial,
  output logic              link_phase,
  output logic              link_marked,
  output logic              link_eq_target,
  output logic              link_eq_next,
  output logic              link_eq_pdom,
  output logic [31:0]       row_pending,
  output logic [31:0]       row_recon,

  // R3 arrival at the linked slot
  output logic [7:0]        arr_close,
  output logic [2:0]        arr_slot,
  output logic              arr_release,
  output logic              arr_restart,
  output logic              arr_pending_we,
  output logic [63:0]       arr_pending_row,
  output logic [29:0]       arr_pc,
  output logic [31:0]       arr_split_mask,
  output logic              arr_link_valid,
  output logic [2:0]        arr_link,
  output logic              arr_merge,
  output logic              arr_orphan,
  output logic [3:0]        arr_chain_releases,

  // R4 slot updates and RAM writes
  input  logic              cmd_valid,
  input  logic [4:0]        cmd_warp,
  input  logic [WARPS-1:0]  cmd_warp_onehot,
  output logic              slot_free_now,
  input  logic [7:0]        cmd_close,
  input  logic              cmd_clear_warp,
  input  logic              cmd_phase_set,
  input  logic [2:0]        cmd_phase_slot,
  input  logic              cmd_alloc,
  input  logic [2:0]        cmd_alloc_slot,
  input  logic              cmd_alloc_serial,
  input  logic              cmd_alloc_same_pc,
  input  logic              cmd_alloc_phase,
  input  logic              cmd_alloc_parent_valid,
  input  logic [2:0]        cmd_alloc_parent,
  input  logic              cmd_drain_set,
  input  logic [2:0]        cmd_drain_set_slot,
  input  logic              cmd_drain_clear,
  input  logic [2:0]        cmd_drain_clear_slot,
  input  logic              cmd_tag_we,
  input  logic [2:0]        cmd_tag_slot,
  input  logic [45:0]       cmd_tag_data,
  input  logic              cmd_mask_we,
  input  logic [2:0]        cmd_mask_slot,
  input  logic [63:0]       cmd_mask_data,

  // table readback
  input  logic              tbl_try,
  input  logic [2:0]        tbl_table,
  input  logic [4:0]        tbl_warp,
  input  logic [2:0]        tbl_entry,
  output logic              tbl_grant,
  output logic [11:0]       tbl_slot_bits,
  output logic [63:0]       tbl_row
);

  localparam int GROUPS = (WARPS + 3) / 4;

  // slot state
  logic [WARPS-1:0][7:0]       valid_q;
  logic [WARPS-1:0][7:0]       serial_q;
  logic [WARPS-1:0][7:0]       same_pc_q;
  logic [WARPS-1:0][7:0]       phase_q;
  logic [WARPS-1:0][7:0]       drain_q;
  logic [WARPS-1:0][7:0]       parent_valid_q;
  logic [WARPS-1:0][7:0][2:0]  parent_q;

  // slot state as it will be after this cycle's R4 update
  logic [WARPS-1:0][7:0]       skip_n;
  logic [WARPS-1:0][7:0]       own_n;
  logic [WARPS-1:0][7:0][2:0]  parent_n;

  // ------------------------------------------------------------------
  // R2: slot state of the warp and the chain of same_pc slots
  // ------------------------------------------------------------------

  logic [4:0]       look_warp;
  logic [7:0]       lk_slot_valid;
  logic [7:0]       lk_slot_drain;
  logic [7:0]       lk_slot_serial;
  logic [7:0]       lk_slot_same_pc;
  logic [7:0]       lk_slot_phase;
  logic [7:0]       lk_slot_parent_valid;
  logic [7:0][2:0]  lk_slot_parent;
  logic [7:0][2:0]  lk_slot_pdom_slot;

  // Select the warp's slots, or those of a table read in a cycle without a
  // pass or a waiting drain. The select comes from flip-flops, because a
  // drain's go signal arrives late and fans out to every slot multiplexer.
  assign look_warp = lk_early ? lk_warp : tbl_warp;

  always_comb begin
    lk_slot_valid        = '0;
    lk_slot_drain        = '0;
    lk_slot_serial       = '0;
    lk_slot_same_pc      = '0;
    lk_slot_phase        = '0;
    lk_slot_parent_valid = '0;
    lk_slot_parent       = '0;
    if (32'(look_warp) < WARPS) begin
      lk_slot_valid        = valid_q[look_warp];
      lk_slot_drain        = drain_q[look_warp];
      lk_slot_serial       = serial_q[look_warp];
      lk_slot_same_pc      = same_pc_q[look_warp];
      lk_slot_phase        = phase_q[look_warp];
      lk_slot_parent_valid = parent_valid_q[look_warp];
      lk_slot_parent       = parent_q[look_warp];
    end
  end

  // Chain walk, used twice: on the slot state registered a cycle ahead for a
  // pass, and on the warp's slot flip-flops for a table read.
  // A same_pc slot in phase 1 releases on any arrival and passes it to its parent.
  // Follow such slots by pointer doubling, so that seven steps cost three mux levels.
  // The pdom of a same_pc slot sits in the tag row of its nearest ancestor that is not same_pc.
  function automatic logic [7:0][2:0] chain_up(input logic [7:0] skip, input logic [7:0][2:0] parent);
    logic [7:0][2:0] up_1, up_2, up_4, up_8;
    for (int k = 0; k < 8; k++) up_1[k] = skip[k] ? parent[k] : 3'(k);
    for (int k = 0; k < 8; k++) up_2[k] = up_1[up_1[k]];
    for (int k = 0; k < 8; k++) up_4[k] = up_2[up_2[k]];
    for (int k = 0; k < 8; k++) up_8[k] = up_4[up_4[k]];
    return up_8;
  endfunction

  function automatic logic [7:0][7:0] chain_path(input logic [7:0] skip, input logic [7:0][2:0] parent);
    logic [7:0][2:0] up_1, up_2, up_4;
    logic [7:0][7:0] path_1, path_2, path_4, path_8;
    for (int k = 0; k < 8; k++) begin
      up_1[k]   = skip[k] ? parent[k] : 3'(k);
      path_1[k] = skip[k] ? 8'(1 << k) : 8'h00;
    end
    for (int k = 0; k < 8; k++) begin
      up_2[k]   = up_1[up_1[k]];
      path_2[k] = path_1[k] | path_1[up_1[k]];
    end
    for (int k = 0; k < 8; k++) begin
      up_4[k]   = up_2[up_2[k]];
      path_4[k] = path_2[k] | path_2[up_2[k]];
    end
    for (int k = 0; k < 8; k++) path_8[k] = path_4[k] | path_4[up_4[k]];
    return path_8;
  endfunction

  function automatic logic [7:0][2:0] chain_own(input logic [7:0] own, input logic [7:0][2:0] parent);
    logic [7:0][2:0] own_1, own_2, own_4, own_8;
    for (int k = 0; k < 8; k++) own_1[k] = own[k] ? parent[k] : 3'(k);
    for (int k = 0; k < 8; k++) own_2[k] = own_1[own_1[k]];
    for (int k = 0; k < 8; k++) own_4[k] = own_2[own_2[k]];
    for (int k = 0; k < 8; k++) own_8[k] = own_4[own_4[k]];
    return own_8;
  endfunction

  // Table read: the chain of the warp's slot flip-flops
  logic [7:0]       tb_skip;
  logic [7:0]       tb_own;

  assign tb_skip           = lk_slot_valid & lk_slot_same_pc & lk_slot_phase & lk_slot_parent_valid;
  assign tb_own            = lk_slot_same_pc & lk_slot_parent_valid;
  assign lk_slot_pdom_slot = chain_own(tb_own, lk_slot_parent);

  // Pass: the chain of the slot state that the pass will see, registered in the
  // cycle before from the next-state values, so that the warp selection is off
  // the path into the mask RAM address. pre_warp is the warp of the next cycle's
  // pass: the returning warp, or else the warp of the next drain.
  logic [7:0]       pre_skip;
  logic [7:0]       pre_own;
  logic [7:0][2:0]  pre_parent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pre_skip   <= '0;
      pre_own    <= '0;
      pre_parent <= '0;
    end else if (32'(pre_warp) < WARPS) begin
      pre_skip   <= skip_n[pre_warp];
      pre_own    <= own_n[pre_warp];
      pre_parent <= parent_n[pre_warp];
    end else begin
      pre_skip   <= '0;
      pre_own    <= '0;
      pre_parent <= '0;
    end
  end

  logic [7:0][2:0]  up_8;
  logic [7:0][7:0]  path_8;
  logic [7:0][2:0]  pre_pdom_slot;

  assign up_8          = chain_up(pre_skip, pre_parent);
  assign path_8        = chain_path(pre_skip, pre_parent);
  assign pre_pdom_slot = chain_own(pre_own, pre_parent);

`ifndef SYNTHESIS
  // The registered state must be the warp's state in every cycle with a pass
  always_ff @(posedge clk) begin
    if (rst_n && lk_valid && 32'(lk_warp) < WARPS) begin
      assert (pre_skip == tb_skip && pre_own == tb_own && pre_parent == lk_slot_parent)
        else $error("ws_reconv: slot state registered ahead differs from warp %0d's", lk_warp);
    end
  end
`endif

  logic [2:0] lk_end;
  logic [7:0] lk_path;
  logic [2:0] lk_top;

  always_comb begin
    lk_end  = lk_link_valid ? up_8[lk_link] : 3'd0;
    lk_path = lk_link_valid ? path_8[lk_link] : 8'h00;
    lk_top  = 3'd0;
    for (int k = 0; k < 8; k++) begin
      if (lk_path[k] && pre_parent[k] == lk_end) begin
        lk_top = 3'(k);
      end
    end
  end

  // Register the lookup for R3
  logic              r2_gate_clk;
  logic [7:0]        r2_slot_valid;
  logic [7:0]        r2_slot_drain;
  logic              r2_link_ended;
  logic [7:0]        r2_slot_ended;
  logic [7:0]        r2_slot_serial;
  logic [7:0]        r2_slot_same_pc;
  logic [7:0]        r2_slot_phase;
  logic [7:0]        r2_slot_parent_valid;
  logic [7:0][2:0]   r2_slot_parent;
  logic [2:0]        r2_end;
  logic [7:0]        r2_path;
  logic [2:0]        r2_top;
  logic [2:0]        r2_link_pdom_slot;
  logic [2:0]        r2_end_pdom_slot;

  ws_clock_gate u_r2_gate (
    .clk         (clk),
    .enable      (lk_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (r2_gate_clk)
  );

  // Note whether the pass in R4 closes or reopens the linked slot, because
  // its update lands after this read of the slot flip-flops
  logic       link_ended_r4;
  logic [7:0] slot_ended_r4;

  assign link_ended_r4 = cmd_valid & (cmd_clear_warp | cmd_close[lk_link] | (cmd_alloc && cmd_alloc_slot == lk_link));

  // The same for every slot, for the parent of the end slot, read again at R3
  // for the pass that is in R4 then
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      slot_ended_r4[k] = cmd_valid & (cmd_clear_warp | cmd_close[k] | (cmd_alloc && cmd_alloc_slot == 3'(k)));
    end
  end

  // The lookup is used only by the pass it was made for, so it carries no reset
  always_ff @(posedge r2_gate_clk) begin
    r2_slot_valid        <= lk_slot_valid;
    r2_slot_drain        <= lk_slot_drain;
    r2_link_ended        <= link_ended_r4;
    r2_slot_ended        <= slot_ended_r4;
    r2_slot_serial       <= lk_slot_serial;
    r2_slot_same_pc      <= lk_slot_same_pc;
    r2_slot_phase        <= lk_slot_phase;
    r2_slot_parent_valid <= lk_slot_parent_valid;
    r2_slot_parent       <= lk_slot_parent;
    r2_end               <= lk_end;
    r2_path              <= lk_path;
    r2_top               <= lk_top;
    r2_link_pdom_slot    <= pre_pdom_slot[lk_link];
    r2_end_pdom_slot     <= pre_pdom_slot[lk_end];
  end

  // ------------------------------------------------------------------
  // Macros
  // ------------------------------------------------------------------

  logic [7:0]        tag_rd_en;
  logic [7:0][45:0]  tag_rd_data;
  logic [7:0]        tag_wr_en;
  logic [1:0]        mask_rd_en;
  logic              mask_rd_clock_en;
  logic [1:0][6:0]   mask_rd_addr;
  logic [1:0][63:0]  mask_rd_data;
  logic [1:0]        mask_wr_en;
  logic [4:0]        tag_rd_addr;
  logic              tbl_tag_go;
  logic              tbl_mask_go;

  // Give the pipeline the read ports, and a table read the idle ones
  always_comb begin
    tag_rd_addr = lk_valid ? lk_warp : tbl_warp;
    for (int k = 0; k < 8; k++) begin
      tag_rd_en[k] = lk_valid | (tbl_tag_go && tbl_entry == 3'(k));
      tag_wr_en[k] = cmd_tag_we && cmd_tag_slot == 3'(k);
    end
    for (int r = 0; r < 2; r++) begin
      if (lk_valid) begin
        mask_rd_en[r]   = lk_link_valid && lk_end[2] == 1'(r);
        mask_rd_addr[r] = {lk_warp, lk_end[1:0]};
      end else begin
        mask_rd_en[r]   = tbl_mask_go && tbl_entry[2] == 1'(r);
        mask_rd_addr[r] = {tbl_warp, tbl_entry[1:0]};
      end
      mask_wr_en[r] = cmd_mask_we && cmd_mask_slot[2] == 1'(r);
    end
  end

  // Open both mask RAM read clocks for any pass or mask table read, from flops
  // only, because the read enable comes at the end of the chain walk
  assign mask_rd_clock_en = lk_early | (tbl_try && tbl_table == 3'd1);

`ifndef SYNTHESIS
  // Every mask RAM read finds its read clock open
  always_ff @(posedge clk) begin
    if (rst_n && mask_rd_en != 2'b00) begin
      mask_read_clock_open: assert (mask_rd_clock_en);
    end
  end
`endif

  ws_ram_32x46 u_rtag_ram0 (
    .clk (clk), .scan_en (scan_en),
    .rd_en (tag_rd_en[0]), .rd_addr (tag_rd_addr), .rd_data (tag_rd_data[0]),
    .wr_en (tag_wr_en[0]), .wr_addr (cmd_warp), .wr_data (cmd_tag_data), .wr_mask ({46{1'b1}})
  );

  ws_ram_32x46 u_rtag_ram1 (
    .clk (clk), .scan_en (scan_en),
    .rd_en (tag_rd_en[1]), .rd_addr (tag_rd_addr), .rd_data (tag_rd_data[1]),
    .wr_en (tag_wr_en[1]), .wr_addr (cmd_warp), .wr_data (cmd_tag_data), .wr_mask ({46{1'b1}})
  );

  ws_ram_32x46 u_rtag_ram2 (
    .clk (clk), .scan_en (scan_en),
    .rd_en (tag_rd_en[2]), .rd_addr (tag_rd_addr), .rd_data (tag_rd_data[2]),
    .wr_en (tag_wr_en[2]), .wr_addr (cmd_warp), .wr_data (cmd_tag_data), .wr_mask ({46{1'b1}})
  );

  ws_ram_32x46 u_rtag_ram3 (
    .clk (clk), .scan_en (scan_en),
    .rd_en (tag_rd_en[3]), .rd_addr (tag_rd_addr), .rd_data (tag_rd_data[3]),
    .wr_en (tag_wr_en[3]), .wr_addr (cmd_warp), .wr_data (cmd_tag_data), .wr_mask ({46{1'b1}})
  );

  ws_ram_32x46 u_rtag_ram4 (
    .clk (clk), .scan_en (scan_en),
    .rd_en (tag_rd_en[4]), .rd_addr (tag_rd_addr), .rd_data (tag_rd_data[4]),
    .wr_en (tag_wr_en[4]), .wr_addr (cmd_warp), .wr_data (cmd_tag_data), .wr_mask ({46{1'b1}})
  );

  ws_ram_32x46 u_rtag_ram5 (
    .clk (clk), .scan_en (scan_en),
    .rd_en (tag_rd_en[5]), .rd_addr (tag_rd_addr), .rd_data (tag_rd_data[5]),
    .wr_en (tag_wr_en[5]), .wr_addr (cmd_warp), .wr_data (cmd_tag_data), .wr_mask ({46{1'b1}})
  );

  ws_ram_32x46 u_rtag_ram6 (
    .clk (clk), .scan_en (scan_en),
    .rd_en (tag_rd_en[6]), .rd_addr (tag_rd_addr), .rd_data (tag_rd_data[6]),
    .wr_en (tag_wr_en[6]), .wr_addr (cmd_warp), .wr_data (cmd_tag_data), .wr_mask ({46{1'b1}})
  );

  ws_ram_32x46 u_rtag_ram7 (
    .clk (clk), .scan_en (scan_en),
    .rd_en (tag_rd_en[7]), .rd_addr (tag_rd_addr), .rd_data (tag_rd_data[7]),
    .wr_en (tag_wr_en[7]), .wr_addr (cmd_warp), .wr_data (cmd_tag_data), .wr_mask ({46{1'b1}})
  );

  ws_ram_128x64 u_rmask_ram0 (
    .clk (clk), .scan_en (scan_en),
    .rd_en (mask_rd_en[0]), .rd_clock_en (mask_rd_clock_en),
    .rd_addr (mask_rd_addr[0]), .rd_data (mask_rd_data[0]),
    .wr_en (mask_wr_en[0]), .wr_addr ({cmd_warp, cmd_mask_slot[1:0]}), .wr_data (cmd_mask_data),
    .wr_mask ({64{1'b1}})
  );

  ws_ram_128x64 u_rmask_ram1 (
    .clk (clk), .scan_en (scan_en),
    .rd_en (mask_rd_en[1]), .rd_clock_en (mask_rd_clock_en),
    .rd_addr (mask_rd_addr[1]), .rd_data (mask_rd_data[1]),
    .wr_en (mask_wr_en[1]), .wr_addr ({cmd_warp, cmd_mask_slot[1:0]}), .wr_data (cmd_mask_data),
    .wr_mask ({64{1'b1}})
  );

  // ------------------------------------------------------------------
  // R3: forwarding around the macros
  // ------------------------------------------------------------------

  // Keep the R4 writes one more cycle for the pass two behind
  logic              r4_gate_clk;
  logic              r4_tag_we;
  logic [2:0]        r4_tag_slot;
  logic [31:0]       r4_tag_data;
  logic              r4_mask_we;
  logic [2:0]        r4_mask_slot;
  logic [63:0]       r4_mask_data;
  logic              r4_alloc;
  logic [2:0]        r4_alloc_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r4_tag_we  <= 1'b0;
      r4_mask_we <= 1'b0;
      r4_alloc   <= 1'b0;
    end else begin
      r4_tag_we  <= cmd_tag_we;
      r4_mask_we <= cmd_mask_we;
      r4_alloc   <= cmd_valid & cmd_alloc;
    end
  end

  ws_clock_gate u_r4_gate (
    .clk         (clk),
    .enable      (cmd_tag_we | cmd_mask_we | cmd_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (r4_gate_clk)
  );

  always_ff @(posedge r4_gate_clk) begin
    r4_tag_slot   <= cmd_tag_slot;
    r4_tag_data   <= cmd_tag_data[31:0];
    r4_mask_slot  <= cmd_mask_slot;
    r4_mask_data  <= cmd_mask_data;
    r4_alloc_slot <= cmd_alloc_slot;
  end

  // Forward both older writes: the R4 write lands after this read, and the R5 write landed in the read cycle,
  // which reads X. Tags are selected first and forwarded last, so that the forward selects stay off the
  // compares and the slot multiplexers.
  logic [7:0]       tag_fwd_r4;
  logic [7:0]       tag_fwd_r5;
  logic [63:0]      row;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      tag_fwd_r4[k] = cmp_fwd_r4 && cmd_tag_we && cmd_tag_slot == 3'(k);
      tag_fwd_r5[k] = cmp_fwd_r5 && r4_tag_we && r4_tag_slot == 3'(k);
    end
    if (cmp_fwd_r4 && cmd_mask_we && cmd_mask_slot == r2_end) begin
      row = cmd_mask_data;
    end else if (cmp_fwd_r5 && r4_mask_we && r4_mask_slot == r2_end) begin
      row = r4_mask_data;
    end else begin
      row = mask_rd_data[r2_end[2]];
    end
  end

  // Free means free at R2 and not taken by either older pass
  always_comb begin
    slot_used = r2_slot_valid;
    if (cmp_fwd_r4 && cmd_valid && cmd_alloc) begin
      slot_used[cmd_alloc_slot] = 1'b1;
    end
    if (cmp_fwd_r5 && r4_alloc) begin
      slot_used[r4_alloc_slot] = 1'b1;
    end
  end

  // Tell a hold in R4 whether a slot of its warp is free by now
  always_comb begin
    slot_free_now = 1'b0;
    for (int w = 0; w < WARPS; w++) begin
      slot_free_now = slot_free_now | (cmd_warp_onehot[w] & (valid_q[w] != 8'hFF));
    end
  end

  // Read one slot's tag row with the older writes forwarded
  function automatic logic [31:0] tag_at(input logic [2:0] slot);
    logic [45:0] word;
    word = tag_rd_data[slot];
    if (tag_fwd_r4[slot]) begin
      return cmd_tag_data[31:0];
    end else if (tag_fwd_r5[slot]) begin
      return r4_tag_data;
    end else begin
      return word[31:0];
    end
  endfunction

  // ------------------------------------------------------------------
  // R3: compares, one per tag and new PC, in parallel
  // ------------------------------------------------------------------

  logic [7:0] eq_target;
  logic [7:0] eq_next;
  logic [7:0] eq_pdom;
  logic [2:0] r4_eq;
  logic [2:0] r5_eq;

  // Compare the macro words and both forwarded words, then select
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [45:0] word;
      word         = tag_rd_data[k];
      eq_target[k] = word[29:0] == cmp_target;
      eq_next[k]   = word[29:0] == cmp_next_pc;
      eq_pdom[k]   = word[29:0] == cmp_pdom;
    end
    r4_eq = {cmd_tag_data[29:0] == cmp_pdom, cmd_tag_data[29:0] == cmp_next_pc, cmd_tag_data[29:0] == cmp_target};
    r5_eq = {r4_tag_data[29:0] == cmp_pdom, r4_tag_data[29:0] == cmp_next_pc, r4_tag_data[29:0] == cmp_target};
  end

  logic [2:0] link_eq;

  always_comb begin
    if (tag_fwd_r4[r2_link_pdom_slot]) begin
      link_eq = r4_eq;
    end else if (tag_fwd_r5[r2_link_pdom_slot]) begin
      link_eq = r5_eq;
    end else begin
      link_eq = {eq_pdom[r2_link_pdom_slot], eq_next[r2_link_pdom_slot], eq_target[r2_link_pdom_slot]};
    end
  end

  // A drain acts only on a slot still open and marked after both older
  // passes: the one now in R4, and the one that was in R4 at the lookup
  logic link_ended_now;

  assign link_ended_now = cmd_valid & (cmd_clear_warp | cmd_close[cmp_link] | (cmd_alloc && cmd_alloc_slot == cmp_link));
  assign link_marked    = r2_slot_valid[cmp_link] & r2_slot_drain[cmp_link] &
                          ~(cmp_fwd_r4 & link_ended_now) & ~(cmp_fwd_r5 & r2_link_ended);

  assign link_serial    = r2_slot_serial[cmp_link];
  assign link_phase     = r2_slot_phase[cmp_link];
  assign link_eq_target = cmp_link_valid & link_eq[0];
  assign link_eq_next   = cmp_link_valid & link_eq[1];
  assign link_eq_pdom   = cmp_link_valid & link_eq[2];
  assign row_pending    = row[31:0];
  assign row_recon      = row[63:32];

  // ------------------------------------------------------------------
  // R3: arrival at the end of the chain
  // ------------------------------------------------------------------

  logic [31:0] arriving;
  logic [31:0] full;
  logic [31:0] pending_left;
  logic [31:0] rest;
  logic        end_serial;
  logic        end_same_pc;
  logic        end_phase;
  logic        concurrent_release;
  logic [31:0] end_pdom;
  logic [31:0] merged;
  logic        merged_any;
  logic [2:0]  end_parent;
  logic        end_parent_open;

  always_comb begin
    end_serial  = r2_slot_serial[r2_end];
    end_same_pc = r2_slot_same_pc[r2_end];
    end_phase   = r2_slot_phase[r2_end];
    end_pdom    = tag_at(r2_end_pdom_slot);

    // Threads that reach the end slot: the split's own, or the live part of the top chain slot's full mask
    arriving = (r2_path != 8'h00) ? (tag_at(r2_top) & cmp_live) : cmp_mask;

    // Concurrent slot
    pending_left       = row[31:0] & ~arriving;
    concurrent_release = (pending_left & cmp_live) == 32'h0;

    // Serial slot: full mask in the mask row, or in the tag row for the same_pc form
    full = end_same_pc ? tag_at(r2_end) : row[31:0];
    rest = full & cmp_live & ~arriving;

    arr_slot        = r2_end;
    arr_restart     = end_serial & ~end_phase & (rest != 32'h0);
    arr_release     = end_serial ? ~arr_restart : concurrent_release;
    arr_pending_we  = ~end_serial & ~concurrent_release;
    arr_pending_row = {row[63:32], pending_left};
    arr_close       = r2_path | (arr_release ? 8'(1 << r2_end) : 8'h00);
    arr_link_valid  = arr_release ? r2_slot_parent_valid[r2_end] : 1'b1;
    arr_link        = arr_release ? r2_slot_parent[r2_end] : r2_end;

    // Merged split at the pdom, or the other side of a serial slot
    merged = end_serial ? (full & cmp_live) : (row[63:32] & cmp_live);
    if (arr_restart) begin
      arr_pc         = row[61:32];
      arr_split_mask = rest;
    end else begin
      arr_pc         = end_pdom[29:0];
      arr_split_mask = merged;
    end

    // Test the merged mask beside the restart, not behind its select. A
    // release never restarts, so it always takes the merged mask.
    merged_any = merged != 32'h0;
    arr_merge  = arr_release & merged_any;

    // A release with no thread left whose parent still waits: the parent is
    // open after both older passes, as for the link of a drain
    end_parent      = r2_slot_parent[r2_end];
    end_parent_open = r2_slot_parent_valid[r2_end] & r2_slot_valid[end_parent] &
                      ~(cmp_fwd_r4 & slot_ended_r4[end_parent]) & ~(cmp_fwd_r5 & r2_slot_ended[end_parent]);
    arr_orphan = arr_release & ~merged_any & end_parent_open & (cmp_live != 32'h0);

    // Count the chain's releases apart from the end slot's, which comes late
    arr_chain_releases = 4'd0;
    for (int k = 0; k < 8; k++) begin
      arr_chain_releases = arr_chain_releases + 4'(r2_path[k]);
    end
  end

  // ------------------------------------------------------------------
  // R4: slot state per group of four warps
  // ------------------------------------------------------------------

  logic [GROUPS-1:0] group_clk;
  logic              cmd_changes;

  assign cmd_changes = cmd_valid & ((cmd_close != 8'h00) | cmd_clear_warp | cmd_phase_set | cmd_alloc |
                                    cmd_drain_set | cmd_drain_clear);

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    ws_clock_gate u_gate (
      .clk         (clk),
      .enable      ((cmd_changes && cmd_warp[4:2] == 3'(g)) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (group_clk[g])
    );
  end

  for (genvar w = 0; w < WARPS; w++) begin : g_warp
    logic [7:0]       valid_d;
    logic [7:0]       serial_d;
    logic [7:0]       same_pc_d;
    logic [7:0]       phase_d;
    logic [7:0]       drain_d;
    logic [7:0]       parent_valid_d;
    logic [7:0][2:0]  parent_d;
    logic             hit;

    assign hit = cmd_valid && cmd_warp == 5'(w);

    always_comb begin
      valid_d        = valid_q[w];
      serial_d       = serial_q[w];
      same_pc_d      = same_pc_q[w];
      phase_d        = phase_q[w];
      drain_d        = drain_q[w];
      parent_valid_d = parent_valid_q[w];
      parent_d       = parent_q[w];
      if (hit) begin
        for (int k = 0; k < 8; k++) begin
          // Close released slots, or all of them when live empties. Only valid and drain clear, the rest goes stale.
          if (cmd_clear_warp || cmd_close[k]) begin
            valid_d[k] = 1'b0;
            drain_d[k] = 1'b0;
          end

          // Start the second side of a serial slot
          if (cmd_phase_set && cmd_phase_slot == 3'(k)) begin
            phase_d[k] = 1'b1;
          end

          // Mark or clear a drain
          if (cmd_drain_set && cmd_drain_set_slot == 3'(k)) begin
            drain_d[k] = 1'b1;
          end
          if (cmd_drain_clear && cmd_drain_clear_slot == 3'(k)) begin
            drain_d[k] = 1'b0;
          end

          // Open a new slot
          if (cmd_alloc && cmd_alloc_slot == 3'(k)) begin
            valid_d[k]        = 1'b1;
            serial_d[k]       = cmd_alloc_serial;
            same_pc_d[k]      = cmd_alloc_same_pc;
            phase_d[k]        = cmd_alloc_phase;
            drain_d[k]        = 1'b0;
            parent_valid_d[k] = cmd_alloc_parent_valid;
            parent_d[k]       = cmd_alloc_parent;
          end
        end
      end
    end

    logic [7:0]       valid_r;
    logic [7:0]       serial_r;
    logic [7:0]       same_pc_r;
    logic [7:0]       phase_r;
    logic [7:0]       drain_r;
    logic [7:0]       parent_valid_r;
    logic [7:0][2:0]  parent_r;

    always_ff @(posedge group_clk[w / 4]) begin
      if (!rst_n) begin
        valid_r        <= '0;
        serial_r       <= '0;
        same_pc_r      <= '0;
        phase_r        <= '0;
        drain_r        <= '0;
        parent_valid_r <= '0;
        parent_r       <= '0;
      end else begin
        valid_r        <= valid_d;
        serial_r       <= serial_d;
        same_pc_r      <= same_pc_d;
        phase_r        <= phase_d;
        drain_r        <= drain_d;
        parent_valid_r <= parent_valid_d;
        parent_r       <= parent_d;
      end
    end

    assign skip_n[w]         = valid_d & same_pc_d & phase_d & parent_valid_d;
    assign own_n[w]          = same_pc_d & parent_valid_d;
    assign parent_n[w]       = parent_d;

    assign valid_q[w]        = valid_r;
    assign serial_q[w]       = serial_r;
    assign same_pc_q[w]      = same_pc_r;
    assign phase_q[w]        = phase_r;
    assign drain_q[w]        = drain_r;
    assign parent_valid_q[w] = parent_valid_r;
    assign parent_q[w]       = parent_r;
  end

`ifndef SYNTHESIS
  // A drain mark exists only on an open slot
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int w = 0; w < WARPS; w++) begin
        closed_slot_unmarked: assert ((drain_q[w] & ~valid_q[w]) == 8'h00)
          else $error("ws_reconv: warp %0d has a drain mark on a closed slot (%b, valid %b)", w, drain_q[w], valid_q[w]);
      end
    end
  end
`endif

  // ------------------------------------------------------------------
  // Table readback
  // ------------------------------------------------------------------

  logic tbl_row_written;

  // Wait for a cycle without a pass in R2 and without a write to the row
  always_comb begin
    tbl_row_written = 1'b0;
    if (tbl_table == 3'd1) begin
      tbl_row_written = cmd_mask_we && cmd_mask_slot == tbl_entry && cmd_warp == tbl_warp;
    end
    if (tbl_table == 3'd2) begin
      tbl_row_written = cmd_tag_we && cmd_tag_slot == tbl_entry && cmd_warp == tbl_warp;
    end
    tbl_tag_go  = tbl_try && tbl_table == 3'd2 && !lk_valid && !tbl_row_written;
    tbl_mask_go = tbl_try && tbl_table == 3'd1 && !lk_valid && !tbl_row_written;
    tbl_grant   = tbl_tag_go | tbl_mask_go | (tbl_try && tbl_table == 3'd4 && !lk_early);
  end

  // Read the slot flip-flops through the lookup
  assign tbl_slot_bits = {lk_slot_pdom_slot[tbl_entry], lk_slot_parent[tbl_entry], lk_slot_parent_valid[tbl_entry],
                          lk_slot_drain[tbl_entry], lk_slot_phase[tbl_entry], lk_slot_same_pc[tbl_entry],
                          lk_slot_serial[tbl_entry], lk_slot_valid[tbl_entry]};

  // Return the macro row in the cycle after the grant, while the request is held stable
  assign tbl_row = (tbl_table == 3'd2) ? {18'h0, tag_rd_data[tbl_entry]} : mask_rd_data[tbl_entry[2]];

endmodule
