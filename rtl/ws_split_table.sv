// Split table and issue

module ws_split_table #(
  parameter int WARPS = 32
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_async_n,
  input  logic              scan_en,

  // R2 lookup
  input  logic              lk_pass,
  input  logic [4:0]        lk_warp,
  input  logic [2:0]        lk_split,
  output logic              lk_valid,
  output logic              lk_busy,
  output logic              lk_held,
  output logic              lk_holder,
  output logic              lk_link_valid,
  output logic [2:0]        lk_link,
  output logic [7:0]        lk_used,
  output logic [31:0]       lk_live,
  input  logic              pre_valid,
  input  logic [4:0]        pre_warp,
  input  logic [2:0]        pre_split,
  output logic              pre_link_valid,
  output logic [2:0]        pre_link,

  // R4 pass
  input  logic              cmd_apply,
  input  logic [4:0]        cmd_warp,
  input  logic [WARPS-1:0]  cmd_warp_onehot,
  input  logic [WARPS-1:0]  cmd_apply_onehot,
  input  logic [2:0]        cmd_split,
  input  logic              cmd_x_end,
  input  logic              cmd_x_hold,
  input  logic              cmd_holder,
  output logic              pass_holder,
  input  logic              cmd_hold_split_helps,
  input  logic              cmd_slot_free_now,
  input  logic              cmd_x_keep,
  input  logic              cmd_x_kept,
  input  logic              cmd_x_merged,
  input  logic              cmd_x_row_we,
  input  logic [29:0]       cmd_x_pc,
  input  logic [31:0]       cmd_x_mask,
  input  logic              cmd_x_link_valid,
  input  logic [2:0]        cmd_x_link,
  input  logic [2:0]        cmd_end_slot,
  input  logic              cmd_heir_any,
  input  logic              cmd_n_alloc,
  input  logic [2:0]        cmd_n_split,
  input  logic              cmd_n_defer,
  input  logic [29:0]       cmd_n_pc,
  input  logic [31:0]       cmd_n_mask,
  input  logic              cmd_n_link_valid,
  input  logic [2:0]        cmd_n_link,
  input  logic              cmd_live_we,
  input  logic [31:0]       cmd_live,
  input  logic              cmd_clear_warp,
  input  logic              cmd_slot_free,
  output logic              cause5,
  output logic [2:0]        cause5_split,

  // split kept for a drain
  output logic              drain_valid,
  output logic [4:0]        drain_warp,
  output logic [2:0]        drain_split,
  output logic [4:0]        drain_warp_next,

  // scoreboard events, one cycle after the port
  input  logic              stall_valid,
  input  logic [4:0]        stall_warp,
  input  logic [2:0]        stall_split,
  input  logic              release_valid,
  input  logic [4:0]        release_warp,
  input  logic [2:0]        release_split,

  // launch
  input  logic              launch_push,
  input  logic [4:0]        launch_warp,
  input  logic [29:0]       launch_pc,
  input  logic [31:0]       launch_mask,
  output logic              launch_done,

  // pick
  input  logic              pick_enable,
  output logic              defer_full,

  // issue port
  output logic              iss_valid,
  input  logic              iss_ready,
  output logic [4:0]        iss_warp,
  output logic [2:0]        iss_split,
  output logic [29:0]       iss_pc,
  output logic [31:0]       iss_mask,
  output logic              count_issue,

  // table readback
  input  logic              tbl_try,
  input  logic [2:0]        tbl_table,
  input  logic [4:0]        tbl_warp,
  input  logic [2:0]        tbl_entry,
  output logic              tbl_grant,
  output logic [63:0]       tbl_flops,
  output logic [63:0]       tbl_row
);

  localparam int GROUPS = (WARPS + 3) / 4;

  // split state
  logic [WARPS-1:0][7:0]       valid_q;
  logic [WARPS-1:0][7:0]       busy_q;
  logic [WARPS-1:0][7:0]       stalled_q;
  logic [WARPS-1:0][7:0]       held_q;
  logic [WARPS-1:0][7:0]       link_valid_q;
  logic [WARPS-1:0][7:0][2:0]  link_q;
  logic [WARPS-1:0][7:0]       parked_q;
  logic [WARPS-1:0][7:0]       inherit_q;
  logic [WARPS-1:0][7:0]       ready_q;

  // warp state
  logic [WARPS-1:0][31:0]      live_q;
  logic [WARPS-1:0]            stuck_q;
  logic [WARPS-1:0]            token_valid_q;
  logic [WARPS-1:0][2:0]       token_q;
  logic                        released_1_q;
  logic [4:0]                  released_1_warp_q;
  logic [2:0]                  released_1_split_q;
  logic                        released_2_q;
  logic [4:0]                  released_2_warp_q;
  logic [2:0]                  released_2_split_q;

  // ------------------------------------------------------------------
  // R2 lookup, which also checks the table reads
  // ------------------------------------------------------------------

  logic [4:0]  look_warp;
  logic [2:0]  look_split;
  logic [9:0]  look_flags;
  logic [2:0]  look_pointer;
  logic [WARPS*8-1:0] split_after;

  assign look_warp  = lk_pass ? lk_warp : tbl_warp;
  assign look_split = lk_pass ? lk_split : tbl_entry;

  // Select the warp's rows once, then the split
  always_comb begin
    logic [7:0]       valid_row;
    logic [7:0]       busy_row;
    logic [7:0]       stalled_row;
    logic [7:0]       held_row;
    logic [7:0]       link_valid_row;
    logic [7:0][2:0]  link_row;
    logic [7:0]       parked_row;
    logic [7:0]       inherit_row;
    logic [7:0]       after_row;
    logic [3:0]       after_count;
    valid_row      = '0;
    busy_row       = '0;
    stalled_row    = '0;
    held_row       = '0;
    link_valid_row = '0;
    link_row       = '0;
    parked_row     = '0;
    inherit_row    = '0;
    after_row      = 8'h7F;
    lk_live        = 32'h0;
    if (32'(look_warp) < WARPS) begin
      valid_row      = valid_q[look_warp];
      busy_row       = busy_q[look_warp];
      stalled_row    = stalled_q[look_warp];
      held_row       = held_q[look_warp];
      link_valid_row = link_valid_q[look_warp];
      link_row       = link_q[look_warp];
      parked_row     = parked_q[look_warp];
      inherit_row    = inherit_q[look_warp];
      after_row      = split_after[look_warp*8 +: 8];
      lk_live        = live_q[look_warp];
    end
    lk_holder  = 1'b0;
    if (32'(look_warp) < WARPS) begin
      lk_holder = token_valid_q[look_warp] && token_q[look_warp] == look_split;
    end
    look_flags = {inherit_row[look_split], parked_row[look_split], link_row[look_split],
                  link_valid_row[look_split], held_row[look_split], stalled_row[look_split],
                  busy_row[look_split], valid_row[look_split]};
    lk_used    = valid_row | parked_row;

    // Count the splits after the last pick to give its number
    after_count = 4'd0;
    for (int s = 0; s < 8; s++) begin
      after_count = after_count + 4'(after_row[s]);
    end
    look_pointer = 3'(4'd7 - after_count);
  end

  assign lk_valid      = look_flags[0];
  assign lk_busy       = look_flags[1];
  assign lk_held       = look_flags[3];
  assign lk_link_valid = look_flags[4];
  assign lk_link       = look_flags[7:5];

  // ------------------------------------------------------------------
  // Split RAM write ports: R4 pass, then deferred row, then launch
  // ------------------------------------------------------------------

  logic        x_we;
  logic        n_we;
  logic [1:0]  pass_port;

  assign x_we = cmd_apply & cmd_x_row_we;
  assign n_we = cmd_apply & cmd_n_alloc & ~cmd_n_defer;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      pass_port[r] = (x_we && cmd_split[2] == 1'(r)) || (n_we && cmd_n_split[2] == 1'(r));
    end
  end

  // Deferred row of a new split in the branching split's own RAM
  logic        defer_valid_q;
  logic [4:0]  defer_warp_q;
  logic [2:0]  defer_split_q;
  logic [29:0] defer_pc_q;
  logic [31:0] defer_mask_q;
  logic [3:0]  defer_wait_q;
  logic        defer_go;
  logic        defer_hold;
  logic        defer_set;
  logic        defer_cancel;

  assign defer_go     = defer_valid_q & ~pass_port[defer_split_q[2]];
  assign defer_set    = cmd_apply & cmd_n_alloc & cmd_n_defer;
  assign defer_cancel = cmd_apply & cmd_clear_warp & (cmd_warp == defer_warp_q);
  assign defer_hold   = defer_valid_q & (defer_wait_q == 4'd8);
  assign defer_full   = defer_valid_q;

  always_ff @(posedge clk) begin
    if (defer_set) begin
      defer_warp_q  <= cmd_warp;
      defer_split_q <= cmd_n_split;
      defer_pc_q    <= cmd_n_pc;
      defer_mask_q  <= cmd_n_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      defer_valid_q <= 1'b0;
      defer_wait_q  <= 4'd0;
    end else if (defer_set) begin
      defer_valid_q <= 1'b1;
      defer_wait_q  <= 4'd0;
    end else if (defer_go || defer_cancel) begin
      defer_valid_q <= 1'b0;
      defer_wait_q  <= 4'd0;
    end else if (defer_valid_q && defer_wait_q != 4'd8) begin
      defer_wait_q <= defer_wait_q + 4'd1;
    end
  end

  // Pending launch
  logic        launch_valid_q;
  logic [4:0]  launch_warp_q;
  logic [29:0] launch_pc_q;
  logic [31:0] launch_mask_q;
  logic        launch_free;
  logic [1:0]  port_idle;
  logic        launch_go;
  logic        launch_ram;

  logic [WARPS-1:0] warp_free;

  always_comb begin
    for (int w = 0; w < WARPS; w++) begin
      warp_free[w] = (live_q[w] == 32'h0) && ((valid_q[w] | parked_q[w]) == 8'h00);
    end
    launch_free = (32'(launch_warp_q) < WARPS) && warp_free[launch_warp_q];
    for (int r = 0; r < 2; r++) begin
      port_idle[r] = !pass_port[r] && !(defer_go && defer_split_q[2] == 1'(r));
    end
    launch_go  = launch_valid_q & launch_free & (port_idle[0] | port_idle[1]);
    launch_ram = ~port_idle[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_valid_q <= 1'b0;
      launch_done    <= 1'b0;
    end else begin
      launch_done <= launch_go;
      if (launch_push) begin
        launch_valid_q <= 1'b1;
      end else if (launch_go) begin
        launch_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch_push) begin
      launch_warp_q <= launch_warp;
      launch_pc_q   <= launch_pc;
      launch_mask_q <= launch_mask;
    end
  end

  // Row data per RAM
  logic [1:0]        ram_wr_en;
  logic [1:0][6:0]   ram_wr_addr;
  logic [1:0][63:0]  ram_wr_data;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      if (x_we && cmd_split[2] == 1'(r)) begin
        ram_wr_en[r]   = 1'b1;
        ram_wr_addr[r] = {cmd_warp, cmd_split[1:0]};
        ram_wr_data[r] = {2'b00, cmd_x_mask, cmd_x_pc};
      end else if (n_we && cmd_n_split[2] == 1'(r)) begin
        ram_wr_en[r]   = 1'b1;
        ram_wr_addr[r] = {cmd_warp, cmd_n_split[1:0]};
        ram_wr_data[r] = {2'b00, cmd_n_mask, cmd_n_pc};
      end else if (defer_go && defer_split_q[2] == 1'(r)) begin
        ram_wr_en[r]   = 1'b1;
        ram_wr_addr[r] = {defer_warp_q, defer_split_q[1:0]};
        ram_wr_data[r] = {2'b00, defer_mask_q, defer_pc_q};
      end else begin
        ram_wr_en[r]   = launch_go && launch_ram == 1'(r);
        ram_wr_addr[r] = {launch_warp_q, 2'b00};
        ram_wr_data[r] = {2'b00, launch_mask_q, launch_pc_q};
      end
    end
  end

  // ------------------------------------------------------------------
  // Split and warp state per group of four warps
  // ------------------------------------------------------------------

  logic [WARPS-1:0][7:0]       valid_d;
  logic [WARPS-1:0][7:0]       stalled_d;
  logic [WARPS-1:0][7:0]       held_d;
  logic [WARPS-1:0][7:0]       link_valid_d;
  logic [WARPS-1:0][7:0][2:0]  link_d;
  logic [WARPS-1:0][7:0]       parked_d;
  logic [WARPS-1:0][7:0]       inherit_d;
  logic [WARPS-1:0][7:0]       ready_d;
  logic [WARPS-1:0][31:0]      live_d;
  logic [WARPS-1:0]            stuck_d;
  logic [WARPS-1:0]            token_valid_d;
  logic [WARPS-1:0][2:0]       token_d;
  logic [WARPS*8-1:0]          pick;

  // Next state of a warp's splits. Instance WARPS takes the row of the R4 pass warp, so that the pass
  // logic is built once, and the other instances see only events and launches.
  logic [WARPS:0][7:0]       in_valid;
  logic [WARPS:0][7:0]       in_busy;
  logic [WARPS:0][7:0]       in_stalled;
  logic [WARPS:0][7:0]       in_held;
  logic [WARPS:0][7:0]       in_link_valid;
  logic [WARPS:0][7:0][2:0]  in_link;
  logic [WARPS:0][7:0]       in_parked;
  logic [WARPS:0][7:0]       in_inherit;
  logic [WARPS:0]            in_stuck;
  logic [WARPS:0]            in_token_valid;
  logic [WARPS:0][2:0]       in_token;
  logic [WARPS:0][7:0]       next_valid;
  logic [WARPS:0][7:0]       next_stalled;
  logic [WARPS:0][7:0]       next_held;
  logic [WARPS:0][7:0]       next_link_valid;
  logic [WARPS:0][7:0][2:0]  next_link;
  logic [WARPS:0][7:0]       next_parked;
  logic [WARPS:0][7:0]       next_inherit;
  logic [WARPS:0][7:0]       next_ready;
  logic [WARPS:0]            next_stuck;
  logic [WARPS:0]            next_cause5;
  logic [WARPS:0]            next_token_valid;
  logic [WARPS:0][2:0]       next_token;
  logic [WARPS:0]            token_lost;
  logic                      pass_warp_ok;

  assign pass_warp_ok = 32'(cmd_warp) < WARPS;

  // Select the rows of every warp, and those of the pass warp once more by its one-hot
  always_comb begin
    for (int w = 0; w < WARPS; w++) begin
      in_valid[w]      = valid_q[w];
      in_busy[w]       = busy_q[w];
      in_stalled[w]    = stalled_q[w];
      in_held[w]       = held_q[w];
      in_link_valid[w] = link_valid_q[w];
      in_link[w]       = link_q[w];
      in_parked[w]     = parked_q[w];
      in_inherit[w]    = inherit_q[w];
      in_stuck[w]      = stuck_q[w];
      in_token_valid[w] = token_valid_q[w];
      in_token[w]       = token_q[w];
    end
    in_valid[WARPS]      = '0;
    in_busy[WARPS]       = '0;
    in_stalled[WARPS]    = '0;
    in_held[WARPS]       = '0;
    in_link_valid[WARPS] = '0;
    in_link[WARPS]       = '0;
    in_parked[WARPS]     = '0;
    in_inherit[WARPS]    = '0;
    in_stuck[WARPS]      = 1'b0;
    in_token_valid[WARPS] = 1'b0;
    in_token[WARPS]       = '0;
    for (int w = 0; w < WARPS; w++) begin
      in_valid[WARPS]      = in_valid[WARPS] | (valid_q[w] & {8{cmd_warp_onehot[w]}});
      in_busy[WARPS]       = in_busy[WARPS] | (busy_q[w] & {8{cmd_warp_onehot[w]}});
      in_stalled[WARPS]    = in_stalled[WARPS] | (stalled_q[w] & {8{cmd_warp_onehot[w]}});
      in_held[WARPS]       = in_held[WARPS] | (held_q[w] & {8{cmd_warp_onehot[w]}});
      in_link_valid[WARPS] = in_link_valid[WARPS] | (link_valid_q[w] & {8{cmd_warp_onehot[w]}});
      in_link[WARPS]       = in_link[WARPS] | (link_q[w] & {24{cmd_warp_onehot[w]}});
      in_parked[WARPS]     = in_parked[WARPS] | (parked_q[w] & {8{cmd_warp_onehot[w]}});
      in_inherit[WARPS]    = in_inherit[WARPS] | (inherit_q[w] & {8{cmd_warp_onehot[w]}});
      in_stuck[WARPS]      = in_stuck[WARPS] | (stuck_q[w] & cmd_warp_onehot[w]);
      in_token_valid[WARPS] = in_token_valid[WARPS] | (token_valid_q[w] & cmd_warp_onehot[w]);
      in_token[WARPS]       = in_token[WARPS] | (token_q[w] & {3{cmd_warp_onehot[w]}});
    end
  end

  // A branch is not held when a slot, or a split where one would do, is free by now. Splits that a
  // release freed in the last two cycles do not count, because the pass could not have seen them.
  // Only the warp of the pass can hold, so look at its row alone.
  // A free slot counts only for the token holder. A split that an older pass gave the token to
  // after its lookup was decided as a non-holder, so it is not held either.
  logic       hold_taken;
  logic       defer_stays;
  logic [7:0] free_seen;
  logic [7:0] usable;
  logic       slot_helps;

  // The own RAM counts once the deferred row goes out in this cycle
  assign defer_stays = defer_valid_q & ~defer_go;

  always_comb begin
    free_seen   = pass_warp_ok ? ~in_valid[WARPS] & ~in_parked[WARPS] : 8'h00;
    pass_holder = in_token_valid[WARPS] && in_token[WARPS] == cmd_split;
    if (released_1_q && released_1_warp_q == cmd_warp) begin
      free_seen[released_1_split_q] = 1'b0;
    end
    if (released_2_q && released_2_warp_q == cmd_warp) begin
      free_seen[released_2_split_q] = 1'b0;
    end
    usable     = free_seen & (cmd_split[2] ? (defer_stays ? 8'h0F : 8'hFF) : (defer_stays ? 8'hF0 : 8'hFF));
    slot_helps = pass_holder && (!cmd_holder || cmd_slot_free_now);
    hold_taken = cmd_x_hold && !slot_helps && !(cmd_hold_split_helps && usable != 8'h00);
  end

  for (genvar i = 0; i <= WARPS; i++) begin : g_next
    logic       hit;
    logic [4:0] row_warp;
    logic       launch_hit;
    logic [7:0] x_here;
    logic [7:0] n_here;
    logic [7:0] stall_hit;
    logic [7:0] release_hit;
    logic [7:0] stalled_e;
    logic [7:0] parked_e;
    logic [7:0] held_e;
    logic       x_parks;
    logic       x_stalled;
    logic       x_inherit;
    logic       freed;
    logic       parked_after;
    logic       blocked;
    logic       holder_ends;
    logic       holder_linked;
    logic [7:0] heirs;
    logic [7:0] heir;

    if (i == WARPS) begin : g_pass
      assign hit      = cmd_apply;
      assign row_warp = cmd_warp;
    end else begin : g_idle
      assign hit      = 1'b0;
      assign row_warp = 5'(i);
    end

    assign launch_hit = launch_go && launch_warp_q == row_warp;

    always_comb begin
      for (int s = 0; s < 8; s++) begin
        x_here[s]      = hit && cmd_split == 3'(s);
        n_here[s]      = hit && cmd_n_alloc && cmd_n_split == 3'(s);
        stall_hit[s]   = stall_valid && stall_warp == row_warp && stall_split == 3'(s) && in_valid[i][s];
        release_hit[s] = release_valid && release_warp == row_warp && release_split == 3'(s);
      end

      // Events first: a stall and a release together leave the split stalled
      stalled_e = stall_hit | (in_stalled[i] & ~release_hit);
      parked_e  = in_parked[i] & ~release_hit;

      x_stalled = (stalled_e & x_here) != 8'h00;
      x_inherit = (in_inherit[i] & x_here) != 8'h00;
      x_parks   = cmd_x_end & x_stalled;

      // Held clears when a slot or split of the warp frees, and on every deferred row write
      freed = (hit && (cmd_slot_free || cmd_clear_warp || (cmd_x_end && !x_parks))) ||
              ((in_parked[i] & release_hit) != 8'h00) || defer_go;

      // A split kept for a drain is held and busy, and stays held until its drain pass
      held_e = in_held[i];
      if (freed && !in_stuck[i]) begin
        held_e = in_held[i] & in_busy[i];
      end

      next_valid[i]      = in_valid[i];
      next_stalled[i]    = stalled_e;
      next_held[i]       = held_e;
      next_link_valid[i] = in_link_valid[i];
      next_link[i]       = in_link[i];
      next_parked[i]     = parked_e;
      next_inherit[i]    = in_inherit[i];

      for (int s = 0; s < 8; s++) begin
        // Pass on the returning split
        if (x_here[s]) begin
          if (cmd_x_end) begin
            next_valid[i][s]      = 1'b0;
            next_parked[i][s]     = stalled_e[s];
            next_held[i][s]       = 1'b0;
            next_link_valid[i][s] = 1'b0;
            next_link[i][s]       = 3'd0;
            next_inherit[i][s]    = 1'b0;
          end
          if (cmd_x_keep) begin
            next_held[i][s]       = 1'b0;
            next_link_valid[i][s] = cmd_x_link_valid;
            next_link[i][s]       = cmd_x_link;
          end
          if (cmd_x_hold) begin
            next_held[i][s] = hold_taken;
          end
          if (cmd_x_kept) begin
            next_held[i][s]       = 1'b1;
            next_link_valid[i][s] = cmd_x_link_valid;
            next_link[i][s]       = cmd_x_link;
          end
        end

        // New split of a divergent branch
        if (n_here[s]) begin
          next_valid[i][s]      = 1'b1;
          next_stalled[i][s]    = 1'b0;
          next_held[i][s]       = 1'b0;
          next_link_valid[i][s] = cmd_n_link_valid;
          next_link[i][s]       = cmd_n_link;
          next_parked[i][s]     = 1'b0;
          next_inherit[i][s]    = x_stalled | x_inherit;
        end

        // Live mask emptied: every split ends, and the exiting one parks if stalled
        if (hit && cmd_clear_warp && in_valid[i][s]) begin
          next_valid[i][s]      = 1'b0;
          next_parked[i][s]     = x_here[s] & stalled_e[s];
          next_held[i][s]       = 1'b0;
          next_link_valid[i][s] = 1'b0;
          next_link[i][s]       = 3'd0;
          next_inherit[i][s]    = 1'b0;
        end

        // Launch into split 0 or 4
        if (launch_hit && s == (launch_ram ? 4 : 0)) begin
          next_valid[i][s]      = 1'b1;
          next_stalled[i][s]    = 1'b0;
          next_held[i][s]       = 1'b0;
          next_link_valid[i][s] = 1'b0;
          next_link[i][s]       = 3'd0;
          next_parked[i][s]     = 1'b0;
          next_inherit[i][s]    = 1'b0;
        end

        // Freed or parked splits drop their stall only when released
        if (!next_valid[i][s] && !next_parked[i][s]) begin
          next_stalled[i][s] = 1'b0;
        end
      end

      // Pass the token from a holder that ends to the lowest valid split linked to its end slot.
      // The holder test reads the token flip-flops in R4, which hold the moves of both older passes,
      // so a split given the token after its R2 lookup still passes it on.
      // A pass that ends its split changes no other split's valid bit or link, so the heirs are
      // taken from the state before the update, off the path through the pass row.
      // A split that ends below no open slot (a dropped drain, or a release with no thread left
      // and no cause 6) has no linked heir, so every other valid split is an heir.
      holder_ends   = in_token_valid[i] && x_here[in_token[i]] && cmd_x_end && !cmd_clear_warp;
      holder_linked = (in_link_valid[i] & x_here) != 8'h00;
      for (int s = 0; s < 8; s++) begin
        heirs[s] = holder_linked && !x_here[s] && in_valid[i][s] &&
                   ((in_link_valid[i][s] && in_link[i][s] == cmd_end_slot) || cmd_heir_any);
      end
      heir = heirs & ~(heirs - 8'd1);

      next_token_valid[i] = in_token_valid[i];
      next_token[i]       = in_token[i];
      token_lost[i]       = 1'b0;
      if (holder_ends) begin
        next_token_valid[i] = heirs != 8'h00;
        next_token[i]       = 3'd0;
        for (int s = 0; s < 8; s++) begin
          if (heir[s]) begin
            next_token[i] = 3'(s);
          end
        end
        token_lost[i] = heirs == 8'h00;

        // A split kept for a drain stays held until its drain pass
        next_held[i] = next_held[i] & ~(heir & ~in_busy[i]);
      end
      if (hit && cmd_clear_warp) begin
        next_token_valid[i] = 1'b0;
      end
      if (launch_hit) begin
        next_token_valid[i] = 1'b1;
        next_token[i]       = launch_ram ? 3'd4 : 3'd0;
      end

      // A merged split inherits open stalls of parked splits
      parked_after = next_parked[i] != 8'h00;
      if (cmd_x_merged && cmd_x_keep) begin
        next_inherit[i] = (next_inherit[i] & ~x_here) | (x_here & {8{parked_after}});
      end

      // Inherit lasts only while a split of the warp is stalled or parked
      blocked      = (next_stalled[i] | next_parked[i]) != 8'h00;
      next_inherit[i] = blocked ? next_inherit[i] : 8'h00;
      next_ready[i]   = next_valid[i] & ~next_stalled[i] & ~next_held[i] & ~next_inherit[i];

      // Every valid split held and none busy or parked: the warp stays held until reset. Only a
      // held branch can lead there, and its pass clears its own busy bit.
      next_cause5[i] = hit && cmd_x_hold && hold_taken && !in_stuck[i] && ((next_valid[i] & ~next_held[i]) == 8'h00) &&
                       ((in_busy[i] & ~x_here) == 8'h00) && (next_parked[i] == 8'h00);
      next_stuck[i] = in_stuck[i] | next_cause5[i];
    end
  end

  // Take the pass row for the warp of the pass
  always_comb begin
    for (int w = 0; w < WARPS; w++) begin
      logic pass_here;
      logic launch_here;
      pass_here       = cmd_apply_onehot[w];
      launch_here     = launch_go && launch_warp_q == 5'(w);
      valid_d[w]      = pass_here ? next_valid[WARPS] : next_valid[w];
      stalled_d[w]    = pass_here ? next_stalled[WARPS] : next_stalled[w];
      held_d[w]       = pass_here ? next_held[WARPS] : next_held[w];
      link_valid_d[w] = pass_here ? next_link_valid[WARPS] : next_link_valid[w];
      link_d[w]       = pass_here ? next_link[WARPS] : next_link[w];
      parked_d[w]     = pass_here ? next_parked[WARPS] : next_parked[w];
      inherit_d[w]    = pass_here ? next_inherit[WARPS] : next_inherit[w];
      ready_d[w]      = pass_here ? next_ready[WARPS] : next_ready[w];
      stuck_d[w]      = pass_here ? next_stuck[WARPS] : next_stuck[w];
      token_valid_d[w] = pass_here ? next_token_valid[WARPS] : next_token_valid[w];
      token_d[w]       = pass_here ? next_token[WARPS] : next_token[w];
      if (launch_here) begin
        live_d[w] = launch_mask_q;
      end else if (pass_here && cmd_live_we) begin
        live_d[w] = cmd_live;
      end else begin
        live_d[w] = live_q[w];
      end
    end
  end

  assign cause5       = pass_warp_ok & next_cause5[WARPS];
  assign cause5_split = in_token[WARPS];

  // Gate each group with its own updates, and with a deferred row write while it has a held split
  logic [GROUPS-1:0] group_clk;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic enable;
    logic held_here;

    always_comb begin
      held_here = 1'b0;
      for (int w = 4 * g; w < 4 * g + 4 && w < WARPS; w++) begin
        held_here = held_here | (held_q[w] != 8'h00);
      end
    end

    assign enable = !rst_n || (defer_go && held_here) ||
                    (cmd_apply && cmd_warp[4:2] == 3'(g)) ||
                    (stall_valid && stall_warp[4:2] == 3'(g)) ||
                    (release_valid && release_warp[4:2] == 3'(g)) ||
                    (launch_go && launch_warp_q[4:2] == 3'(g));

    ws_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (group_clk[g])
    );
  end

  for (genvar w = 0; w < WARPS; w++) begin : g_state
    logic [7:0]       valid_r;
    logic [7:0]       stalled_r;
    logic [7:0]       held_r;
    logic [7:0]       link_valid_r;
    logic [7:0][2:0]  link_r;
    logic [7:0]       parked_r;
    logic [7:0]       inherit_r;
    logic [7:0]       ready_r;
    logic [31:0]      live_r;
    logic             stuck_r;
    logic             token_valid_r;
    logic [2:0]       token_r;

    always_ff @(posedge group_clk[w / 4]) begin
      if (!rst_n) begin
        valid_r      <= '0;
        stalled_r    <= '0;
        held_r       <= '0;
        link_valid_r <= '0;
        link_r       <= '0;
        parked_r     <= '0;
        inherit_r    <= '0;
        ready_r      <= '0;
        live_r       <= '0;
        stuck_r      <= 1'b0;
        token_valid_r <= 1'b0;
        token_r      <= '0;
      end else begin
        valid_r      <= valid_d[w];
        stalled_r    <= stalled_d[w];
        held_r       <= held_d[w];
        link_valid_r <= link_valid_d[w];
        link_r       <= link_d[w];
        parked_r     <= parked_d[w];
        inherit_r    <= inherit_d[w];
        ready_r      <= ready_d[w];
        live_r       <= live_d[w];
        stuck_r      <= stuck_d[w];
        token_valid_r <= token_valid_d[w];
        token_r      <= token_d[w];
      end
    end

    assign valid_q[w]      = valid_r;
    assign stalled_q[w]    = stalled_r;
    assign held_q[w]       = held_r;
    assign link_valid_q[w] = link_valid_r;
    assign link_q[w]       = link_r;
    assign parked_q[w]     = parked_r;
    assign inherit_q[w]    = inherit_r;
    assign ready_q[w]      = ready_r;
    assign live_q[w]       = live_r;
    assign stuck_q[w]      = stuck_r;
    assign token_valid_q[w] = token_valid_r;
    assign token_q[w]      = token_r;
  end

  // Note releases that free a parked split
  logic parked_release;

  always_comb begin
    logic [7:0] parked_row;
    parked_row     = (32'(release_warp) < WARPS) ? parked_q[release_warp] : 8'h00;
    parked_release = parked_row[release_split];
  end

  // Busy and the release history run on the free clock, because the pick sets busy every cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released_1_q <= 1'b0;
      released_2_q <= 1'b0;
    end else begin
      released_1_q <= release_valid && parked_release;
      released_2_q <= released_1_q;
    end
  end

  always_ff @(posedge clk) begin
    released_1_warp_q  <= release_warp;
    released_1_split_q <= release_split;
    released_2_warp_q  <= released_1_warp_q;
    released_2_split_q <= released_1_split_q;
  end

  for (genvar w = 0; w < WARPS; w++) begin : g_busy
    logic [7:0] busy_r;
    logic       hit;

    assign hit = cmd_apply_onehot[w];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy_r <= '0;
      end else begin
        for (int s = 0; s < 8; s++) begin
          if (pick[w*8+s]) begin
            busy_r[s] <= 1'b1;
          end else if (hit && cmd_n_alloc && cmd_n_split == 3'(s)) begin
            busy_r[s] <= cmd_n_defer;
          end else if (hit && cmd_split == 3'(s) && cmd_x_kept) begin
            busy_r[s] <= 1'b1;
          end else if (hit && (cmd_split == 3'(s) || cmd_clear_warp)) begin
            busy_r[s] <= 1'b0;
          end else if (defer_go && defer_warp_q == 5'(w) && defer_split_q == 3'(s)) begin
            busy_r[s] <= 1'b0;
          end else if (launch_go && launch_warp_q == 5'(w) && s == (launch_ram ? 4 : 0)) begin
            busy_r[s] <= 1'b0;
          end
        end
      end
    end

    assign busy_q[w] = busy_r;
  end

  // Find a split kept for a drain with a registered search, which is enough for one pass at a time.
  // Take the lowest warp with a kept split, then the lowest kept split of that warp.
  logic [WARPS-1:0]       kept_any;
  logic [WARPS-1:0]       kept_before;
  logic [4:0]             kept_warp;
  logic [7:0]             kept_row;
  logic [2:0]             kept_split;

  always_comb begin
    for (int w = 0; w < WARPS; w++) begin
      kept_any[w] = (valid_q[w] & held_q[w] & busy_q[w]) != 8'h00;
    end
    kept_before[0] = 1'b0;
    for (int w = 1; w < WARPS; w++) begin
      kept_before[w] = kept_before[w - 1] | kept_any[w - 1];
    end
    kept_warp = 5'd0;
    for (int w = 0; w < WARPS; w++) begin
      if (kept_any[w] && !kept_before[w]) begin
        kept_warp = kept_warp | 5'(w);
      end
    end
    kept_row   = valid_q[kept_warp] & held_q[kept_warp] & busy_q[kept_warp];
    kept_split = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      if (kept_row[k]) begin
        kept_split = 3'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= kept_any != '0;
    end
  end

  assign drain_warp_next = kept_warp;

  always_ff @(posedge clk) begin
    drain_warp  <= kept_warp;
    drain_split <= kept_split;
  end

  // Register the link of the next cycle's pass from the next-state values, the
  // returning split in R1 or else the next drain, so that the R2 chain walk
  // and the mask RAM address start from flip-flops
  logic [WARPS*8-1:0]   link_valid_flat;
  logic [WARPS*8*3-1:0] link_flat;
  logic [7:0]           pre_entry;
  logic                 kept_link_valid;
  logic [2:0]           kept_link;

  // Index flat copies of the next-state links, since Icarus takes no
  // variable index into a multi-dimensional packed array.
  assign link_valid_flat = link_valid_d;
  assign link_flat       = link_d;
  assign pre_entry       = {pre_warp, pre_split};

  // Take the next drain's link by an AND-OR over the first kept warp and its
  // lowest kept split, to keep the warp search off a multiplexer select.
  // Without a kept split the search gives warp 0, split 0.
  always_comb begin
    logic       kept_none;
    logic       first;
    logic [7:0] row;
    logic [7:0] lowest;
    logic       entry;
    kept_none       = !kept_before[WARPS-1] && !kept_any[WARPS-1];
    kept_link_valid = 1'b0;
    kept_link       = 3'd0;
    for (int w = 0; w < WARPS; w++) begin
      first  = kept_any[w] && !kept_before[w];
      row    = valid_q[w] & held_q[w] & busy_q[w];
      lowest = row & ~(row - 8'd1);
      for (int s = 0; s < 8; s++) begin
        entry           = (first && lowest[s]) || (kept_none && w == 0 && s == 0);
        kept_link_valid = kept_link_valid | (entry & link_valid_flat[w*8+s]);
        kept_link       = kept_link | ({3{entry}} & link_flat[3*(w*8+s) +: 3]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pre_link_valid <= 1'b0;
      pre_link       <= 3'd0;
    end else if (!pre_valid) begin
      pre_link_valid <= kept_link_valid;
      pre_link       <= kept_link;
    end else if (32'(pre_warp) < WARPS) begin
      pre_link_valid <= link_valid_flat[pre_entry];
      pre_link       <= link_flat[3*pre_entry +: 3];
    end else begin
      pre_link_valid <= 1'b0;
      pre_link       <= 3'd0;
    end
  end

  // ------------------------------------------------------------------
  // Pick, P0
  // ------------------------------------------------------------------

  logic [2:0]          credit_q;
  logic                pick_go;
  logic                pick_valid;
  logic [4:0]          pick_warp;
  logic [2:0]          pick_split;

  assign pick_go = pick_enable & (credit_q != 3'd0) & ~defer_hold;

  ws_issue_pick #(
    .WARPS (WARPS)
  ) u_issue_pick (
    .clk           (clk),
    .rst_n         (rst_n),
    .ready         (ready_q),
    .busy          (busy_q),
    .go            (pick_go),
    .pick          (pick),
    .pick_valid    (pick_valid),
    .pick_warp     (pick_warp),
    .pick_split    (pick_split),
    .split_after   (split_after)
  );

  // ------------------------------------------------------------------
  // P1 and P2: split RAM read
  // ------------------------------------------------------------------

  logic        p1_valid;
  logic [4:0]  p1_warp;
  logic [2:0]  p1_split;
  logic        p2_valid;
  logic [4:0]  p2_warp;
  logic [2:0]  p2_split;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
    end else begin
      p1_valid <= pick_valid;
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    p1_warp  <= pick_warp;
    p1_split <= pick_split;
    p2_warp  <= p1_warp;
    p2_split <= p1_split;
  end

  logic [1:0]        ram_rd_en;
  logic [1:0][6:0]   ram_rd_addr;
  logic [1:0][63:0]  ram_rd_data;
  logic              tbl_ram_go;
  logic              tbl_written;

  // Give a table read the port that P1 leaves idle, never on a row written now
  always_comb begin
    tbl_written = ram_wr_en[tbl_entry[2]] && ram_wr_addr[tbl_entry[2]] == {tbl_warp, tbl_entry[1:0]};
    tbl_ram_go  = tbl_try && tbl_table == 3'd0 && !(p1_valid && p1_split[2] == tbl_entry[2]) && !tbl_written;
    tbl_grant   = tbl_ram_go || (tbl_try && !lk_pass && (tbl_table == 3'd3 || tbl_table == 3'd5));
    for (int r = 0; r < 2; r++) begin
      if (p1_valid && p1_split[2] == 1'(r)) begin
        ram_rd_en[r]   = 1'b1;
        ram_rd_addr[r] = {p1_warp, p1_split[1:0]};
      end else begin
        ram_rd_en[r]   = tbl_ram_go && tbl_entry[2] == 1'(r);
        ram_rd_addr[r] = {tbl_warp, tbl_entry[1:0]};
      end
    end
  end

  ws_ram_128x64 u_split_ram0 (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (ram_rd_en[0]),
    .rd_clock_en (ram_rd_en[0]),
    .rd_addr (ram_rd_addr[0]),
    .rd_data (ram_rd_data[0]),
    .wr_en   (ram_wr_en[0]),
    .wr_addr (ram_wr_addr[0]),
    .wr_data (ram_wr_data[0]),
    .wr_mask ({64{1'b1}})
  );

  ws_ram_128x64 u_split_ram1 (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (ram_rd_en[1]),
    .rd_clock_en (ram_rd_en[1]),
    .rd_addr (ram_rd_addr[1]),
    .rd_data (ram_rd_data[1]),
    .wr_en   (ram_wr_en[1]),
    .wr_addr (ram_wr_addr[1]),
    .wr_data (ram_wr_data[1]),
    .wr_mask ({64{1'b1}})
  );

  assign tbl_row = ram_rd_data[tbl_entry[2]];

  // ------------------------------------------------------------------
  // Issue queue, P3: four entries, the head drives the port
  // ------------------------------------------------------------------

  logic [3:0]        queue_valid_q;
  logic [3:1]        queue_more_q;
  logic              port_valid_q;
  logic [3:0][69:0]  queue_data_q;
  logic [3:0]        queue_valid_d;
  logic [3:0][69:0]  queue_data_d;
  logic [69:0]       queue_in;
  logic              queue_pop;
  logic              queue_clk;
  logic [2:0]        queue_count;

  assign queue_pop = queue_valid_q[0] & iss_ready;
  logic [63:0]       issue_row;

  assign issue_row = ram_rd_data[p2_split[2]];
  assign queue_in  = {p2_warp, p2_split, issue_row[61:30], issue_row[29:0]};

  // Shift out on a pop and append behind the last valid entry
  always_comb begin
    logic [3:0] shifted_valid;
    shifted_valid = queue_pop ? {1'b0, queue_valid_q[3:1]} : queue_valid_q;
    queue_count = 3'd0;
    for (int i = 0; i < 4; i++) begin
      queue_count = queue_count + 3'(shifted_valid[i]);
    end
    for (int i = 0; i < 4; i++) begin
      queue_data_d[i] = queue_data_q[i];
      if (queue_pop && i < 3) begin
        queue_data_d[i] = queue_data_q[(i + 1) % 4];
      end
      queue_valid_d[i] = shifted_valid[i];
      if (p2_valid && queue_count == 3'(i)) begin
        queue_data_d[i]  = queue_in;
        queue_valid_d[i] = 1'b1;
      end
    end
  end

  ws_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (p2_valid | queue_pop | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue_data_q <= queue_data_d;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_more_q <= '0;
    end else begin
      queue_more_q <= queue_valid_d[3:1];
    end
  end

  // The port valid falls with the raw reset
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      port_valid_q <= 1'b0;
    end else if (!rst_n) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= queue_valid_d[0];
    end
  end

  assign queue_valid_q = {queue_more_q, port_valid_q};

  assign iss_valid = queue_valid_q[0];
  assign iss_warp  = queue_data_q[0][69:65];
  assign iss_split = queue_data_q[0][64:62];
  assign iss_mask  = queue_data_q[0][61:30];
  assign iss_pc    = queue_data_q[0][29:0];

  // Credits for the queue entries not yet claimed by a pick in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q    <= 3'd4;
      count_issue <= 1'b0;
    end else begin
      credit_q    <= credit_q - 3'(pick_valid) + 3'(queue_pop);
      count_issue <= queue_pop;
    end
  end

  // ------------------------------------------------------------------
  // Table readback of flip-flops
  // ------------------------------------------------------------------

  logic [9:0]   tbl_flags;
  logic [2:0]   tbl_pointer;
  logic [31:0]  tbl_live;

  // Look up the request's own warp and entry, not through the R2 lookup,
  // to keep the pass select off the data path to tbl_data.
  always_comb begin
    logic [7:0]       valid_row;
    logic [7:0]       busy_row;
    logic [7:0]       stalled_row;
    logic [7:0]       held_row;
    logic [7:0]       link_valid_row;
    logic [7:0][2:0]  link_row;
    logic [7:0]       parked_row;
    logic [7:0]       inherit_row;
    logic [7:0]       after_row;
    logic [3:0]       after_count;
    valid_row      = '0;
    busy_row       = '0;
    stalled_row    = '0;
    held_row       = '0;
    link_valid_row = '0;
    link_row       = '0;
    parked_row     = '0;
    inherit_row    = '0;
    after_row      = 8'h7F;
    tbl_live       = 32'h0;
    if (32'(tbl_warp) < WARPS) begin
      valid_row      = valid_q[tbl_warp];
      busy_row       = busy_q[tbl_warp];
      stalled_row    = stalled_q[tbl_warp];
      held_row       = held_q[tbl_warp];
      link_valid_row = link_valid_q[tbl_warp];
      link_row       = link_q[tbl_warp];
      parked_row     = parked_q[tbl_warp];
      inherit_row    = inherit_q[tbl_warp];
      after_row      = split_after[tbl_warp*8 +: 8];
      tbl_live       = live_q[tbl_warp];
    end
    tbl_flags = {inherit_row[tbl_entry], parked_row[tbl_entry], link_row[tbl_entry],
                 link_valid_row[tbl_entry], held_row[tbl_entry], stalled_row[tbl_entry],
                 busy_row[tbl_entry], valid_row[tbl_entry]};

    // Count the splits after the last pick
    after_count = 4'd0;
    for (int s = 0; s < 8; s++) begin
      after_count = after_count + 4'(after_row[s]);
    end
    tbl_pointer = 3'(4'd7 - after_count);
  end

  assign tbl_flops = (tbl_table == 3'd3) ? {54'h0, tbl_flags} : {29'h0, tbl_pointer, tbl_live};

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------

  logic n_free;
  logic n_continues;
  logic x_continues;
  logic launch_target_free;

  always_comb begin
    n_free             = 1'b1;
    n_continues        = 1'b1;
    x_continues        = 1'b1;
    launch_target_free = 1'b1;
    for (int w = 0; w < WARPS; w++) begin
      logic [7:0] used_row;
      logic [7:0] going_row;
      used_row  = valid_q[w] | parked_q[w];
      going_row = ready_d[w] | stalled_d[w] | inherit_q[w] | inherit_d[w];
      if (cmd_warp == 5'(w)) begin
        n_free      = !used_row[cmd_n_split];
        n_continues = going_row[cmd_n_split];
        x_continues = going_row[cmd_split];
      end
      if (launch_warp_q == 5'(w)) begin
        launch_target_free = !used_row[launch_ram ? 4 : 0];
      end
    end
  end

  // Check the token of every warp with live threads
  logic token_held;

  always_comb begin
    token_held = 1'b1;
    for (int w = 0; w < WARPS; w++) begin
      logic [7:0] valid_row;
      valid_row = valid_q[w];
      if (live_q[w] != 32'h0 && !(token_valid_q[w] && valid_row[token_q[w]])) begin
        token_held = 1'b0;
      end
    end
  end

  // Check every warp against the rules for held splits
  logic held_after_write;
  logic stuck_at_rest;

  always_comb begin
    held_after_write = 1'b1;
    stuck_at_rest    = 1'b1;
    for (int w = 0; w < WARPS; w++) begin
      if (!stuck_q[w] && (held_d[w] & ~busy_q[w]) != 8'h00) begin
        held_after_write = 1'b0;
      end
      if (stuck_q[w] && ((valid_q[w] & ~held_q[w]) != 8'h00 || busy_q[w] != 8'h00 || parked_q[w] != 8'h00)) begin
        stuck_at_rest = 1'b0;
      end
    end
  end

  // Track ready through P1 and P2 for the pick latency check
  logic p1_ready_seen;
  logic p2_ready_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_ready_seen <= 1'b0;
      p2_ready_seen <= 1'b0;
    end else begin
      p1_ready_seen <= iss_ready;
      p2_ready_seen <= p1_ready_seen & iss_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      // No split is allocated twice
      if (cmd_apply && cmd_n_alloc) begin
        split_allocated_once: assert (n_free);
      end
      if (launch_go) begin
        launch_split_free: assert (launch_target_free);
      end

      // The link registered ahead is the split's link in every pass
      if (lk_pass) begin
        link_ahead_matches: assert (pre_link_valid == lk_link_valid && pre_link == lk_link);
      end

      // A flop table read returns what the R2 lookup reads for it
      if (tbl_grant && tbl_table != 3'd0) begin
        readback_matches_lookup: assert (tbl_flags == look_flags && tbl_pointer == look_pointer && tbl_live == lk_live);
      end

      // The two row writes of a pass never meet on one RAM
      if (x_we && n_we) begin
        pass_rows_apart: assert (cmd_split[2] != cmd_n_split[2]);
      end

      // A split that goes on after its return, and a new split, are eligible in the next cycle (t+5),
      // unless stalled or waiting for an inherited stall
      if (cmd_apply && cmd_x_keep) begin
        return_to_eligible: assert (x_continues);
      end
      if (cmd_apply && cmd_n_alloc && !cmd_n_defer) begin
        new_split_to_eligible: assert (n_continues);
      end

      // Exactly one valid split of a live warp holds the token, and a holder that ends finds an heir
      token_one_valid_holder: assert (token_held);
      if (cmd_apply) begin
        token_passed: assert (!token_lost[WARPS]);
      end

      // A split that ends, freed or parked, never keeps the token, even one just given to it
      if (cmd_apply && pass_warp_ok && cmd_x_end && !cmd_clear_warp) begin
        ended_split_keeps_no_token: assert (!(token_valid_d[cmd_warp] && token_d[cmd_warp] == cmd_split));
      end

      // A deferred row write leaves no split held but one kept for a drain or held by this pass
      if (defer_go) begin
        defer_write_clears_held: assert (held_after_write);
      end

      // Cause 5 finds the holder held, and its warp stays with every split held, none busy or parked
      if (cause5) begin
        cause5_holder_held: assert (in_token_valid[WARPS] && next_valid[WARPS][in_token[WARPS]] &&
                                    next_held[WARPS][in_token[WARPS]]);
      end
      stuck_warp_at_rest: assert (stuck_at_rest);

      // With ready high since the pick, the pick lands at the head and is on the port at P3.
      // Skip the check while the raw reset is low, since it clears the head before the synchronized reset clears the rest.
      if (p2_valid && p2_ready_seen && iss_ready && rst_async_n) begin
        pick_to_port: assert (queue_count == 3'd0);
      end
    end
  end

endmodule
