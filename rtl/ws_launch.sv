// Warp launch buffer

module ws_launch #(
  parameter int WARPS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_async_n,

  // chip port
  input  logic        launch_valid,
  output logic        launch_ready,
  input  logic        launch_sched,
  input  logic [4:0]  launch_warp,
  input  logic [29:0] launch_pc,
  input  logic [31:0] launch_mask,

  // pending launch of each scheduler
  output logic        sched0_push,
  input  logic        sched0_done,
  output logic        sched1_push,
  input  logic        sched1_done,
  output logic [4:0]  push_warp,
  output logic [29:0] push_pc,
  output logic [31:0] push_mask,

  // launch to a warp at or above WARPS
  output logic        error_valid,
  output logic        error_sched,
  output logic [4:0]  error_warp
);

  localparam int HOLDOFF_LAST = 63;

  typedef struct packed {
    logic        sched;
    logic [4:0]  warp;
    logic [29:0] pc;
    logic [31:0] mask;
  } launch_t;

  logic       accept;
  launch_t    entry [2];
  logic       write_pointer;
  logic       read_pointer;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       credit0;
  logic       credit1;
  logic [5:0] holdoff;
  logic       holdoff_done;
  launch_t    head;
  logic       head_valid;
  logic       head_out_of_range;
  logic       head_empty_mask;
  logic       head_credit;
  logic       pop;
  logic       ready_next;

  assign accept = launch_valid && launch_ready;

  // Queue in arrival order, written straight from the port. The free entry at
  // the write pointer takes the port in every cycle that ready is high, so
  // that launch_valid stays off the entries' enables. Only an accepted launch
  // makes the entry count, so what it held before is never read.
  always_ff @(posedge clk) begin
    if (launch_ready) begin
      entry[write_pointer] <= {launch_sched, launch_warp, launch_pc, launch_mask};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= '0;
    end else begin
      if (accept) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      count <= count_next;
    end
  end

  assign count_next = count + 2'(accept) - 2'(pop);

  // Decide on the head
  assign head = entry[read_pointer];
  assign head_valid = count != 2'd0;
  assign head_out_of_range = {1'b0, head.warp} >= 6'(WARPS);
  assign head_empty_mask = head.mask == '0;
  assign head_credit = head.sched ? credit1 : credit0;

  assign pop = head_valid && (head_out_of_range || head_empty_mask || head_credit);

  assign sched0_push = head_valid && !head_out_of_range && !head_empty_mask && !head.sched && credit0;
  assign sched1_push = head_valid && !head_out_of_range && !head_empty_mask && head.sched && credit1;
  assign push_warp = head.warp;
  assign push_pc = head.pc;
  assign push_mask = head.mask;

  assign error_valid = head_valid && head_out_of_range;
  assign error_sched = head.sched;
  assign error_warp = head.warp;

  // Track one credit per scheduler
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit0 <= 1'b1;
      credit1 <= 1'b1;
    end else begin
      if (sched0_push) begin
        credit0 <= 1'b0;
      end else if (sched0_done) begin
        credit0 <= 1'b1;
      end
      if (sched1_push) begin
        credit1 <= 1'b0;
      end else if (sched1_done) begin
        credit1 <= 1'b1;
      end
    end
  end

  // Hold launches off after the reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff <= '0;
    end else if (!holdoff_done) begin
      holdoff <= holdoff + 6'd1;
    end
  end

  assign holdoff_done = holdoff == 6'(HOLDOFF_LAST);

  // Offer room for one more launch in the next cycle
  assign ready_next = rst_n && holdoff_done && count_next != 2'd2;

  // Clear ready with the raw reset, so that it falls before the synchronized reset acts
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      launch_ready <= 1'b0;
    end else begin
      launch_ready <= ready_next;
    end
  end

endmodule
