// Divergence allocation

module ws_diverge (
  // branch in R3
  input  logic         split_ram,
  input  logic [31:0]  mask,
  input  logic [31:0]  taken,
  input  logic [29:0]  target,
  input  logic [29:0]  next_pc,
  input  logic [29:0]  pdom,
  input  logic         target_at_pdom,
  input  logic         next_at_pdom,

  // linked slot
  input  logic         link_valid,
  input  logic [2:0]   link,
  input  logic         link_serial,
  input  logic         link_phase,
  input  logic         link_same_pdom,
  input  logic [31:0]  link_pending,
  input  logic [31:0]  link_recon,

  // free entries after the older passes
  input  logic [7:0]   split_used,
  input  logic [7:0]   slot_used,
  input  logic         defer_busy,

  // outcome
  output logic         hold,
  output logic         hold_split_helps,
  output logic [29:0]  x_pc,
  output logic [31:0]  x_mask,
  output logic         x_link_valid,
  output logic [2:0]   x_link,
  output logic         n_alloc,
  output logic [2:0]   n_split,
  output logic         n_defer,
  output logic [29:0]  n_pc,
  output logic [31:0]  n_mask,
  output logic         n_link_valid,
  output logic [2:0]   n_link,
  output logic         alloc,
  output logic [2:0]   alloc_slot,
  output logic         alloc_serial,
  output logic         alloc_same_pc,
  output logic         alloc_phase,
  output logic         alloc_parent_valid,
  output logic [2:0]   alloc_parent,
  output logic         tag_we,
  output logic [31:0]  tag_data,
  output logic         mask_we,
  output logic [2:0]   mask_slot,
  output logic [63:0]  mask_data
);

  function automatic logic [2:0] first_set(input logic [7:0] value);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (value[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  // Sides of the branch
  logic [31:0] fall_mask;
  logic        one_at_pdom;
  logic [29:0] stay_pc;
  logic [31:0] stay_mask;
  logic [31:0] arrived_mask;

  assign fall_mask    = mask & ~taken;
  assign one_at_pdom  = target_at_pdom ^ next_at_pdom;
  assign stay_pc      = target_at_pdom ? next_pc : target;
  assign stay_mask    = target_at_pdom ? fall_mask : taken;
  assign arrived_mask = target_at_pdom ? taken : fall_mask;

  // Free split: the other RAM first, else the own RAM through the deferred row buffer
  logic [7:0] free_other;
  logic [7:0] free_own;
  logic       split_free;

  always_comb begin
    free_other = ~split_used & (split_ram ? 8'h0F : 8'hF0);
    free_own   = ~split_used & (split_ram ? 8'hF0 : 8'h0F);
    split_free = (free_other != 8'h00) || (free_own != 8'h00 && !defer_busy);
  end

  // Free slot
  logic       slot_free;
  logic [2:0] free_slot;

  assign slot_free = slot_used != 8'hFF;
  assign free_slot = first_set(~slot_used);

  logic link_is_serial;

  assign link_is_serial = link_valid & link_serial;

  // Choose the outcome
  always_comb begin
    hold               = 1'b0;
    hold_split_helps   = 1'b0;
    x_pc               = target;
    x_mask             = taken;
    x_link_valid       = link_valid;
    x_link             = link;
    n_alloc            = 1'b0;
    n_split            = (free_other != 8'h00) ? first_set(free_other) : first_set(free_own);
    n_defer            = free_other == 8'h00;
    n_pc               = next_pc;
    n_mask             = fall_mask;
    n_link_valid       = link_valid;
    n_link             = link;
    alloc              = 1'b0;
    alloc_slot         = free_slot;
    alloc_serial       = 1'b0;
    alloc_same_pc      = 1'b0;
    alloc_phase        = 1'b0;
    alloc_parent_valid = link_valid;
    alloc_parent       = link;
    tag_we             = 1'b0;
    tag_data           = {2'b00, pdom};
    mask_we            = 1'b0;
    mask_slot          = free_slot;
    mask_data          = {mask, mask};

    if (link_is_serial) begin
      // A serial slot never takes a join: a slot of its own, same_pc with the serial slot's pdom
      if (link_same_pdom && link_phase && one_at_pdom) begin
        x_pc   = stay_pc;
        x_mask = stay_mask;
      end else if (!slot_free) begin
        hold = 1'b1;
      end else if (!link_same_pdom && split_free) begin
        alloc        = 1'b1;
        tag_we       = 1'b1;
        mask_we      = 1'b1;
        x_link_valid = 1'b1;
        x_link       = free_slot;
        if (one_at_pdom) begin
          x_pc      = stay_pc;
          x_mask    = stay_mask;
          mask_data = {mask, mask & ~arrived_mask};
        end else begin
          n_alloc      = 1'b1;
          n_link_valid = 1'b1;
          n_link       = free_slot;
        end
      end else begin
        alloc         = 1'b1;
        alloc_serial  = 1'b1;
        alloc_same_pc = link_same_pdom;
        alloc_phase   = one_at_pdom;
        tag_we        = 1'b1;
        tag_data      = link_same_pdom ? mask : {2'b00, pdom};
        mask_we       = !(link_same_pdom && one_at_pdom);
        mask_data     = {2'b00, next_pc, mask};
        x_link_valid  = 1'b1;
        x_link        = free_slot;
        if (one_at_pdom) begin
          x_pc   = stay_pc;
          x_mask = stay_mask;
        end
      end
    end else if (link_valid && link_same_pdom) begin
      // Join the linked slot
      if (one_at_pdom) begin
        x_pc      = stay_pc;
        x_mask    = stay_mask;
        mask_we   = 1'b1;
        mask_slot = link;
        mask_data = {link_recon, link_pending & ~arrived_mask};
      end else if (split_free) begin
        n_alloc = 1'b1;
      end else if (slot_free) begin
        alloc         = 1'b1;
        alloc_serial  = 1'b1;
        alloc_same_pc = 1'b1;
        tag_we        = 1'b1;
        tag_data      = mask;
        mask_we       = 1'b1;
        mask_data     = {2'b00, next_pc, mask};
        x_link        = free_slot;
      end else begin
        hold             = 1'b1;
        hold_split_helps = 1'b1;
      end
    end else if (one_at_pdom) begin
      // One side already at the pdom needs a slot but no split
      if (slot_free) begin
        alloc        = 1'b1;
        tag_we       = 1'b1;
        mask_we      = 1'b1;
        mask_data    = {mask, mask & ~arrived_mask};
        x_pc         = stay_pc;
        x_mask       = stay_mask;
        x_link_valid = 1'b1;
        x_link       = free_slot;
      end else if (link_valid && split_free) begin
        n_alloc = 1'b1;
      end else begin
        hold             = 1'b1;
        hold_split_helps = link_valid;
      end
    end else if (slot_free) begin
      // A slot of its own, concurrent when a split is free
      alloc        = 1'b1;
      tag_we       = 1'b1;
      mask_we      = 1'b1;
      x_link_valid = 1'b1;
      x_link       = free_slot;
      if (split_free) begin
        n_alloc      = 1'b1;
        n_link_valid = 1'b1;
        n_link       = free_slot;
      end else begin
        alloc_serial = 1'b1;
        mask_data    = {2'b00, next_pc, mask};
      end
    end else if (link_valid && split_free) begin
      // Out of slots: both sides reconverge at the enclosing slot
      n_alloc = 1'b1;
    end else begin
      hold             = 1'b1;
      hold_split_helps = link_valid;
    end
  end

endmodule
