// Lestes-WS testbench

module lestes_ws_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ws_program_pkg::*;
  import ws_model_pkg::*;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_CTRL = 16'h0008;
  localparam logic [15:0] ADDR_CONFIG = 16'h000C;
  localparam logic [15:0] ADDR_ERRCAP0 = 16'h0010;
  localparam logic [31:0] ID_VALUE = 32'h4C57_5331;
  localparam int HOLD_OFF = 64;
  localparam int WORKLOAD_LENGTH = 330;

  // A 32-way switch is five compares deep, so three nested branches in one
  // case bring that path to the nesting limit D = 8. Eight used cases give
  // every case four threads, so that nested branches diverge.
  localparam int NESTING_LIMIT = 8;
  localparam int PROGRESS_WAYS = 32;
  localparam int PROGRESS_CASES = 8;
  localparam int PAST_DEPTH_TRIPS = 64;

  // run settings
  string        test_name;
  int           trace_warp;
  int           trace_sched;
  int unsigned  seed;
  real          core_period;
  real          fabric_period;
  int           warps;
  int           cycle_limit;

  // With +model_only the model's own pick drives the issue side and answers
  // every read of core state, and the design's ports are left idle
  bit           model_only;

  // clocks and resets
  logic         core_clk;
  logic         fabric_clk;
  logic         core_rst_n;
  logic         fabric_rst_n;

  initial begin
    core_period = 1.176;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.176;
    fabric_period = 2.5;
    core_clk = 1'b0;
    #(0.3);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    fabric_clk = 1'b0;
    #(0.77);
    forever #(1.25) fabric_clk = ~fabric_clk;
  end

  // design under test
  logic         iss0_valid;
  logic         iss0_ready;
  logic [4:0]   iss0_warp;
  logic [2:0]   iss0_split;
  logic [29:0]  iss0_pc;
  logic [31:0]  iss0_mask;
  logic         iss1_valid;
  logic         iss1_ready;
  logic [4:0]   iss1_warp;
  logic [2:0]   iss1_split;
  logic [29:0]  iss1_pc;
  logic [31:0]  iss1_mask;
  return_t      ret_drive[2];
  logic         ret_valid[2];
  logic         stall_valid[2];
  logic [4:0]   stall_warp[2];
  logic [2:0]   stall_split[2];
  logic         release_valid[2];
  logic [4:0]   release_warp[2];
  logic [2:0]   release_split[2];
  logic         launch_valid;
  logic         launch_ready;
  logic         launch_sched;
  logic [4:0]   launch_warp;
  logic [29:0]  launch_pc;
  logic [31:0]  launch_mask;
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         scan_en;
  logic [13:0]  scan_in;
  logic [13:0]  scan_out;
  logic         iss_ready[2];

  assign iss0_ready = iss_ready[0];
  assign iss1_ready = iss_ready[1];

  // one slave on the bus, so it sees its own ready
  assign ahb_hready = ahb_hreadyout;

  lestes_ws dut (
    .core_clk          (core_clk),
    .fabric_clk        (fabric_clk),
    .core_rst_n        (core_rst_n),
    .fabric_rst_n      (fabric_rst_n),
    .iss0_valid        (iss0_valid),
    .iss0_ready        (iss0_ready),
    .iss0_warp         (iss0_warp),
    .iss0_split        (iss0_split),
    .iss0_pc           (iss0_pc),
    .iss0_mask         (iss0_mask),
    .iss1_valid        (iss1_valid),
    .iss1_ready        (iss1_ready),
    .iss1_warp         (iss1_warp),
    .iss1_split        (iss1_split),
    .iss1_pc           (iss1_pc),
    .iss1_mask         (iss1_mask),
    .ret0_valid        (ret_valid[0]),
    .ret0_warp         (ret_drive[0].warp),
    .ret0_split        (ret_drive[0].split),
    .ret0_kind         (ret_drive[0].kind),
    .ret0_mask         (ret_drive[0].mask),
    .ret0_next_pc      (ret_drive[0].next_pc),
    .ret0_taken        (ret_drive[0].taken),
    .ret0_target       (ret_drive[0].target),
    .ret0_pdom         (ret_drive[0].pdom),
    .ret1_valid        (ret_valid[1]),
    .ret1_warp         (ret_drive[1].warp),
    .ret1_split        (ret_drive[1].split),
    .ret1_kind         (ret_drive[1].kind),
    .ret1_mask         (ret_drive[1].mask),
    .ret1_next_pc      (ret_drive[1].next_pc),
    .ret1_taken        (ret_drive[1].taken),
    .ret1_target       (ret_drive[1].target),
    .ret1_pdom         (ret_drive[1].pdom),
    .sb0_stall_valid   (stall_valid[0]),
    .sb0_stall_warp    (stall_warp[0]),
    .sb0_stall_split   (stall_split[0]),
    .sb0_release_valid (release_valid[0]),
    .sb0_release_warp  (release_warp[0]),
    .sb0_release_split (release_split[0]),
    .sb1_stall_valid   (stall_valid[1]),
    .sb1_stall_warp    (stall_warp[1]),
    .sb1_stall_split   (stall_split[1]),
    .sb1_release_valid (release_valid[1]),
    .sb1_release_warp  (release_warp[1]),
    .sb1_release_split (release_split[1]),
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
    .ahb_hburst        (ahb_hburst),
    .ahb_hprot         (ahb_hprot),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // models
  program_store programs;
  sched_model   model[2];
  bench_random  rng;

  // failures
  int           error_count;
  bit           stopping;

  // The simulator ends the run only after the current time step, so
  // nothing prints once a failure has been declared.
  function automatic void error(string message);
    if (stopping)
      return;
    error_count++;
    $display("ERROR %0t: %s", $realtime, message);
    if (error_count >= 5) begin
      stopping = 1;
      $display("BENCH FAIL: %0d errors", error_count);
      $finish;
    end
  endfunction

  task automatic fail_now(string message);
    error(message);
    if (stopping)
      return;
    stopping = 1;
    $display("BENCH FAIL: %s", message);
    $finish;
  endtask

  // decode and scoreboard behaviour
  typedef struct {
    return_t     record;
    logic [29:0] pc;
    int          issued;
    int          due;
    int          earliest;
    bit          gang;
    bit          prio;
    bit          ignored;
  } pending_t;

  typedef struct {
    int cycle;
    int warp;
    int split;
  } event_t;

  typedef struct {
    int          sched;
    int          warp;
    int          prog;
    logic [31:0] mask;
    int          accepted;
    int          started;
    int          overtaken;
  } launch_req_t;

  int           cycle;
  int           latency_low;
  int           latency_high;
  int           slow_low;
  int           slow_high;
  bit           work_conserving;
  bit           gang_mode;
  int           burst_gap_low;
  int           burst_gap_high;
  bit           burst_sorted;
  longint       thread_issues[2];
  int           pc_issues[logic [29:0]];
  logic [31:0]  pc_masks[logic [29:0]];
  int           park_warp;
  int           park_split;
  int           park_release_at;
  bit           garbage;
  int           ready_percent[2];
  int           stall_percent;
  int           same_cycle_percent;
  int           idle_stall_percent;
  int           stray_event_percent;
  bit           kind3_request[2];
  pending_t     pending[2][$];
  event_t       stalls[2][$];
  event_t       releases[2][$];
  bit           event_used[longint];
  bit           releases_held;
  bit           park_exits;
  launch_req_t  launch_queue[$];
  bit           launch_enable;
  int           launch_gap_percent;
  launch_req_t  launch_path[$];

  // model pick, for runs without the design
  typedef struct {
    int          warp;
    int          split;
    logic [29:0] pc;
    logic [31:0] mask;
    int          port;
  } pick_t;

  pick_t        picked[2][$];
  int           pick_warp[2];
  int           pick_pointer[2][32];
  bit           pick_enable[2];

  // port history for the checks
  bit           last_valid[2];
  bit           last_ready[2];
  logic [69:0]  last_payload[2];
  int           last_activity;
  bit           progress_check;
  int           issue_count[2];
  int           return_count[2];
  int           last_split[2][32];
  int           issue_total[$];
  int           return_total[$];
  bit           in_reset;
  bit           seen_reset;
  int           reset_tail;
  int           ready_low_cycles;
  bit           measure_hold_off;
  bit           errors_expected;

  // table probe
  bit           probe_active;
  int           probe_sched;
  int           probe_table;
  int           probe_warp;
  int           probe_entry;
  int           probe_word;
  logic [31:0]  probe_value[$];
  logic [31:0]  probe_care[$];

  initial begin
    cycle = 0;
    latency_low = 2;
    latency_high = 20;
    slow_low = 20;
    slow_high = 32;
    work_conserving = 0;
    gang_mode = 0;
    burst_gap_low = 1;
    burst_gap_high = 2;
    burst_sorted = 0;
    thread_issues[0] = 0;
    thread_issues[1] = 0;
    park_warp = -1;
    park_split = -1;
    park_release_at = -1;
    garbage = 1;
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    stall_percent = 0;
    same_cycle_percent = 0;
    idle_stall_percent = 0;
    stray_event_percent = 0;
    kind3_request[0] = 0;
    kind3_request[1] = 0;
    releases_held = 0;
    park_exits = 0;
    launch_enable = 1;
    launch_gap_percent = 0;
    last_valid[0] = 0;
    last_valid[1] = 0;
    last_ready[0] = 1;
    last_ready[1] = 1;
    last_activity = 0;
    progress_check = 1;
    issue_count[0] = 0;
    issue_count[1] = 0;
    forget_picks();
    return_count[0] = 0;
    return_count[1] = 0;
    in_reset = 1;
    seen_reset = 0;
    reset_tail = 0;
    ready_low_cycles = 0;
    measure_hold_off = 0;
    errors_expected = 0;
    probe_active = 0;
    error_count = 0;
    stopping = 0;
    for (int s = 0; s < 2; s++) begin
      iss_ready[s] = 1'b0;
      ret_valid[s] = 1'b0;
      ret_drive[s] = '0;
      stall_valid[s] = 1'b0;
      stall_warp[s] = '0;
      stall_split[s] = '0;
      release_valid[s] = 1'b0;
      release_warp[s] = '0;
      release_split[s] = '0;
    end
    launch_valid = 1'b0;
    launch_sched = 1'b0;
    launch_warp = '0;
    launch_pc = '0;
    launch_mask = '0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // core side, once a cycle after the outputs have settled
  initial begin
    forever begin
      @(posedge core_clk);
      #(core_period * 0.25);
      core_step();
    end
  end

  task automatic core_step();
    cycle++;
    issue_total.push_back(issue_count[0] + issue_count[1]);
    return_total.push_back(return_count[0] + return_count[1]);
    if (model[0] == null)
      return;
    for (int s = 0; s < 2; s++) begin
      model[s].advance(cycle);
      while (model[s].failures.size() > 0)
        error(model[s].failures.pop_front());
    end
    check_reset_ports();
    if (model_only)
      for (int s = 0; s < 2; s++)
        model_pick(s);
    for (int s = 0; s < 2; s++)
      issue_port(s);
    launch_port();
    for (int s = 0; s < 2; s++) begin
      return_port(s);
      event_ports(s);
      if (gang_mode)
        release_bursts(s);
    end
    sample_probe();
    if (progress_check && !in_reset && cycle - last_activity > 3000 && !(model[0].idle() && model[1].idle() && launch_queue.size() == 0))
      fail_now("no issue or return for 3000 cycles with work left");
    if (cycle > cycle_limit)
      fail_now($sformatf("watchdog: run passed %0d cycles", cycle_limit));
  endtask

  // reset behaviour seen at the ports
  task automatic check_reset_ports();
    if (!seen_reset) begin
      if (core_rst_n !== 1'b0)
        return;
      seen_reset = 1;
    end
    if (!core_rst_n) begin
      if (!in_reset) begin
        in_reset = 1;
        model[0].reset();
        model[1].reset();
        forget_picks();
        for (int s = 0; s < 2; s++) begin
          picked[s].delete();
          pick_enable[s] = 1;
        end
        launch_path.delete();
        for (int s = 0; s < 2; s++) begin
          stalls[s].delete();
          releases[s].delete();
          foreach (pending[s][i])
            pending[s][i].gang = 0;
        end
      end
      if (iss0_valid !== 1'b0 || iss1_valid !== 1'b0)
        error("iss*_valid not low while core_rst_n is low");
      if (launch_ready !== 1'b0)
        error("launch_ready not low while core_rst_n is low");
      return;
    end
    if (in_reset) begin
      in_reset = 0;
      reset_tail = cycle + 4;
      ready_low_cycles = 0;
      measure_hold_off = 1;
    end
    if (measure_hold_off) begin
      if (launch_ready === 1'b1) begin
        measure_hold_off = 0;
        $display("launch_ready rose %0d cycles after core_rst_n", ready_low_cycles);
        if (ready_low_cycles < HOLD_OFF + 1 || ready_low_cycles > HOLD_OFF + 4)
          error($sformatf("launch_ready held low %0d cycles after the core reset, expected 64 after the synchronized release", ready_low_cycles));
      end else begin
        ready_low_cycles++;
      end
    end
    if ($isunknown({iss0_valid, iss1_valid, launch_ready}))
      error("control output unknown after the core reset");
  endtask

  // The issue queue is in pick order, so the last split issued by a warp is
  // the one its round-robin pointer names once the queue is empty
  function automatic void forget_picks();
    for (int s = 0; s < 2; s++)
      for (int w = 0; w < 32; w++)
        last_split[s][w] = -1;
  endfunction

  // issue ports: ready, handshake, payload stability
  task automatic issue_port(int s);
    logic        valid;
    logic [4:0]  warp;
    logic [2:0]  split_number;
    logic [29:0] pc;
    logic [31:0] mask;
    logic [69:0] payload;
    bit          ready;
    valid = s ? iss1_valid : iss0_valid;
    warp = s ? iss1_warp : iss0_warp;
    split_number = s ? iss1_split : iss0_split;
    pc = s ? iss1_pc : iss0_pc;
    mask = s ? iss1_mask : iss0_mask;
    if (model_only) begin
      valid = picked[s].size() != 0 && picked[s][0].port <= cycle;
      warp = valid ? 5'(picked[s][0].warp) : '0;
      split_number = valid ? 3'(picked[s][0].split) : '0;
      pc = valid ? picked[s][0].pc : '0;
      mask = valid ? picked[s][0].mask : '0;
    end
    payload = {warp, split_number, pc, mask};
    ready = rng.range(0, 99) < ready_percent[s];
    iss_ready[s] = ready;
    if (in_reset) begin
      last_valid[s] = 0;
      return;
    end
    if (valid && $isunknown(payload))
      error($sformatf("iss%0d payload unknown while valid", s));
    if (last_valid[s] && !last_ready[s] && (!valid || payload != last_payload[s]))
      error($sformatf("iss%0d dropped or changed an issue that was not taken", s));
    last_valid[s] = valid;
    last_ready[s] = ready;
    last_payload[s] = payload;
    if (valid && ready) begin
      if (model_only)
        void'(picked[s].pop_front());
      take_issue(s, int'(warp), int'(split_number), pc, mask);
    end
  endtask

  function automatic bit in_flight(int s, int warp, int split_number);
    foreach (picked[s][i])
      if (picked[s][i].warp == warp && (split_number < 0 || picked[s][i].split == split_number))
        return 1;
    return 0;
  endfunction

  // Pick one eligible split a cycle as the specification's Issue section
  // does: warps round-robin after the last picked, then the warp's own
  // split pointer. A pending launch to a free warp counts as its split 0.
  task automatic model_pick(int s);
    int          w;
    int          x;
    int          oldest;
    int          launch_warp_number;
    pick_t       entry;
    sched_model  m;
    bit          found;
    m = model[s];
    if (in_reset || !pick_enable[s] || picked[s].size() >= 4 || m.drain_warp.size() != 0 || (m.defer_full && cycle - m.defer_since > 8))
      return;

    // the launch at the head of this scheduler
    launch_warp_number = -1;
    oldest = NEVER;
    for (int i = 0; i < warps; i++)
      if (m.launches[i].size() != 0 && m.launches[i][0].accepted < oldest) begin
        oldest = m.launches[i][0].accepted;
        launch_warp_number = i;
      end
    if (launch_warp_number >= 0 && (!m.warp_free(launch_warp_number) || in_flight(s, launch_warp_number, -1) ||
                                    oldest >= cycle - 1))
      launch_warp_number = -1;
    found = 0;
    for (int k = 1; k <= warps && !found; k++) begin
      w = (pick_warp[s] + k) % warps;
      if (w == launch_warp_number) begin
        entry = '{warp: w, split: 0, pc: m.launches[w][0].pc, mask: m.launches[w][0].mask, port: cycle + PICK_TO_PORT};
        found = 1;
      end
      for (int j = 1; j <= 8 && !found; j++) begin
        x = (pick_pointer[s][w] + j) % 8;
        if (m.split[w][x].valid && !m.split[w][x].busy && !m.split[w][x].held && !m.split[w][x].stalled && !m.split[w][x].deferred &&
            (!m.split[w][x].inherit || !m.any_parked_or_stalled(w)) && m.avail[w][x] <= cycle && !in_flight(s, w, x)) begin
          entry = '{warp: w, split: x, pc: m.split[w][x].pc, mask: m.split[w][x].mask, port: cycle + PICK_TO_PORT};
          found = 1;
        end
      end
      if (found) begin
        pick_warp[s] = w;
        pick_pointer[s][w] = entry.split;
        picked[s].push_back(entry);
      end
    end
  endtask

  function automatic bit issue_valid(int s);
    if (model_only)
      return picked[s].size() != 0;
    return s ? iss1_valid : iss0_valid;
  endfunction

  task automatic take_issue(int s, int warp, int split_number, logic [29:0] pc, logic [31:0] mask);
    return_t  record;
    pending_t entry;
    int       stall_cycle;
    int       release_cycle;
    if (warp < warps && !model[s].running[warp] && model[s].launches[warp].size() > 0)
      launch_starting(s, warp);
    record = model[s].issue(cycle, warp, split_number, pc, mask);
    issue_count[s]++;
    thread_issues[s] += $countones(mask);
    if (pc_issues.exists(pc)) begin
      pc_issues[pc]++;
      pc_masks[pc] |= mask;
    end else begin
      pc_issues[pc] = 1;
      pc_masks[pc] = mask;
    end
    last_split[s][warp] = split_number;
    last_activity = cycle;
    if (garbage)
      record = scramble(record, pc);
    entry.record = record;
    entry.pc = pc;
    entry.issued = cycle;
    entry.due = cycle + rng.range(latency_low, latency_high);
    if (programs.slow_pc(pc))
      entry.due = cycle + rng.range(slow_low, slow_high);
    entry.earliest = cycle + latency_low;
    entry.gang = gang_mode;
    entry.prio = 0;
    entry.ignored = 0;

    // scoreboard stall for this instruction, no later than two cycles after its return
    if (stall_percent > 0 && rng.range(0, 99) < stall_percent) begin
      stall_cycle = reserve(0, s, cycle + 1 + rng.range(0, 6));
      add_event(1, s, stall_cycle, warp, split_number);
      if (rng.range(0, 99) < same_cycle_percent && !event_used.exists(key(1, s, stall_cycle))) begin
        void'(reserve(1, s, stall_cycle));
        add_event(0, s, stall_cycle, warp, split_number);
      end
      release_cycle = reserve(1, s, stall_cycle + rng.range(1, 60));
      add_event(0, s, release_cycle, warp, split_number);
      if (entry.earliest < stall_cycle - 2)
        entry.earliest = stall_cycle - 2;
      if (entry.due < entry.earliest)
        entry.due = entry.earliest;
    end

    // Stall every exit, so that its split parks while the releases are held
    if (park_exits && programs.valid_pc(pc) && programs.op[programs.instr_of(pc)] == OP_EXIT) begin
      stall_cycle = reserve(0, s, cycle + 1);
      add_event(1, s, stall_cycle, warp, split_number);
      add_event(0, s, reserve(1, s, stall_cycle + 1), warp, split_number);
      if (entry.earliest < stall_cycle - 2)
        entry.earliest = stall_cycle - 2;
      if (entry.due < entry.earliest)
        entry.due = entry.earliest;
    end
    // Stall the final jump of one split of scheduler 0, so that it parks on arrival
    if (s == 0 && warp == park_warp && split_number == park_split && programs.valid_pc(pc) && programs.op[programs.instr_of(pc)] == OP_JUMP) begin
      stall_cycle = reserve(0, s, cycle + 1);
      add_event(1, s, stall_cycle, warp, split_number);
      park_release_at = reserve(1, s, stall_cycle + 400);
      add_event(0, s, park_release_at, warp, split_number);
      park_warp = -1;
      if (entry.earliest < stall_cycle - 2)
        entry.earliest = stall_cycle - 2;
      if (entry.due < entry.earliest)
        entry.due = entry.earliest;
      $display("cycle %0d: stall for warp %0d split %0d at its final jump, release in cycle %0d", cycle, warp, split_number, park_release_at);
    end
    if (kind3_request[s]) begin
      kind3_request[s] = 0;
      entry.due = entry.earliest + 6;
      pending[s].push_back(entry);
      entry.record.kind = 2'd3;
      entry.due = entry.earliest;
      $display("decode sends kind 3 for warp %0d split %0d on scheduler %0d", warp, split_number, s);
    end
    pending[s].push_back(entry);
  endtask

  // Fill fields that the kind does not use, and encode some jumps as branches.
  function automatic return_t scramble(return_t record, logic [29:0] pc);
    logic [31:0] noise;
    noise = rng.next();
    case (record.kind)
      2'd0: begin
        if (record.next_pc != pc + 30'd1 && rng.chance(50)) begin
          record.kind = 2'd1;
          if (rng.chance(50)) begin
            record.taken = record.mask | (noise & ~record.mask);
            record.target = record.next_pc;
            record.next_pc = 30'(rng.next());
          end else begin
            record.taken = noise & ~record.mask;
            record.target = 30'(rng.next());
          end
          record.pdom = 30'(rng.next());
        end else begin
          record.taken = noise;
          record.target = 30'(rng.next());
          record.pdom = 30'(rng.next());
        end
      end
      2'd1:
        record.taken = record.taken | (noise & ~record.mask);
      default: begin
        record.next_pc = 30'(rng.next());
        record.taken = noise;
        record.target = 30'(rng.next());
        record.pdom = 30'(rng.next());
      end
    endcase
    return record;
  endfunction

  // one stall and one release a cycle on each scheduler port
  function automatic longint key(int kind, int s, int at);
    return longint'(at) * 8 + kind * 2 + s;
  endfunction

  function automatic int reserve(int kind, int s, int at);
    while (event_used.exists(key(kind, s, at)))
      at++;
    event_used[key(kind, s, at)] = 1;
    return at;
  endfunction

  function automatic void add_event(int kind, int s, int at, int warp, int split_number);
    event_t entry;
    entry.cycle = at;
    entry.warp = warp;
    entry.split = split_number;
    if (kind == 1)
      stalls[s].push_back(entry);
    else
      releases[s].push_back(entry);
  endfunction

  task automatic return_port(int s);
    int best;
    best = -1;
    foreach (pending[s][i])
      if (pending[s][i].prio && pending[s][i].due == cycle)
        best = i;
    // Send a return close to decode's longest latency first, so that a
    // backlog of slow returns never holds one past it
    if (best < 0)
      foreach (pending[s][i])
        if (!pending[s][i].gang && !pending[s][i].prio && pending[s][i].due <= cycle && pending[s][i].earliest <= cycle && cycle - pending[s][i].issued >= 40)
          if (best < 0 || pending[s][i].issued < pending[s][best].issued)
            best = i;
    if (best < 0)
      foreach (pending[s][i])
        if (!pending[s][i].gang && !pending[s][i].prio && pending[s][i].due <= cycle && pending[s][i].earliest <= cycle)
          if (best < 0 || pending[s][i].due < pending[s][best].due)
            best = i;
    if (best < 0 && work_conserving)
      foreach (pending[s][i])
        if (!pending[s][i].gang && !pending[s][i].prio && pending[s][i].earliest <= cycle)
          if (best < 0 || pending[s][i].due < pending[s][best].due)
            best = i;
    foreach (pending[s][i])
      if (cycle - pending[s][i].issued > 63 && !in_reset)
        fail_now($sformatf("bench decode held a return of scheduler %0d for more than 63 cycles", s));
    if (best < 0) begin
      ret_valid[s] = 1'b0;
      ret_drive[s] = garbage ? return_t'({rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next()}) : '0;
      return;
    end
    ret_valid[s] = !model_only;
    ret_drive[s] = pending[s][best].record;
    return_count[s]++;
    last_activity = cycle;
    if (!in_reset && cycle > reset_tail && !pending[s][best].ignored)
      model[s].return_sent(pending[s][best].record, cycle);
    pending[s].delete(best);
  endtask

  task automatic event_ports(int s);
    int index;
    stall_valid[s] = 1'b0;
    release_valid[s] = 1'b0;
    stall_warp[s] = 5'(rng.next());
    stall_split[s] = 3'(rng.next());
    release_warp[s] = 5'(rng.next());
    release_split[s] = 3'(rng.next());
    stray_events(s);
    index = -1;
    foreach (stalls[s][i])
      if (stalls[s][i].cycle == cycle)
        index = i;
    if (index >= 0) begin
      stall_valid[s] = !model_only;
      stall_warp[s] = 5'(stalls[s][index].warp);
      stall_split[s] = 3'(stalls[s][index].split);
      if (!in_reset && cycle > reset_tail)
        model[s].event_sent(1, stalls[s][index].warp, stalls[s][index].split, cycle);
      stalls[s].delete(index);
    end
    // Releases held back by the scoreboard go out later, oldest first
    index = -1;
    if (!releases_held)
      foreach (releases[s][i])
        if (releases[s][i].cycle <= cycle && (index < 0 || releases[s][i].cycle < releases[s][index].cycle))
          index = i;
    if (index >= 0) begin
      release_valid[s] = !model_only;
      release_warp[s] = 5'(releases[s][index].warp);
      release_split[s] = 3'(releases[s][index].split);
      if (!in_reset && cycle > reset_tail)
        model[s].event_sent(0, releases[s][index].warp, releases[s][index].split, cycle);
      releases[s].delete(index);
    end
    for (int kind = 0; kind < 3; kind++)
      if (event_used.exists(key(kind, s, cycle - 1)))
        event_used.delete(key(kind, s, cycle - 1));
  endtask

  // Stalls of idle splits and events for splits that are not valid; every
  // stall gets a release so that nothing stays stalled.
  task automatic stray_events(int s);
    int warp;
    int split_number;
    int at;
    if (in_reset)
      return;
    if (idle_stall_percent > 0 && rng.range(0, 999) < idle_stall_percent) begin
      warp = rng.range(0, warps - 1);
      split_number = rng.range(0, 7);
      if (model[s].split[warp][split_number].valid && !model[s].split[warp][split_number].busy) begin
        at = reserve(0, s, cycle + 1);
        add_event(1, s, at, warp, split_number);
        add_event(0, s, reserve(1, s, at + rng.range(2, 40)), warp, split_number);
      end
    end
    if (stray_event_percent > 0 && rng.range(0, 999) < stray_event_percent) begin
      warp = rng.range(0, warps - 1);
      split_number = rng.range(0, 7);
      if (!model[s].split[warp][split_number].valid) begin
        at = reserve(0, s, cycle + 1);
        add_event(1, s, at, warp, split_number);
        add_event(0, s, reserve(1, s, at + rng.range(1, 3)), warp, split_number);
      end else begin
        add_event(0, s, reserve(1, s, cycle + 1), warp, split_number);
      end
    end
  endtask

  // Decode holds the returns of a warp until all its splits are out, then
  // sends them burst_gap_low to burst_gap_high cycles apart.
  task automatic release_bursts(int s);
    int held[32];
    int oldest[32];
    int splits;
    int at;
    int order[$];
    int pick;
    for (int w = 0; w < 32; w++) begin
      held[w] = 0;
      oldest[w] = cycle;
    end
    foreach (pending[s][i])
      if (pending[s][i].gang) begin
        held[pending[s][i].record.warp]++;
        if (pending[s][i].issued < oldest[pending[s][i].record.warp])
          oldest[pending[s][i].record.warp] = pending[s][i].issued;
      end
    for (int w = 0; w < warps; w++) begin
      if (held[w] == 0)
        continue;
      splits = 0;
      for (int x = 0; x < 8; x++)
        splits += model[s].split[w][x].valid && !model[s].split[w][x].held;
      if (held[w] < splits && cycle - oldest[w] < 20)
        continue;
      order.delete();
      foreach (pending[s][i])
        if (pending[s][i].gang && pending[s][i].record.warp == w)
          order.push_back(i);
      at = cycle + 1;
      while (order.size() > 0) begin
        pick = rng.range(0, order.size() - 1);
        if (burst_sorted)
          foreach (order[i])
            if (pending[s][order[i]].record.split < pending[s][order[pick]].record.split)
              pick = i;
        at = reserve(2, s, at);
        pending[s][order[pick]].gang = 0;
        pending[s][order[pick]].prio = 1;
        pending[s][order[pick]].due = at;
        if (pending[s][order[pick]].earliest > at)
          pending[s][order[pick]].earliest = at;
        at += rng.range(burst_gap_low, burst_gap_high);
        order.delete(pick);
      end
    end
  endtask

  // launch port
  task automatic launch_port();
    launch_req_t head;
    bit          ready;
    ready = launch_ready;
    if (launch_queue.size() == 0 || !launch_enable || (launch_gap_percent > 0 && rng.range(0, 99) < launch_gap_percent)) begin
      launch_valid = 1'b0;
      launch_sched = 1'(rng.next());
      launch_warp = 5'(rng.next());
      launch_pc = 30'(rng.next());
      launch_mask = rng.next();
      return;
    end
    head = launch_queue[0];
    launch_valid = !model_only;
    launch_sched = 1'(head.sched);
    launch_warp = 5'(head.warp);
    launch_pc = programs.start_pc(head.prog);
    launch_mask = head.mask;
    if (ready === 1'b1 && !in_reset) begin
      void'(launch_queue.pop_front());
      model[head.sched].launch_accepted(head.warp, programs.start_pc(head.prog), head.mask, head.prog, cycle,
                                        model[1 - head.sched].valid_splits() == 0 && model[1 - head.sched].pending_launches() == 0 &&
                                        ready_percent[head.sched] == 100);
      head.accepted = cycle;
      head.started = NEVER;
      head.overtaken = NEVER;
      if (head.warp < warps && head.mask != '0)
        launch_path.push_back(head);
    end
  endtask

  // The launch buffer is in arrival order and each scheduler holds one
  // pending launch, so a launch waiting for its warp holds those behind it.
  // A launch can reach its pending slot once the launch ahead of it in the
  // buffer has left and the previous launch of its scheduler has started;
  // both are taken from observed first issues, which makes the bound loose.
  function automatic int launch_could_move(int index);
    int moved;
    int previous_start[2];
    moved = 0;
    previous_start[0] = 0;
    previous_start[1] = 0;
    for (int i = 0; i <= index; i++) begin
      if (launch_path[i].accepted > moved)
        moved = launch_path[i].accepted;
      if (previous_start[launch_path[i].sched] > moved)
        moved = previous_start[launch_path[i].sched];
      previous_start[launch_path[i].sched] = launch_path[i].started;
    end
    return moved;
  endfunction

  task automatic launch_starting(int s, int warp);
    int index;
    index = -1;
    foreach (launch_path[i])
      if (index < 0 && launch_path[i].sched == s && launch_path[i].warp == warp && launch_path[i].started == NEVER)
        index = i;
    if (index < 0)
      return;
    // Launches are written in order, but the warp round-robin may pick a
    // later one first; the earlier one must then follow within the pick bound
    for (int i = 0; i < index; i++)
      if (launch_path[i].sched == s && launch_path[i].started == NEVER && launch_path[i].overtaken == NEVER)
        launch_path[i].overtaken = cycle;
    if (launch_path[index].overtaken != NEVER && cycle - launch_path[index].overtaken > model[s].pick_bound)
      error($sformatf("scheduler %0d started warp %0d %0d cycles after a launch accepted behind it", s, warp,
                      cycle - launch_path[index].overtaken));
    if (model[s].launches[warp].size() > 0)
      model[s].launches[warp][0].moved = launch_could_move(index);
    launch_path[index].started = cycle;
  endtask

  function automatic bit launch_waiting(int s, int warp);
    foreach (launch_queue[i])
      if (launch_queue[i].sched == s && launch_queue[i].warp == warp)
        return 1;
    return 0;
  endfunction

  task automatic launch(int s, int warp, int prog, logic [31:0] mask = '1);
    launch_req_t entry;
    entry.sched = s;
    entry.warp = warp;
    entry.prog = prog;
    entry.mask = mask;
    launch_queue.push_back(entry);
  endtask

  // table probe: every value the model held while a read was in flight
  task automatic sample_probe();
    logic [31:0] value;
    logic [31:0] care;
    bit          seen;
    if (!probe_active)
      return;
    model[probe_sched].table_value(probe_table, probe_warp, probe_entry, probe_word, value, care);
    seen = 0;
    foreach (probe_value[i])
      if (probe_value[i] == value && probe_care[i] == care)
        seen = 1;
    if (!seen) begin
      probe_value.push_back(value);
      probe_care.push_back(care);
    end
  endtask

  // AHB-Lite master, one transfer at a time
  bit           ahb_request;
  bit           ahb_write_request;
  logic [15:0]  ahb_address;
  logic [31:0]  ahb_write_data;
  logic [2:0]   ahb_size;
  logic [1:0]   ahb_trans;
  bit           ahb_complete;
  logic [31:0]  ahb_read_data;
  bit           ahb_error;
  bit           ahb_lost;
  bit           ahb_stray_write;
  bit           ahb_master_reset;
  logic [31:0]  ahb_reset_wdata;
  int           ahb_state;
  int           fabric_cycle;
  int           fabric_edges;
  int           ahb_sample_edge;
  bit           error_seen;
  int           ahb_wait_states;

  initial begin
    fabric_edges = 0;
    forever begin
      @(posedge fabric_clk);
      fabric_edges++;
    end
  end

  initial begin
    ahb_request = 0;
    ahb_complete = 0;
    ahb_stray_write = 0;
    ahb_master_reset = 0;
    ahb_state = 0;
    fabric_cycle = 0;
    error_seen = 0;
    ahb_idle();
    forever begin
      @(posedge fabric_clk);
      #(0.5);
      fabric_cycle++;
      ahb_step();
    end
  end

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 16'(rng == null ? 0 : rng.next());
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    ahb_hwdata = rng == null ? '0 : rng.next();
  endtask

  task automatic ahb_step();
    // Keep the write data of an abandoned transfer on the bus, because the
    // slave sees the reset only after its synchronizer, unless the master
    // is reset with the fabric and drives junk.
    if (!fabric_rst_n) begin
      if (ahb_state != 0 || (ahb_request && !ahb_complete)) begin
        ahb_lost = 1;
        ahb_complete = 1;
      end
      ahb_state = 0;
      ahb_idle();
      ahb_hwdata = ahb_master_reset ? ahb_reset_wdata : ahb_write_data;
      if (ahb_stray_write) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b1;
        ahb_haddr = ADDR_CTRL;
        ahb_hwdata = '0;
      end
      return;
    end
    case (ahb_state)
      0: begin
        ahb_idle();
        if (ahb_request && !ahb_complete) begin
          ahb_hsel = 1'b1;
          ahb_htrans = ahb_trans;
          ahb_haddr = ahb_address;
          ahb_hwrite = ahb_write_request;
          ahb_hsize = ahb_size;
          ahb_lost = 0;
          error_seen = 0;
          ahb_wait_states = 0;
          ahb_sample_edge = fabric_edges + 1;
          if (ahb_hreadyout === 1'b1)
            ahb_state = 1;
        end
      end
      1: begin
        ahb_idle();
        ahb_hwdata = ahb_write_data;
        ahb_data_phase();
      end
      default: begin
        ahb_hwdata = ahb_write_data;
        ahb_data_phase();
      end
    endcase
  endtask

  task automatic ahb_data_phase();
    if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp))
      error("AHB hreadyout or hresp unknown");
    if (error_seen && !(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1))
      error("AHB ERROR response not two cycles");
    if (ahb_hreadyout === 1'b1) begin
      if (ahb_hresp === 1'b1 && !error_seen)
        error("AHB ERROR response without its first cycle");
      ahb_read_data = ahb_hrdata;
      ahb_error = ahb_hresp;
      ahb_complete = 1;
      ahb_state = 0;
    end else begin
      error_seen = ahb_hresp === 1'b1;
      ahb_wait_states++;
      ahb_state = 2;
    end
  endtask

  task automatic ahb_access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] read_data, output bit failed,
                            output bit lost, input logic [2:0] size = 3'd2, input logic [1:0] trans = 2'b10);
    ahb_write_request = write;
    ahb_address = address;
    ahb_write_data = data;
    ahb_size = size;
    ahb_trans = trans;
    ahb_complete = 0;
    ahb_request = 1;
    wait (ahb_complete);
    ahb_request = 0;
    read_data = ahb_read_data;
    failed = ahb_error;
    lost = ahb_lost;
    if (!lost && !write && !failed && $isunknown(read_data))
      error($sformatf("AHB read of %h returned unknown bits %h", address, read_data));
  endtask

  task automatic ahb_read(logic [15:0] address, output logic [31:0] data);
    bit failed;
    bit lost;
    ahb_access(0, address, '0, data, failed, lost);
    if (failed || lost)
      error($sformatf("AHB read of %h failed", address));
    if (model_only)
      data = model_register(address, data);
  endtask

  // core state as the model holds it, for runs without the design
  function automatic logic [31:0] model_register(logic [15:0] address, logic [31:0] design_value);
    int s;
    int word;
    logic [31:0] value;
    logic [31:0] care;
    if (address == ADDR_STATUS)
      return (design_value & 32'h8000_0000) | {30'd0, model[1].error, model[0].error};
    if (address == ADDR_ERRCAP0 || address == ADDR_ERRCAP0 + 16'h4) begin
      s = address == ADDR_ERRCAP0 ? 0 : 1;
      return {20'd0, 3'(model[s].error_split), 5'(model[s].error_warp), 4'(model[s].error_cause)};
    end
    if (address >= 16'h0020 && address < 16'h0054) begin
      s = address >= 16'h0040 ? 1 : 0;
      word = int'(address - (s ? 16'h0040 : 16'h0020)) / 4;
      case (word)
        0:       return model[s].issues;
        1:       return model[s].returns_sent;
        2:       return model[s].divergences - model[s].divergences_held;
        3:       return model[s].merges;
        4:       return model[s].serials;
        default: return design_value;
      endcase
    end
    if (address[15:14] != 2'b00) begin
      s = address[15] ? 1 : 0;
      if (address[13:11] == 3'd5 && address[2])
        return last_split[s][address[10:6]] < 0 ? 32'd0 : 32'(last_split[s][address[10:6]]);
      model[s].table_value(int'(address[13:11]), int'(address[10:6]), int'(address[5:3]), int'(address[2]), value, care);
      return value;
    end
    return design_value;
  endfunction

  task automatic ahb_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit failed;
    bit lost;
    ahb_access(1, address, data, unused, failed, lost);
    if (failed || lost)
      error($sformatf("AHB write of %h failed", address));
    if (address == ADDR_CTRL) begin
      pick_enable[0] = data[0];
      pick_enable[1] = data[1];
    end
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    ahb_read(address, value);
    if (value !== expected)
      error($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  task automatic expect_response(bit write, logic [15:0] address, logic [2:0] size, logic [1:0] trans, bit expect_error, string name);
    logic [31:0] value;
    bit failed;
    bit lost;
    ahb_access(write, address, 32'hFFFF_FFFF, value, failed, lost, size, trans);
    if (failed !== expect_error)
      error($sformatf("%s: response %s, expected %s", name, failed ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    if (trans != 2'b10 && ahb_wait_states != 0)
      error($sformatf("%s: %0d wait states, expected none", name, ahb_wait_states));
  endtask

  function automatic logic [15:0] table_address(int s, int table_number, int warp, int entry, int word);
    return 16'((s ? 32'h8000 : 32'h4000) | (table_number << 11) | (warp << 6) | (entry << 3) | (word << 2));
  endfunction

  // Reads one table word under traffic and checks it against every value
  // that the model held while the read was in flight.
  task automatic check_table(int s, int table_number, int warp, int entry, int word);
    logic [31:0] value;
    logic [15:0] address;
    bit          matched;
    bit          checked;
    address = table_address(s, table_number, warp, entry, word);

    // A read that waits long holds the pick until it is served
    watch_picks(model[0].pick_checks);
    probe_value.delete();
    probe_care.delete();
    probe_sched = s;
    probe_table = table_number;
    probe_warp = warp;
    probe_entry = entry;
    probe_word = word;
    probe_active = 1;
    ahb_read(address, value);
    @(posedge core_clk);
    #(core_period * 0.5);
    probe_active = 0;
    watch_picks(model[0].pick_checks);
    matched = 0;
    checked = 1;
    foreach (probe_value[i]) begin
      if (probe_care[i] == '0)
        checked = 0;
      if ((value & probe_care[i]) == (probe_value[i] & probe_care[i]))
        matched = 1;
    end
    if (checked && !matched) begin
      error($sformatf("table %0d scheduler %0d warp %0d entry %0d word %0d reads %h", table_number, s, warp, entry, word, value));
      foreach (probe_value[i])
        $display("  model held %h care %h", probe_value[i], probe_care[i]);
    end
    table_read_value = value;
    tables_read++;
    tables_checked += checked;
  endtask

  int          tables_read;
  int          tables_checked;
  logic [31:0] table_read_value;

  // waiting
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic bit all_done();
    if (launch_queue.size() != 0 || pending[0].size() != 0 || pending[1].size() != 0)
      return 0;
    if (stalls[0].size() != 0 || stalls[1].size() != 0 || releases[0].size() != 0 || releases[1].size() != 0)
      return 0;
    return model[0].idle() && model[1].idle();
  endfunction

  task automatic wait_done(string phase);
    while (!all_done()) begin
      @(posedge core_clk);
      for (int s = 0; s < 2; s++)
        if (!errors_expected && model[s].error_count != 0)
          fail_now($sformatf("scheduler %0d: the model reports error cause %0d for warp %0d split %0d", s, model[s].error_cause, model[s].error_warp, model[s].error_split));
    end
    wait_cycles(8);
    $display("cycle %0d: %s done, %0d and %0d issues", cycle, phase, model[0].issues, model[1].issues);
  endtask

  // Accesses that need the core get ERROR until STATUS.CORE_RESET reads 0,
  // at most 12 fabric_clk cycles after the release. The release comes just
  // after a fabric_clk edge, so the first CTRL read is sampled at the next
  // edge, before the synchronizer of CORE_RESET can pass the release on, and
  // must fail. CTRL and STATUS reads then alternate: a CTRL read before a
  // STATUS read of 1 must fail, and the CTRL read after a STATUS read of 0
  // must be served.
  localparam int CORE_RESET_BOUND = 12;

  task automatic release_core_reset(logic [31:0] ctrl_expected);
    @(posedge fabric_clk);
    #(0.25);
    core_rst_n = 1'b1;
    check_core_release(ctrl_expected);
  endtask

  task automatic check_core_release(logic [31:0] ctrl_expected);
    logic [31:0] value;
    logic [31:0] status;
    bit failed;
    bit lost;
    bit first_failed;
    bit ctrl_failed;
    int released_at;
    int first_edge;
    int last_set;
    released_at = fabric_edges;
    last_set = 0;

    // Read CTRL in the first cycle after the release
    ahb_access(0, ADDR_CTRL, '0, value, first_failed, lost);
    first_edge = ahb_sample_edge - released_at;
    ctrl_failed = first_failed;
    if (first_edge != 1)
      error($sformatf("first access after the core reset sampled at fabric_clk edge %0d, not the first", first_edge));
    else if (!first_failed)
      error("CTRL read at the first fabric_clk edge after the core reset was served");

    // Alternate STATUS and CTRL reads until CORE_RESET reads 0
    status = 32'h8000_0000;
    while (status[31]) begin
      ahb_access(0, ADDR_STATUS, '0, status, failed, lost);
      if (failed || lost) begin
        error("STATUS read after the core reset failed");
        return;
      end
      if (status[31]) begin
        last_set = ahb_sample_edge - released_at;
        if (status != 32'h8000_0000)
          error($sformatf("STATUS reads %h while CORE_RESET is set, expected 80000000", status));
        if (last_set > CORE_RESET_BOUND) begin
          error($sformatf("STATUS.CORE_RESET still reads 1 %0d fabric_clk cycles after the release of core_rst_n", last_set));
          return;
        end
        if (!ctrl_failed)
          error("an access that needs the core was served while STATUS.CORE_RESET read 1");
        ahb_access(0, ADDR_CTRL, '0, value, ctrl_failed, lost);
      end
    end
    $display("core reset release: access at fabric_clk edge %0d got %s, STATUS.CORE_RESET read %s0 at edge %0d", first_edge,
             first_failed ? "ERROR" : "OKAY", last_set > 0 ? $sformatf("1 at edge %0d, ", last_set) : "", ahb_sample_edge - released_at);

    // Expect CTRL to be served from then on
    ahb_access(0, ADDR_CTRL, '0, value, failed, lost);
    if (failed || lost || value !== ctrl_expected)
      error($sformatf("CTRL read after STATUS.CORE_RESET read 0: %s %h, expected OKAY %h", failed ? "ERROR" : "OKAY", value, ctrl_expected));
  endtask

  // reset sequences
  task automatic core_reset(int low_cycles);
    @(posedge core_clk);
    #(core_period * 0.1);
    core_rst_n = 1'b0;
    repeat (low_cycles) @(posedge core_clk);
    #(core_period * 0.1);
    core_rst_n = 1'b1;
  endtask

  // Both resets fall after time zero, so that the asynchronous clears act
  // whatever state the flip-flops start in.
  task automatic start_up();
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    #(1.0);
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (6) @(posedge fabric_clk);
    #(0.4);
    fabric_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    release_core_reset(32'h3);
    read_config();
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_CTRL, 32'h3, "CTRL");
    expect_register(ADDR_STATUS, 32'h0, "STATUS");
    while (launch_ready !== 1'b1)
      @(posedge core_clk);
  endtask

  task automatic read_config();
    logic [31:0] value;
    ahb_read(ADDR_CONFIG, value);
    warps = int'(value[5:0]);
    $display("CONFIG.WARPS = %0d", warps);
    if (warps < 24 || warps > 32 || value[31:6] != '0)
      fail_now($sformatf("CONFIG reads %h, WARPS must be 24 to 32", value));
    model[0].warps = warps;
    model[1].warps = warps;
    model[0].launch_bound = LAUNCH_SLACK + warps;
    model[1].launch_bound = LAUNCH_SLACK + warps;
    model[0].pick_bound = 8 * warps + 16;
    model[1].pick_bound = 8 * warps + 16;
  endtask

  // Check that eligible splits issue in time and no earlier, only while the
  // picks run and the issue ports are always ready, so that every pick is
  // on the port three cycles later
  function automatic void watch_picks(bit on);
    for (int s = 0; s < 2; s++) begin
      model[s].pick_checks = on;
      model[s].exact_pick = on;
      model[s].pause_picks(cycle);
    end
  endfunction

  // end of run: errors, counters
  task automatic check_status(logic [31:0] expected);
    expect_register(ADDR_STATUS, expected, "STATUS");
  endtask

  task automatic check_counters();
    logic [31:0] value;
    for (int s = 0; s < 2; s++) begin
      logic [15:0] base;
      base = s ? 16'h0040 : 16'h0020;
      ahb_read(base, value);
      if (value != model[s].issues)
        error($sformatf("scheduler %0d issue counter %0d, model %0d", s, value, model[s].issues));
      // Count every accepted return, dropped ones too
      ahb_read(base + 16'h4, value);
      if (value != model[s].returns_sent)
        error($sformatf("scheduler %0d return counter %0d, model %0d accepted (%0d applied)", s, value, model[s].returns_sent,
                        model[s].returns_applied));

      // Count divergent branches that were applied, not held ones
      ahb_read(base + 16'h8, value);
      if (value != model[s].divergences - model[s].divergences_held)
        error($sformatf("scheduler %0d divergence counter %0d, model %0d applied (%0d more held, %0d of those issued again at once)", s,
                        value, model[s].divergences - model[s].divergences_held, model[s].divergences_held, model[s].quick_holds));
      ahb_read(base + 16'hC, value);
      if (value != model[s].merges)
        error($sformatf("scheduler %0d merge counter %0d, model %0d", s, value, model[s].merges));
      ahb_read(base + 16'h10, value);
      if (value != model[s].serials)
        error($sformatf("scheduler %0d serial counter %0d, model %0d", s, value, model[s].serials));
      $display("scheduler %0d: %0d issues, %0d returns, %0d divergent, %0d merges, %0d serial, %0d held, %0d deferred rows, %0d joins",
               s, model[s].issues, model[s].returns_applied, model[s].divergences, model[s].merges, model[s].serials, model[s].holds,
               model[s].deferred_writes, model[s].joins);
      $display("scheduler %0d: %0d returns accepted, %0d applied; %0d and %0d free searches passed over an entry freed one and two cycles earlier",
               s, model[s].returns_sent, model[s].returns_applied, model[s].passed_over[0], model[s].passed_over[1]);
      if (model[s].worst_idle_launch != 0)
        $display("scheduler %0d: launch to a free warp on the issue port after %0d cycles at worst", s, model[s].worst_idle_launch);
    end
  endtask

  task automatic check_error(int s, int cause, int warp, int split_number);
    logic [31:0] value;
    ahb_read(ADDR_STATUS, value);
    if (value[s] !== 1'b1)
      error($sformatf("STATUS %h: ERR%0d not set after cause %0d", value, s, cause));
    ahb_read(ADDR_ERRCAP0 + 16'(4 * s), value);
    if (value[3:0] != 4'(cause) || value[8:4] != 5'(warp) || value[11:9] != 3'(split_number))
      error($sformatf("ERRCAP%0d reads %h, expected cause %0d warp %0d split %0d", s, value, cause, warp, split_number));
    else
      $display("ERRCAP%0d: cause %0d warp %0d split %0d", s, cause, warp, split_number);
    ahb_write(ADDR_STATUS, 32'(1 << s));
    model[s].clear_error();
    ahb_read(ADDR_STATUS, value);
    if (value[s] !== 1'b0)
      error($sformatf("STATUS %h: ERR%0d did not clear", value, s));
  endtask

  task automatic check_no_errors();
    for (int s = 0; s < 2; s++)
      if (model[s].error_count != 0)
        error($sformatf("model of scheduler %0d expects error cause %0d (warp %0d split %0d)", s, model[s].error_cause, model[s].error_warp, model[s].error_split));
    check_status(32'h0);
  endtask

  task automatic check_pointer(int s, int warp);
    logic [31:0] value;
    ahb_read(table_address(s, 5, warp, 0, 1), value);
    if (value[31:3] != '0 || (last_split[s][warp] >= 0 && int'(value[2:0]) != last_split[s][warp]))
      error($sformatf("scheduler %0d warp %0d: round-robin pointer word reads %h, the last split issued was %0d", s, warp, value,
                      last_split[s][warp]));
  endtask

  int swept_parked;

  // Hold both picks and the scoreboard releases, let the returns in flight
  // land, then read the split and slot flip-flops, live mask and pointer of
  // every warp. Either table is read whole, or only where the model holds a
  // valid or parked entry. Read whole, the slot table checks the fields that
  // closed slots keep. The live mask and pointer can be left out.
  task automatic sweep_tables(string when, bit every_split, bit every_slot, bit warp_words = 1);
    int start;
    int first_read;
    int parked;
    bit watching;
    start = cycle;
    first_read = tables_read;
    progress_check = 0;
    watching = model[0].pick_checks;
    watch_picks(0);
    releases_held = 1;
    ahb_write(ADDR_CTRL, 32'h0);
    while (pending[0].size() != 0 || pending[1].size() != 0 || issue_valid(0) || issue_valid(1)) begin
      @(posedge core_clk);
      if (cycle - start > 2000)
        fail_now("returns still in flight 2000 cycles after the picks were held");
    end
    wait_cycles(8);
    parked = 0;
    for (int s = 0; s < 2; s++)
      for (int w = 0; w < warps; w++)
        for (int entry = 0; entry < 8; entry++)
          parked += model[s].split[w][entry].parked;
    swept_parked = parked;
    for (int s = 0; s < 2; s++)
      for (int w = 0; w < warps; w++) begin
        for (int entry = 0; entry < 8; entry++) begin
          if (every_split || model[s].split[w][entry].valid || model[s].split[w][entry].parked)
            check_table(s, 3, w, entry, 0);
          if (every_slot || model[s].slot[w][entry].valid)
            check_table(s, 4, w, entry, 0);
        end
        if (warp_words) begin
          check_table(s, 5, w, 0, 0);
          check_pointer(s, w);
        end
      end
    ahb_write(ADDR_CTRL, 32'h3);
    releases_held = 0;
    watch_picks(watching);
    last_activity = cycle;
    progress_check = 1;
    $display("cycle %0d: flip-flops of every warp read %s, %0d words in %0d cycles, %0d splits parked", cycle, when, tables_read - first_read,
             cycle - start, parked);
  endtask

  // runs

  task automatic wait_until_started(int limit);
    int start;
    start = cycle;
    while (launch_queue.size() != 0 || model[0].pending_launches() != 0 || model[1].pending_launches() != 0) begin
      @(posedge core_clk);
      if (cycle - start > limit)
        fail_now("launches did not start");
    end
  endtask

  function automatic int issues_at(int at);
    return at < 1 ? 0 : issue_total[at - 1];
  endfunction

  function automatic int returns_at(int at);
    return at < 1 ? 0 : return_total[at - 1];
  endfunction

  // a mix of directed divergence for one warp
  function automatic int directed_program(int kind);
    case (kind % 10)
      0:       return programs.nest_program(3);
      1:       return programs.chain_program(4, 0);
      2:       return programs.chain_program(5, 1);
      3:       return programs.switch_program(2, 1);
      4:       return programs.loop_program();
      5:       return programs.deep_program(3, 0, 1);
      6:       return programs.deep_program(4, 0, 0);
      7:       return programs.exit_subtree_program();
      8:       return programs.switch_program(2, 0);
      default: return programs.random_program(4, 2, 1);
    endcase
  endfunction

  function automatic logic [31:0] launch_mask_for(int index);
    if (index % 5 == 4)
      return rng.next() | 32'h0000_0101;
    return '1;
  endfunction

  // Sustained traffic on both schedulers. The window opens once every warp
  // runs and closes before the first warp runs out of work.
  task automatic test_workload();
    int   prog;
    int   window_start;
    int   window_end;
    int   issues;
    int   returns;
    real  issue_rate;
    real  return_rate;
    work_conserving = 1;
    cycle_limit = 30000;
    watch_picks(1);
    for (int w = 0; w < warps; w++)
      for (int s = 0; s < 2; s++) begin
        prog = programs.sized_program(programs.rng.range(5, 7), WORKLOAD_LENGTH, w % 4 == 3);
        launch(s, w, prog);
      end
    wait_until_started(2000);
    window_start = cycle + 100;
    $display("cycle %0d: all %0d warps run", cycle, 2 * warps);
    while (model[0].finished_warps == 0 && model[1].finished_warps == 0)
      @(posedge core_clk);
    window_end = cycle - 100;
    $display("cycle %0d: first warp done", cycle);
    wait_done("workload");
    if (window_end - window_start < 1000)
      error($sformatf("throughput window of %0d cycles is too short", window_end - window_start));
    issues = issues_at(window_end) - issues_at(window_start);
    returns = returns_at(window_end) - returns_at(window_start);
    issue_rate = real'(issues) / real'(window_end - window_start);
    return_rate = real'(returns) / real'(window_end - window_start);
    $display("window cycles %0d to %0d: %0d issues, %0d returns", window_start, window_end, issues, returns);
    $display("FIGURE issue_rate %0.4f", issue_rate);
    $display("FIGURE return_rate %0.4f", return_rate);
    check_counters();
    check_no_errors();
  endtask

  // Nested divergence, joins, loops and immediate arrivals, after the
  // latency probe on an idle scheduler and before the chains through the
  // deferred row write.
  task automatic test_nest();
    cycle_limit = 40000;
    latency_low = 2;
    latency_high = 2;
    model[0].latency_checks = 1;
    model[0].exact_pick = 1;
    model[1].exact_pick = 1;
    launch(0, 0, programs.chain_program(2, 0));
    wait_done("latency probe");
    $display("return to next issue %0d cycles, launch to first issue %0d cycles", model[0].worst_solo, model[0].worst_idle_launch);
    if (model[0].worst_solo == 0 || model[0].worst_idle_launch == 0)
      error("latency probe measured nothing");
    model[0].latency_checks = 0;
    latency_high = 20;
    watch_picks(1);
    for (int round = 0; round < 3; round++)
      for (int w = 0; w < warps; w++)
        for (int s = 0; s < 2; s++)
          launch(s, w, directed_program(w + round * 3 + s), launch_mask_for(w + round));
    wait_done("nest");
    defer_every_split();
    check_counters();
    check_no_errors();
  endtask

  // Take every split of every warp through the deferred row write. Each warp
  // runs alone with fixed decode latencies, so that the new split comes next
  // in round-robin order after the branching split, and would be picked in
  // the cycle of its row write if it were eligible that early. Launched into
  // split 0, the four chains take splits 1 to 3, 5 to 7, 0 and 4 through it.
  task automatic defer_every_split();
    string chains[4];
    int    start;
    int    missing;
    int    saved[4];
    chains = '{"TTTTTTT", "LTTTTTT", "SLTTTTTT", "LSLTTTTT"};
    saved = '{latency_low, latency_high, slow_low, slow_high};
    latency_low = 2;
    latency_high = 2;
    slow_low = 60;
    slow_high = 60;
    for (int w = 0; w < warps; w++)
      foreach (chains[k]) begin
        for (int s = 0; s < 2; s++)
          launch(s, w, programs.chain_of_arms(chains[k]));
        start = cycle;
        while (!all_done()) begin
          @(posedge core_clk);
          if (cycle - start > 2000)
            fail_now($sformatf("warp %0d: chain %s did not finish", w, chains[k]));
        end
      end
    latency_low = saved[0];
    latency_high = saved[1];
    slow_low = saved[2];
    slow_high = saved[3];
    missing = 0;
    for (int s = 0; s < 2; s++)
      for (int w = 0; w < warps; w++)
        for (int x = 0; x < 8; x++)
          if (model[s].deferred_splits[w][x] == 0) begin
            missing++;
            if (missing <= 4)
              error($sformatf("scheduler %0d warp %0d split %0d was never taken through the deferred row write", s, w, x));
          end
    $display("cycle %0d: every warp ran its four chains alone, %0d of %0d splits taken through the deferred row write", cycle,
             16 * warps - missing, 16 * warps);
  endtask

  // serial programs, one of eight kinds on every warp, each within the
  // nesting limit: a side tree of depth 3 and at most five chain slots
  function automatic int serial_variant(int kind);
    case (kind % 8)
      0:       return programs.serial_chain_program(4, -1, 0, 5);
      1:       return programs.serial_chain_program(6, 6, 1, 5);
      2:       return programs.serial_chain_program(6, -1, 0, 5);
      3:       return programs.serial_chain_program(5, 6, 1, 5);
      4:       return programs.serial_chain_program(5, -1, 0, 5);
      5:       return programs.serial_chain_program(4, 6, 1, 5);
      6:       return programs.serial_loop_program(5);
      default: return programs.serial_chain_program(6, 6, 2, 5);
    endcase
  endfunction

  // else-if chains and a divergent loop on warps whose splits are all used
  task automatic test_serial();
    cycle_limit = 40000;
    latency_low = 2;
    latency_high = 10;

    // Scoreboard traffic reaches every split, since these warps use them all
    stall_percent = 10;
    same_cycle_percent = 15;
    idle_stall_percent = 300;
    stray_event_percent = 100;
    watch_picks(1);
    for (int round = 0; round < 2; round++)
      for (int w = 0; w < warps; w++)
        for (int s = 0; s < 2; s++)
          launch(s, w, serial_variant(w + 3 * s + 5 * round));
    wait_done("serial");

    // Read back every closed slot of the chains
    sweep_tables("after the chains", 0, 1, 0);

    for (int s = 0; s < 2; s++) begin
      $display("scheduler %0d: %0d serial slots; under a serial slot %0d branches took a concurrent slot, %0d with one side at the pdom a serial one",
               s, model[s].serials, model[s].under_serial_concurrent, model[s].under_serial_immediate);
      if (model[s].serials == 0)
        error($sformatf("scheduler %0d ran no serial slot", s));
    end
    if (model[0].under_serial_concurrent + model[1].under_serial_concurrent == 0)
      error("no branch under a serial slot took a concurrent slot");
    check_counters();
    check_no_errors();
  endtask

  // Kind 3 is the one that fills split RAM 1, so that warp 3 of scheduler 0
  // runs it.
  function automatic int overflow_variant(int kind);
    case (kind % 4)
      0:       return programs.nest_program(4);
      1:       return programs.deep_program(8, 0, 0);
      2:       return programs.deep_program(9, 0, 1);
      default: return programs.ram_full_program(9, 12);
    endcase
  endfunction

  // slot overflow, held branches and splits through the deferred row write
  task automatic test_overflow();
    int start;
    int full_warp;
    cycle_limit = 40000;
    latency_low = 2;
    latency_high = 10;
    watch_picks(1);
    // every kind on every warp, one round after the other
    for (int round = 0; round < 4; round++)
      for (int w = 0; w < warps; w++)
        for (int s = 0; s < 2; s++)
          launch(s, w, overflow_variant(w + s + round));

    // splits 1 to 3 of a warp whose split RAM 1 is full
    // Which warp of scheduler 0 gets there first depends on the return timing.
    start = cycle;
    full_warp = -1;
    while (full_warp < 0) begin
      @(posedge core_clk);
      for (int w = 0; w < warps && full_warp < 0; w++)
        if (model[0].split[w][1].valid && model[0].split[w][2].valid && model[0].split[w][3].valid && !model[0].split[w][3].deferred &&
            model[0].split[w][4].valid && model[0].split[w][5].valid && model[0].split[w][6].valid && model[0].split[w][7].valid)
          full_warp = w;
      if (full_warp < 0 && cycle - start > 3000)
        fail_now("no warp of scheduler 0 used splits 1 to 3 beside a full split RAM 1");
    end
    for (int s = 1; s < 4; s++)
      check_table(0, 3, full_warp, s, 0);
    $display("warp %0d runs on splits 1 to 3 beside a full split RAM 1", full_warp);
    wait_done("overflow");
    for (int s = 0; s < 2; s++)
      $display("scheduler %0d: %0d held branches (%0d released at once after a free in flight), %0d serial slots", s, model[s].holds,
               model[s].quick_holds, model[s].serials);
    if (model[0].holds + model[1].holds == 0)
      error("no branch was held");
    check_counters();
    check_no_errors();
  endtask

  function automatic int exit_variant(int kind);
    case (kind % 6)
      0:       return programs.exit_subtree_program();
      1:       return programs.exit_switch_program(2);
      2:       return programs.exit_loop_program();
      3:       return programs.random_program(4, 2, 1);
      4:       return programs.exit_switch_program(3);
      default: return programs.exit_subtree_program();
    endcase
  endfunction

  // exits inside divergence, and launches into warps that are still live
  task automatic test_exits();
    cycle_limit = 40000;
    watch_picks(1);
    for (int round = 0; round < 3; round++)
      for (int w = 0; w < warps; w++)
        for (int s = 0; s < 2; s++)
          launch(s, w, exit_variant(w + s + 2 * round), launch_mask_for(w + round));
    wait_done("exits");
    check_counters();
    check_no_errors();
  endtask

  task automatic inject_return(int s, int warp, int split_number, logic [1:0] kind);
    pending_t entry;
    entry.record = '0;
    entry.record.warp = 5'(warp);
    entry.record.split = 3'(split_number);
    entry.record.kind = kind;
    entry.record.mask = 32'h0000_00FF;
    entry.record.next_pc = 30'h100;
    entry.issued = cycle;
    entry.due = cycle + 1;
    entry.earliest = cycle + 1;
    entry.gang = 0;
    entry.prio = 0;
    entry.ignored = 0;
    pending[s].push_back(entry);
    wait_cycles(6);
  endtask

  // The drain frees the kept split in kind 0 and releases into it in the
  // others, whose side arms move it to other split numbers (5, 2, 6, 3, 7
  // after a launch into split 0)
  function automatic int inconsistent_variant(int kind);
    if (kind % 6 == 0)
      return programs.inconsistent_program(5, 0, 0);
    return programs.inconsistent_program(0, 3, kind % 6 - 1);
  endfunction

  // Decode sends a return for an idle split in every cycle while STATUS is
  // written, so the clear meets an error report. The capture must then hold
  // an error of the stream, not the one before the clear.
  task automatic clear_during_errors();
    pending_t entry;
    int       stream_end;
    for (int s = 0; s < 2; s++)
      inject_return(s, 3, 5, 2'd0);
    entry.record = '0;
    entry.record.warp = 5'd9;
    entry.record.split = 3'd6;
    entry.record.mask = 32'h0000_0F00;
    entry.record.next_pc = 30'h200;
    entry.gang = 0;
    entry.prio = 0;
    entry.ignored = 0;
    for (int s = 0; s < 2; s++)
      for (int i = 0; i < 160; i++) begin
        entry.issued = cycle + 2 + i;
        entry.due = entry.issued;
        entry.earliest = entry.issued;
        pending[s].push_back(entry);
      end
    stream_end = cycle + 161;
    wait_cycles(20);
    ahb_write(ADDR_STATUS, 32'h3);
    model[0].clear_error();
    model[1].clear_error();
    if (cycle > stream_end - 10)
      error("the STATUS write outlasted the stream of errors");
    while (pending[0].size() != 0 || pending[1].size() != 0)
      @(posedge core_clk);
    wait_cycles(8);
    for (int s = 0; s < 2; s++)
      check_error(s, 1, 9, 6);
  endtask

  // Core reset in the middle of the run, to free warps that stay held
  task automatic reset_core();
    @(posedge core_clk);
    #(core_period * 0.1);
    core_rst_n = 1'b0;
    wait_cycles(10);
    release_core_reset(32'h3);
    while (launch_ready !== 1'b1)
      @(posedge core_clk);
  endtask

  // Each warp in turn runs the program one level past the nesting limit on
  // both schedulers, with short loops, and reports cause 5. Warps run one at
  // a time, because the deferred row buffer is shared and another warp's
  // use of it can let a level run serially, after which the program
  // completes. The warps stay held until a core reset frees them all. A deferred row write of a later
  // warp issues the held branches of the earlier ones again, so the capture
  // can name any of them.
  task automatic hold_every_warp();
    logic [31:0] value;
    int          start;
    int          checked;
    bit          waiting;
    latency_low = 2;
    latency_high = 6;
    checked = 0;
    for (int first = 0; first < warps; first++) begin
      for (int s = 0; s < 2; s++)
        launch(s, first, programs.past_depth_program(8));
      start = cycle;
      do begin
        @(posedge core_clk);
        waiting = 0;
        waiting = !model[0].stuck[first] || !model[1].stuck[first];
        if (cycle - start > 3000)
          fail_now($sformatf("warp %0d: no cause 5 on both schedulers within 3000 cycles", first));
      end while (waiting);
      wait_cycles(4);

      // Expect both ERR bits and both captures, then clear both
      ahb_read(ADDR_STATUS, value);
      if (value[1:0] != 2'b11)
        error($sformatf("warp %0d: STATUS %h after cause 5 on both schedulers", first, value));
      for (int s = 0; s < 2; s++) begin
        ahb_read(ADDR_ERRCAP0 + 16'(4 * s), value);
        if (value[11:0] != {3'(model[s].error_split), 5'(model[s].error_warp), 4'd5})
          error($sformatf("ERRCAP%0d reads %h, expected cause 5 warp %0d split %0d", s, value, model[s].error_warp, model[s].error_split));
        else
          checked++;
        model[s].clear_error();
      end
      ahb_write(ADDR_STATUS, 32'h3);
    end
    $display("cycle %0d: %0d warps reported every valid split held, %0d captures checked", cycle, 2 * warps, checked);

    // only the core reset frees them
    reset_core();
    check_status(32'h0);
    latency_low = 2;
    latency_high = 20;
  endtask

  task automatic test_errors();
    logic [31:0] value;
    cycle_limit = 40000;
    errors_expected = 1;
    watch_picks(1);

    hold_every_warp();

    // Inconsistent post-dominators on every warp, then clean runs of some.
    // Pending drains hold the picks, so launches get no bound here. Idle
    // splits are stalled now and then, so that some wait beside the drains.
    model[0].launch_bound = NEVER;
    model[1].launch_bound = NEVER;
    idle_stall_percent = 300;
    for (int round = 0; round < 6; round++)
      for (int w = 0; w < warps; w++)
        for (int s = 0; s < 2; s++)
          launch(s, w, inconsistent_variant(w + s + round));
    wait_cycles(300);
    sweep_tables("after the first drains", 0, 0);
    wait_done("inconsistent post-dominators");
    idle_stall_percent = 0;
    $display("drains released into the kept split: %0d and %0d", model[0].drain_releases, model[1].drain_releases);
    if (model[0].drain_releases == 0 || model[1].drain_releases == 0)
      error("a drain never released into its kept split");
    model[0].launch_bound = LAUNCH_SLACK + warps;
    model[1].launch_bound = LAUNCH_SLACK + warps;
    for (int s = 0; s < 2; s++) begin
      if (model[s].cause_seen[6] != 6 * warps)
        error($sformatf("model of scheduler %0d saw %0d cause 6 errors on %0d warps", s, model[s].cause_seen[6], warps));
      check_error(s, 6, model[s].error_warp, model[s].error_split);
    end
    for (int w = 0; w < warps; w += 5)
      for (int s = 0; s < 2; s++)
        launch(s, w, programs.nest_program(3));
    wait_done("recovery");

    // reserved kind, sent ahead of the real return
    kind3_request[1] = 1;
    launch(1, 1, programs.straight_program(12));
    wait_done("reserved kind");
    check_error(1, 3, model[1].error_warp, model[1].error_split);

    // returns for splits that are not valid and busy, first one captured
    inject_return(0, 5, 7, 2'd0);
    inject_return(0, 6, 2, 2'd1);
    check_error(0, 1, 5, 7);
    clear_during_errors();

    // warps at or above WARPS
    if (warps < 32) begin
      inject_return(1, warps, 3, 2'd0);
      check_error(1, 2, warps, 3);
      add_event(1, 1, reserve(0, 1, cycle + 2), warps, 1);
      add_event(0, 1, reserve(1, 1, cycle + 3), warps, 1);
      launch(0, 31, programs.straight_program(8));
      wait_done("launch above WARPS");
      check_error(0, 4, 31, 0);
    end else begin
      $display("WARPS is 32: no warp number lies at or above it");
    end

    // drops without a report
    launch(0, 3, programs.straight_program(8), '0);
    stray_event_percent = 200;
    launch(1, 4, programs.nest_program(3));
    wait_done("dropped launch and stray events");
    stray_event_percent = 0;
    check_status(32'h0);

    // launches to a live warp wait and hold the launches behind them
    launch(1, 2, programs.straight_program(120));
    launch(1, 2, programs.chain_program(4, 0));
    launch(0, 6, programs.straight_program(8));
    launch(1, 2, programs.nest_program(3));
    wait_done("launches to a live warp");

    // bus responses
    expect_response(0, ADDR_ID, 3'd0, 2'b10, 1, "byte read of ID");
    expect_response(0, 16'h0100, 3'd2, 2'b10, 1, "read of an unmapped address");
    expect_response(0, ADDR_CTRL + 16'd2, 3'd2, 2'b10, 1, "unaligned read of CTRL");
    expect_response(1, ADDR_CTRL + 16'd1, 3'd2, 2'b10, 1, "unaligned write of CTRL");
    expect_response(1, 16'h4000, 3'd2, 2'b10, 1, "write to a table");
    expect_response(0, 16'h4000 | (16'd6 << 11), 3'd2, 2'b10, 1, "read of table 6");
    expect_response(0, 16'h8000 | (16'd7 << 11), 3'd2, 2'b10, 1, "read of table 7");
    expect_response(1, ADDR_ID, 3'd2, 2'b10, 0, "write to ID");
    expect_response(1, ADDR_CONFIG, 3'd2, 2'b10, 0, "write to CONFIG");
    expect_response(0, ADDR_CTRL, 3'd2, 2'b00, 0, "IDLE transfer");
    expect_response(0, ADDR_CTRL, 3'd2, 2'b01, 0, "BUSY transfer");
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    ahb_read(ADDR_CONFIG, value);
    if (int'(value) != warps)
      error($sformatf("CONFIG changed to %h", value));
    expect_register(ADDR_CTRL, 32'h3, "CTRL");
    check_status(32'h0);
    check_counters();
  endtask

  // stall and release traffic, first with ready high, then toggled
  task automatic test_stalls();
    cycle_limit = 50000;
    stall_percent = 35;
    same_cycle_percent = 15;
    idle_stall_percent = 40;
    stray_event_percent = 20;
    watch_picks(1);
    for (int w = 0; w < warps; w++)
      for (int s = 0; s < 2; s++)
        launch(s, w, directed_program(w + s * 5), launch_mask_for(w));
    wait_until_started(2000);

    // Hold the releases a while first, so that many splits end stalled and park
    wait_cycles(100);
    releases_held = 1;
    wait_cycles(300);
    sweep_tables("among stalls", 0, 0);
    wait_done("stalls with ready high");
    watch_picks(0);
    idle_stall_percent = 0;
    ready_percent[0] = 65;
    ready_percent[1] = 80;
    for (int w = 0; w < warps; w++)
      for (int s = 0; s < 2; s++)
        launch(s, w, directed_program(w + s * 3 + 1));
    wait_done("stalls with ready toggling");
    $display("stalled splits: %0d diverged, %0d ended and parked, %0d merges inherited a stall",
             model[0].stalled_divergences + model[1].stalled_divergences, model[0].stalled_arrivals + model[1].stalled_arrivals,
             model[0].inherited_merges + model[1].inherited_merges);
    if (model[0].stalled_divergences + model[1].stalled_divergences == 0 || model[0].stalled_arrivals + model[1].stalled_arrivals == 0 ||
        model[0].inherited_merges + model[1].inherited_merges == 0)
      error("a stalled split never diverged, parked or merged");
    park_every_split();
    check_counters();
    check_no_errors();
  endtask

  // Every path of every warp exits stalled while the releases are held, so
  // that all eight splits of each warp are parked when they are read
  task automatic park_every_split();
    int start;
    stall_percent = 0;
    idle_stall_percent = 0;
    stray_event_percent = 0;
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    releases_held = 1;
    park_exits = 1;
    for (int w = 0; w < warps; w++)
      for (int s = 0; s < 2; s++)
        launch(s, w, programs.exit_switch_program(3));
    start = cycle;
    while (launch_queue.size() != 0 || pending[0].size() != 0 || pending[1].size() != 0 || !model[0].idle() || !model[1].idle()) begin
      @(posedge core_clk);
      if (cycle - start > 5000)
        fail_now("the exit programs did not end while their releases were held");
    end
    park_exits = 0;

    // Stall every parked split again, which the design must drop
    for (int w = 0; w < warps; w++)
      for (int s = 0; s < 2; s++)
        for (int entry = 0; entry < 8; entry++)
          add_event(1, s, reserve(0, s, cycle + 2), w, entry);
    while (stalls[0].size() != 0 || stalls[1].size() != 0)
      @(posedge core_clk);
    sweep_tables("with every split parked", 0, 0, 0);
    if (swept_parked != 16 * warps)
      error($sformatf("%0d splits were parked when read, expected all %0d", swept_parked, 16 * warps));
    wait_done("parked splits released");
  endtask

  // launches under full-rate uniform returns
  task automatic test_launch();
    int start;
    cycle_limit = 30000;
    latency_low = 2;
    latency_high = 6;
    work_conserving = 1;

    // hold the picks so that every warp lands in split 0
    ahb_write(ADDR_CTRL, 32'h0);
    model[0].launch_checks = 0;
    model[1].launch_checks = 0;
    progress_check = 0;
    model[0].launch_bound = NEVER;
    model[1].launch_bound = NEVER;
    for (int w = 1; w < warps; w++)
      for (int s = 0; s < 2; s++)
        launch(s, w, programs.straight_program(150));
    while (launch_queue.size() != 0)
      @(posedge core_clk);
    wait_cycles(20);
    ahb_write(ADDR_CTRL, 32'h3);
    progress_check = 1;
    watch_picks(1);
    wait_until_started(2000);
    model[0].launch_checks = 1;
    model[1].launch_checks = 1;
    model[0].launch_bound = LAUNCH_SLACK + warps;
    model[1].launch_bound = LAUNCH_SLACK + warps;
    model[0].worst_launch = 0;
    model[1].worst_launch = 0;

    // warp 0 relaunched while still live, under uniform returns every cycle
    start = cycle;
    for (int k = 0; k < 6; k++)
      for (int s = 0; s < 2; s++)
        launch(s, 0, programs.straight_program(8 + 4 * k));
    while (launch_queue.size() != 0 || model[0].launches[0].size() != 0 || model[1].launches[0].size() != 0 || model[0].running[0] || model[1].running[0])
      @(posedge core_clk);
    $display("cycle %0d: six launches into warp 0 of each scheduler took %0d cycles, worst launch to issue %0d and %0d cycles",
             cycle, cycle - start, model[0].worst_launch, model[1].worst_launch);
    $display("return rate during the launches: %0d returns in %0d cycles", returns_at(cycle) - returns_at(start), cycle - start);
    $display("%0d and %0d of the launches wrote split 4", model[0].launches_high, model[1].launches_high);
    wait_done("launch");
    check_counters();
    check_no_errors();
  endtask

  // table readback under traffic, and a scheduler enable switched off
  task automatic test_readback();
    int s;
    int w;
    int table_number;
    int entry;
    int earlier_issues;
    cycle_limit = 40000;
    tables_read = 0;
    tables_checked = 0;
    for (int k = 0; k < warps; k++)
      for (int x = 0; x < 2; x++)
        launch(x, k, k % 3 == 0 ? programs.random_program(4, 3, 1) : directed_program(k + x));
    wait_until_started(2000);
    wait_cycles(100);
    sweep_tables("in mid-run", 1, 1);
    while (!all_done() && tables_read < 1100) begin
      s = rng.range(0, 1);
      w = rng.range(0, warps - 1);
      table_number = rng.range(0, 5);
      entry = rng.range(0, 7);
      // mostly entries that the model holds as valid
      if (rng.chance(70))
        for (int k = 0; k < 8; k++)
          if ((table_number == 0 || table_number == 3) ? model[s].split[w][k].valid : model[s].slot[w][k].valid)
            entry = k;
      check_table(s, table_number, w, entry, rng.range(0, 1));
      if (tables_read == 950) begin
        ahb_write(ADDR_CTRL, 32'h2);
        wait_cycles(20);
        earlier_issues = issue_count[0];
        wait_cycles(120);
        if (issue_count[0] != earlier_issues)
          error("scheduler 0 issued with CTRL.EN0 clear");
        ahb_write(ADDR_CTRL, 32'h3);
        $display("cycle %0d: CTRL.EN0 held scheduler 0 for 120 cycles", cycle);
      end
    end
    $display("%0d table words read, %0d checked against the model", tables_read, tables_checked);
    if (tables_checked < tables_read / 3)
      error("too few table reads were determined by the model");
    wait_done("readback");
    for (int k = 0; k < 8; k++)
      check_table(k % 2, 5, k, 0, 0);
    if (warps < 32)
      for (int k = 0; k < 6; k++)
        check_table(k % 2, k, warps + k % (32 - warps), k, 0);
    check_counters();
    check_no_errors();
  endtask

  // core reset in mid-traffic
  task automatic test_core_reset();
    logic [31:0] value;
    int release_cycle;
    int released;
    cycle_limit = 40000;
    errors_expected = 1;
    for (int w = 0; w < 8; w++)
      for (int s = 0; s < 2; s++)
        launch(s, w, directed_program(w + s));
    wait_until_started(1000);
    wait_cycles(300);
    ahb_write(ADDR_CTRL, 32'h1);

    // a long reset with bus accesses during it and launches offered
    launch(0, 9, programs.nest_program(3));
    launch(1, 10, programs.chain_program(4, 0));
    @(posedge core_clk);
    #(core_period * 0.1);
    core_rst_n = 1'b0;
    $display("cycle %0d: core reset asserted", cycle);
    repeat (4) @(posedge fabric_clk);
    expect_register(ADDR_ID, ID_VALUE, "ID during the core reset");
    expect_register(ADDR_STATUS, 32'h8000_0000, "STATUS during the core reset");
    expect_response(0, ADDR_CTRL, 3'd2, 2'b10, 1, "CTRL read during the core reset");
    expect_response(0, 16'h0020, 3'd2, 2'b10, 1, "counter read during the core reset");
    wait_cycles(30);
    launch_enable = 0;
    release_core_reset(32'h3);
    check_status(32'h0);
    for (int k = 0; k < 5; k++) begin
      ahb_read(16'h0020 + 16'(4 * k), value);
      if (value != 0)
        error($sformatf("counter %h reads %0d after the core reset", 16'h0020 + 4 * k, value));
    end
    launch_enable = 1;
    wait_done("first reset");

    // short resets with returns in flight and a launch waiting at the port
    for (int round = 0; round < 4; round++) begin
      for (int w = 0; w < 8; w++)
        for (int s = 0; s < 2; s++)
          launch(s, w, directed_program(w + s + round));
      wait_until_started(1000);
      wait_cycles(rng.range(60, 160));
      @(posedge core_clk);
      #(core_period * 0.1);
      core_rst_n = 1'b0;
      launch(round % 2, 12 + round, programs.chain_program(2, 0));
      // Send the late returns only after the model has seen the release,
      // which comes up to three cycles after the eight reset cycles
      release_cycle = cycle + 8;
      for (int s = 0; s < 2; s++)
        foreach (pending[s][i])
          if (pending[s][i].issued + 60 >= release_cycle + 9)
            pending[s][i].due = rng.range(release_cycle + 9, pending[s][i].issued + 60);
      $display("cycle %0d: core reset asserted with %0d and %0d returns in flight", cycle, pending[0].size(), pending[1].size());
      wait_cycles(8);
      model[round % 2].latency_checks = 1;
      released = cycle;
      release_core_reset(32'h3);
      wait_cycles(70 - (cycle - released));
      while (launch_queue.size() != 0)
        @(posedge core_clk);
      wait_cycles(20);
      model[round % 2].latency_checks = 0;
      $display("launch to first issue after the reset: %0d cycles", model[round % 2].worst_idle_launch);
      if (model[round % 2].worst_idle_launch == 0)
        error("the launch after the reset was not measured");
      for (int s = 0; s < 2; s++)
        if (model[s].error)
          check_error(s, 1, model[s].error_warp, model[s].error_split);
      $display("%0d late returns dropped", model[0].cause_seen[1] + model[1].cause_seen[1]);
      wait_done("short reset");
    end
    if (model[0].cause_seen[1] + model[1].cause_seen[1] == 0)
      error("no late return was sent after a reset");

    // every warp after the reset
    for (int w = 0; w < warps; w++)
      for (int s = 0; s < 2; s++)
        launch(s, w, programs.random_program(2, 1, 0));
    wait_done("launch to every warp");
    check_counters();
    check_status(32'h0);
  endtask

  localparam int CORE_RESET_ROUNDS = 20;

  // Core resets of 2 to 10 cycles from a random phase while every warp of
  // both schedulers runs straight code. Scheduler 0's issue port is ready in
  // 70% of cycles, so picks wait in its issue queue as core_rst_n falls.
  // Decode is reset with the core and drops the returns it holds.
  task automatic test_core_reset_queue();
    int  phase;
    int  low_cycles;
    int  busy[2];
    int  held;
    int  taken;
    int  waited;
    real fell_at;
    real released_at;
    logic [31:0] value;
    bench_defaults();
    watch_picks(0);
    cycle_limit = cycle + 60000;
    ready_percent[0] = 70;
    for (int round = 0; round < CORE_RESET_ROUNDS; round++) begin
      for (int w = 0; w < warps; w++)
        for (int s = 0; s < 2; s++)
          launch(s, w, programs.straight_program(80));
      wait_until_started(2000);
      wait_cycles(rng.range(5, 60));

      // Fall just after the second edge that takes an issue from scheduler
      // 0's port after two edges that held it, while picks refill the queue.
      // Keep the fall and the release away from the bench's sampling point.
      phase = rng.range(30, 120) % 100;
      held = 0;
      taken = 0;
      waited = 0;
      while (taken < 2 && waited < 400) begin
        @(posedge core_clk);
        waited++;
        if (last_valid[0] && !last_ready[0]) begin
          held = taken == 0 ? held + 1 : 1;
          taken = 0;
        end else if (last_valid[0] && held >= 2) begin
          taken++;
        end else begin
          held = 0;
          taken = 0;
        end
      end
      #(core_period * phase / 100.0);
      for (int s = 0; s < 2; s++) begin
        busy[s] = 0;
        for (int w = 0; w < warps; w++)
          busy[s] += model[s].running[w];
      end
      core_rst_n = 1'b0;
      fell_at = $realtime;
      pending[0].delete();
      pending[1].delete();

      // Expect the port flops to clear within a picosecond
      #(0.001);
      if (iss0_valid !== 1'b0 || iss1_valid !== 1'b0 || launch_ready !== 1'b0)
        error($sformatf("iss0_valid %b, iss1_valid %b, launch_ready %b did not fall with core_rst_n", iss0_valid, iss1_valid, launch_ready));

      // Release just after a fabric_clk edge, at least low_cycles later
      low_cycles = rng.range(2, 7);
      #(core_period * low_cycles);
      @(posedge fabric_clk);
      #(0.25);
      core_rst_n = 1'b1;
      released_at = $realtime;
      $display("cycle %0d: core reset %0d of %0d, %0.2f cycles from phase %0d%%, %0d and %0d warps running", cycle, round + 1,
               CORE_RESET_ROUNDS, (released_at - fell_at) / core_period, phase, busy[0], busy[1]);

      // Expect the register checks of the release, with no issue before a launch
      fork
        check_core_release(32'h3);
        while (launch_ready !== 1'b1) begin
          @(posedge core_clk);
          #(core_period * 0.5);
          if (iss0_valid !== 1'b0 || iss1_valid !== 1'b0)
            error($sformatf("iss0_valid %b, iss1_valid %b after the core reset with no warp launched", iss0_valid, iss1_valid));
        end
      join
      check_status(32'h0);
      for (int s = 0; s < 2; s++) begin
        ahb_read(16'h0020 + 16'(32 * s), value);
        if (value != 0)
          error($sformatf("scheduler %0d issue counter reads %0d after the core reset", s, value));
      end
    end

    // Expect scheduling to resume after the last reset
    for (int w = 0; w < warps; w++)
      for (int s = 0; s < 2; s++)
        launch(s, w, programs.straight_program(40));
    wait_done("core_reset_queue");
    check_counters();
    check_no_errors();
  endtask

  // fabric reset in mid-traffic and in the middle of a CTRL write
  task automatic test_fabric_reset();
    logic [31:0] value;
    bit failed;
    bit lost;
    int earlier_issues;
    cycle_limit = 50000;
    for (int w = 0; w < 8; w++)
      for (int s = 0; s < 2; s++)
        launch(s, w, programs.random_program(5, 6, 0));
    wait_until_started(1000);
    for (int trial = 0; trial < 6; trial++) begin
      wait_cycles(60);
      fork
        begin
          logic [31:0] unused;
          bit f;
          bit l;
          ahb_access(1, ADDR_CTRL, 32'h2, unused, f, l);
        end
      join_none
      repeat (trial + 2) @(posedge fabric_clk);
      #(0.25);
      fabric_rst_n = 1'b0;
      earlier_issues = issue_count[1];
      repeat (3) @(posedge fabric_clk);
      #(0.6);
      if (ahb_hreadyout !== 1'b1)
        error("hreadyout not high during the fabric reset");
      ahb_stray_write = 1;
      repeat (2) @(posedge fabric_clk);
      ahb_stray_write = 0;
      repeat (trial + 2) @(posedge fabric_clk);
      if (ahb_hreadyout !== 1'b1)
        error("hreadyout not high during the fabric reset");
      if (issue_count[1] == earlier_issues)
        error("scheduler 1 stopped issuing during the fabric reset");
      #(0.25);
      fabric_rst_n = 1'b1;
      @(posedge fabric_clk);
      #(0.6);
      ahb_access(0, ADDR_CTRL, '0, value, failed, lost);
      if (failed || lost)
        error("first CTRL read after the fabric reset failed");
      else if (value != 32'h3 && value != 32'h2)
        error($sformatf("CTRL reads %h after a fabric reset during its write", value));
      $display("trial %0d: CTRL %h after the fabric reset", trial, value);
      ahb_write(ADDR_CTRL, 32'h3);
      expect_register(ADDR_CTRL, 32'h3, "CTRL");
    end
    wait_done("fabric reset");
    check_counters();
    check_no_errors();
  endtask

  // Start a register write and reset the fabric, and the master with it,
  // fall_ns after the edge that samples the address phase. From the fall on
  // the master drives its reset values, with junk on hwdata.
  task automatic cut_write(logic [15:0] address, logic [31:0] data, logic [31:0] junk, real fall_ns, int low_cycles);
    fork
      begin
        logic [31:0] unused;
        bit failed;
        bit lost;
        ahb_access(1, address, data, unused, failed, lost);
      end
    join_none
    wait (ahb_state == 1);
    @(posedge fabric_clk);
    #(fall_ns);
    fabric_rst_n = 1'b0;
    ahb_reset_wdata = junk;
    ahb_master_reset = 1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
    ahb_hwdata = junk;
    repeat (low_cycles) @(posedge fabric_clk);
    #(0.2);
    if (ahb_hreadyout !== 1'b1)
      error("hreadyout not high during the fabric reset");
    #(0.05);
    fabric_rst_n = 1'b1;
    ahb_master_reset = 0;

    // Let the next access reach the first edge after the synchronized release
    @(posedge fabric_clk);
    #(0.6);
  endtask

  // Expect both schedulers to issue while they have work
  task automatic expect_issuing(string when);
    int earlier[2];
    for (int s = 0; s < 2; s++)
      earlier[s] = issue_count[s];
    wait_cycles(100);
    for (int s = 0; s < 2; s++)
      if (issue_count[s] == earlier[s] && !model[s].idle())
        error($sformatf("scheduler %0d issued nothing in 100 cycles %s", s, when));
  endtask

  // Fall times of the cut writes, in ns after the edge that samples the
  // address phase. Those below 2.5 fall before the first data phase edge.
  real cut_fall_ns[10] = '{1.3, 0.1, 0.3, 0.7, 1.0, 1.7, 2.1, 2.4, 3.8, 6.3};

  // A fabric reset cuts CTRL writes inside their data phase and the master
  // drives junk from the fall. CTRL must keep its value or take the one
  // written, and both schedulers must go on issuing.
  task automatic test_fabric_reset_ctrl();
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] junk;
    logic [1:0]  ctrl_before;
    int          low_cycles;
    string       allowed;
    bench_defaults();
    cycle_limit = cycle + 40000;
    for (int w = 0; w < 8; w++)
      for (int s = 0; s < 2; s++)
        launch(s, w, programs.straight_program(120));
    wait_until_started(1000);

    // Put the master's reset value on hwdata in the first trial, junk later
    foreach (cut_fall_ns[trial]) begin
      repeat (12) @(posedge fabric_clk);
      ctrl_before = {pick_enable[1], pick_enable[0]};
      data = trial == 0 ? 32'h989E_EC63 : rng.next() | 32'h3;
      junk = trial == 0 ? '0 : {rng.next() >> 2, 2'(trial % 3)};
      low_cycles = trial == 0 ? 4 : rng.range(3, 6);
      cut_write(ADDR_CTRL, data, junk, cut_fall_ns[trial], low_cycles);
      ahb_read(ADDR_CTRL, value);
      $display("cycle %0d: CTRL write of %h cut %0.1f ns after its address phase, hwdata %h, reset %0d cycles: CTRL %h", cycle, data,
               cut_fall_ns[trial], junk, low_cycles, value);
      allowed = ctrl_before == data[1:0] ? $sformatf("%h", ctrl_before) : $sformatf("%h or %h", ctrl_before, data[1:0]);
      if (value[31:2] != '0 || (value[1:0] != ctrl_before && value[1:0] != data[1:0]))
        error($sformatf("CTRL reads %h after a fabric reset cut its write of %h, expected %s", value, data, allowed));
      expect_issuing("after the cut CTRL write");
      if (value[31:2] != '0 || value[1:0] != ctrl_before)
        ahb_write(ADDR_CTRL, {30'd0, ctrl_before});
    end
    wait_done("fabric_reset_ctrl");
    check_counters();
    check_no_errors();
  endtask

  // Both ERR bits are set by returns for a split that is not valid, and a
  // fabric reset cuts STATUS writes that name no bit, ERR0 or ERR1 while
  // the junk on hwdata names both. No bit that the write left out may clear.
  task automatic test_fabric_reset_status();
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] junk;
    bench_defaults();
    cycle_limit = cycle + 40000;
    errors_expected = 1;
    for (int w = 0; w < 8; w++)
      for (int s = 0; s < 2; s++)
        launch(s, w, programs.straight_program(120));
    wait_until_started(1000);
    for (int trial = 0; trial < 4; trial++) begin
      for (int s = 0; s < 2; s++)
        inject_return(s, warps - 1, 5, 2'd0);
      wait_cycles(8);
      check_status(32'h3);
      data = 32'(trial % 3);
      junk = rng.next() | 32'h3;
      repeat (12) @(posedge fabric_clk);
      cut_write(ADDR_STATUS, data, junk, cut_fall_ns[2 * trial], 4);
      ahb_read(ADDR_STATUS, value);
      $display("cycle %0d: STATUS write of %h cut %0.1f ns after its address phase, hwdata %h: STATUS %h", cycle, data,
               cut_fall_ns[2 * trial], junk, value);
      for (int s = 0; s < 2; s++) begin
        if (!data[s] && model[s].error && !value[s]) begin
          error($sformatf("STATUS reads %h after a fabric reset cut a write of %h: ERR%0d cleared, which the write did not name", value,
                          data, s));
          model[s].clear_error();
        end else if (data[s] && !value[s]) begin
          model[s].clear_error();
        end
        if (model[s].error)
          check_error(s, 1, warps - 1, 5);
      end
      expect_issuing("after the cut STATUS write");
    end
    errors_expected = 0;
    for (int s = 0; s < 2; s++)
      model[s].error_count = 0;
    wait_done("fabric_reset_status");
    check_counters();
    check_no_errors();
  endtask

  // The deep nests run out of slots, so that returns close together free a
  // slot just before another branch needs one; the full split RAM sends new
  // splits through the deferred row write
  function automatic int gang_variant(int kind);
    case (kind % 10)
      0:       return programs.exit_switch_program(2);
      1:       return programs.chain_program(4, 0);
      2:       return programs.switch_program(2, 0);
      3:       return programs.nest_program(3);
      4:       return programs.exit_subtree_program();
      5:       return programs.exit_switch_program(3);
      6:       return programs.nest_program(4);
      7:       return programs.deep_program(9, 0, 1);
      8:       return programs.ram_full_program(9, 4);
      default: return programs.chain_program(8, 1);
    endcase
  endfunction

  // returns of one warp one and two cycles apart
  task automatic test_backtoback();
    cycle_limit = 40000;
    gang_mode = 1;
    watch_picks(1);
    latency_low = 2;
    latency_high = 4;
    for (int round = 0; round < 3; round++)
      for (int w = 0; w < warps; w++)
        for (int s = 0; s < 2; s++)
          launch(s, w, gang_variant(w + s + 3 * round));
    wait_done("back-to-back returns");
    $display("held branches: %0d and %0d, of them %0d and %0d issued again at once after a free in flight", model[0].holds, model[1].holds,
             model[0].quick_holds, model[1].quick_holds);
    for (int gap = 0; gap < 2; gap++) begin
      $display("returns %0d apart on one slot: %0d, of them %0d divergent pairs and %0d exit pairs", gap + 1,
               model[0].close_arrivals[gap] + model[1].close_arrivals[gap], model[0].close_divergences[gap] + model[1].close_divergences[gap],
               model[0].close_exits[gap] + model[1].close_exits[gap]);
      if (model[0].close_divergences[gap] + model[1].close_divergences[gap] == 0 || model[0].close_exits[gap] + model[1].close_exits[gap] == 0)
        error($sformatf("no divergent or no exit pair %0d cycles apart on one slot", gap + 1));
    end
    check_counters();
    check_no_errors();
  endtask

  // Arms, nests and divergent loops whose splits meet on one slot, released
  // as bursts so that arrivals, merges, joins and new slots follow each
  // other closely
  function automatic int distance_variant(int kind);
    case (kind % 8)
      0:       return programs.chain_program(6, 0);
      1:       return programs.nest_program(2);
      2:       return programs.switch_program(2, 1);
      3:       return programs.chain_program(4, 1);
      4:       return programs.loop_program();
      5:       return programs.nest_program(3);
      6:       return programs.exit_switch_program(2);
      default: return programs.deep_program(3, 0, 0);
    endcase
  endfunction

  // Returns of one warp 1, 2 and 3 cycles apart on one slot, tag row and
  // mask row: the two forwarding windows of R3 and the first pass that
  // reads the RAMs after the write
  task automatic test_return_distance();
    string kinds[3];
    kinds = '{"slot", "tag row", "mask row"};
    cycle_limit = cycle + 30000;
    gang_mode = 1;
    watch_picks(1);
    latency_low = 2;
    latency_high = 4;
    model[0].clear_distances();
    model[1].clear_distances();

    // Send each round's bursts at one fixed gap, then at mixed gaps
    for (int round = 0; round < 4; round++) begin
      burst_gap_low = round < 3 ? round + 1 : 1;
      burst_gap_high = round < 3 ? round + 1 : ws_model_pkg::MAX_DISTANCE;
      for (int w = 0; w < 12; w++)
        for (int s = 0; s < 2; s++)
          launch(s, w, distance_variant(w + 3 * s + round));
      wait_done($sformatf("bursts %0d to %0d cycles apart", burst_gap_low, burst_gap_high));
    end
    gang_mode = 0;

    // Check that every distance met every kind on both schedulers
    for (int s = 0; s < 2; s++)
      for (int d = 0; d < ws_model_pkg::MAX_DISTANCE; d++) begin
        $display("scheduler %0d, passes %0d apart: slot %0d, tag row %0d, mask row %0d; with a divergence %0d, an arrival %0d, a merge %0d",
                 s, d + 1, model[s].distance_hits[0][d], model[s].distance_hits[1][d], model[s].distance_hits[2][d],
                 model[s].distance_divergent[d], model[s].distance_arrival[d], model[s].distance_merge[d]);
        for (int k = 0; k < 3; k++)
          if (model[s].distance_hits[k][d] == 0)
            error($sformatf("scheduler %0d: no two passes %0d cycles apart on one %s", s, d + 1, kinds[k]));
        if (model[s].distance_divergent[d] == 0 || model[s].distance_arrival[d] == 0 || model[s].distance_merge[d] == 0)
          error($sformatf("scheduler %0d: passes %0d cycles apart lack a divergence, an arrival or a merge", s, d + 1));
      end
    check_counters();
    check_no_errors();
  endtask

  // A 32-way switch on four warps of one scheduler under scoreboard stalls,
  // with sustained work on the other scheduler; every warp must finish
  task automatic run_switch32(string name, int case_kind, int depth);
    int cases;
    int other;
    if (!$value$plusargs("cases=%d", cases))
      cases = PROGRESS_CASES;
    bench_defaults();
    cycle_limit = cycle + 40000;
    stall_percent = 30;
    same_cycle_percent = 10;
    for (int s = 0; s < 2; s++) begin
      other = 1 - s;
      $display("cycle %0d: %s on scheduler %0d: %0d-way switch, threads in %0d cases, path depth %0d", cycle, name, s, PROGRESS_WAYS,
               cases, depth);
      for (int w = 0; w < 4; w++)
        launch(s, w, programs.progress_program(PROGRESS_WAYS, cases, case_kind, depth));
      for (int w = 0; w < 8; w++)
        launch(other, w, programs.sized_program(5, 120, 0));
      wait_done(name);
    end
    stall_percent = 0;
    same_cycle_percent = 0;
    check_counters();
    check_no_errors();
  endtask

  // Knobs that earlier tests of a run may have changed
  task automatic bench_defaults();
    latency_low = 2;
    latency_high = 20;
    slow_low = 20;
    slow_high = 32;
    work_conserving = 0;
    gang_mode = 0;
    burst_sorted = 0;
    burst_gap_low = 1;
    burst_gap_high = 2;
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    stall_percent = 0;
    same_cycle_percent = 0;
    idle_stall_percent = 0;
    stray_event_percent = 0;
    releases_held = 0;
    park_exits = 0;
    errors_expected = 0;
    for (int s = 0; s < 2; s++) begin
      model[s].error_count = 0;
      model[s].launch_bound = LAUNCH_SLACK + warps;
      model[s].latency_checks = 0;
    end
    watch_picks(1);
  endtask

  // eight cases of two nested branches each, joined at one slot
  task automatic test_switch8();
    bench_defaults();
    cycle_limit = cycle + 30000;
    for (int w = 0; w < 4; w++)
      for (int s = 0; s < 2; s++)
        launch(s, w, programs.switch_program(3, 1));
    wait_done("switch8");
    check_counters();
    check_no_errors();
  endtask

  // The holder ends at its slot and the split that takes the token ends one
  // or two cycles later, by arrival and by exit. The bursts return the
  // splits in split order, holder first.
  task automatic test_token_handoff();
    string kinds[2];
    kinds = '{"arrival", "exit"};
    bench_defaults();
    cycle_limit = cycle + 30000;
    gang_mode = 1;
    burst_sorted = 1;
    watch_picks(1);
    latency_low = 2;
    latency_high = 4;
    for (int s = 0; s < 2; s++)
      foreach (model[s].handoffs[k, d])
        model[s].handoffs[k][d] = 0;
    for (int exits = 0; exits < 2; exits++)
      for (int gap = 1; gap <= 2; gap++) begin
        burst_gap_low = gap;
        burst_gap_high = gap;
        for (int w = 0; w < 4; w++)
          for (int s = 0; s < 2; s++)
            launch(s, w, programs.handoff_program(exits));
        wait_done($sformatf("token handoff by %s, returns %0d cycles apart", kinds[exits], gap));
      end
    gang_mode = 0;
    burst_sorted = 0;
    burst_gap_low = 1;
    burst_gap_high = 2;
    for (int k = 0; k < 2; k++)
      for (int d = 0; d < 2; d++) begin
        $display("token passed on by an %s %0d cycles after it arrived: %0d and %0d", kinds[k], d + 1, model[0].handoffs[k][d],
                 model[1].handoffs[k][d]);
        if (model[0].handoffs[k][d] == 0 || model[1].handoffs[k][d] == 0)
          error($sformatf("no split ended by %s %0d cycles after it received the token", kinds[k], d + 1));
      end
    check_counters();
    check_no_errors();
  endtask

  // A non-holder branches while split RAM 1 is full and the deferred row
  // buffer holds the holder's new split: it is held, and issues the branch
  // again after the buffer's row write
  task automatic test_nonholder_buffer();
    logic [31:0] value;
    int          w;
    int          s;
    int          other;
    bench_defaults();
    cycle_limit = cycle + 30000;
    gang_mode = 1;
    burst_sorted = 1;
    burst_gap_low = 1;
    burst_gap_high = 1;
    latency_low = 2;
    latency_high = 4;
    for (int k = 0; k < 2; k++) begin
      model[k].buffer_holds = 0;
      model[k].buffer_wakes = 0;
    end
    for (int warp = 0; warp < 4; warp++)
      for (int k = 0; k < 2; k++)
        launch(k, warp, programs.buffer_program(16));
    while (model[0].buffer_holds + model[1].buffer_holds == 0 && !all_done())
      @(posedge core_clk);
    if (model[0].buffer_holds + model[1].buffer_holds == 0)
      fail_now("nonholder_buffer: no non-holder branch found split RAM 1 full and the buffer full");

    // Read back the other split RAM, which the branch found full
    s = model[0].buffer_holds != 0 ? 0 : 1;
    w = model[s].buffer_hold_warp;
    other = model[s].buffer_hold_split < 4 ? 4 : 0;
    for (int x = other; x < other + 4; x++) begin
      ahb_read(table_address(s, 3, w, x, 0), value);
      if (!value[0])
        error($sformatf("nonholder_buffer: scheduler %0d warp %0d split %0d reads %h, not valid beside the held branch", s, w, x, value));
    end
    wait_done("nonholder_buffer");
    gang_mode = 0;
    burst_sorted = 0;
    burst_gap_high = 2;
    for (int k = 0; k < 2; k++) begin
      $display("scheduler %0d: %0d non-holder branches held for the buffer, %0d held splits made eligible by a deferred row write", k,
               model[k].buffer_holds, model[k].buffer_wakes);
      if (model[k].buffer_holds == 0 || model[k].buffer_wakes == 0)
        error($sformatf("scheduler %0d: no non-holder branch held for the buffer and woken by its write", k));
    end
    check_counters();
    check_no_errors();
  endtask

  // Issues of C and issued thread-instructions against a machine that
  // reconverges every branch, for the token_cost programs and switch8
  task automatic cost_run(string name, int prog, logic [29:0] marks[$], int expect_marks);
    int     ideal_issues;
    longint ideal_threads;
    int     ideal_marks;
    int     issues;
    longint threads;
    int     marked;
    int     part_issues;
    longint part_threads;
    int     part_marks;
    longint held_threads;
    ideal_issues = 0;
    ideal_threads = 0;
    ideal_marks = 0;
    foreach (marks[i]) begin
      programs.ideal_run(prog, '1, marks[i], part_issues, part_threads, part_marks);
      ideal_marks += part_marks;
    end
    programs.ideal_run(prog, '1, '1, ideal_issues, ideal_threads, part_marks);
    issues = model[0].issues;
    threads = thread_issues[0];
    held_threads = model[0].held_threads;
    foreach (marks[i])
      pc_issues[marks[i]] = 0;
    launch(0, 0, prog);
    wait_done(name);
    issues = model[0].issues - issues;
    threads = thread_issues[0] - threads;
    marked = 0;
    foreach (marks[i])
      marked += pc_issues[marks[i]];
    $display("%s: %0d issues, %0d thread-instructions (%0.1f%% of lanes); ideal %0d issues, %0d thread-instructions (%0.1f%%)", name,
             issues, threads, 100.0 * real'(threads) / real'(32 * issues), ideal_issues, ideal_threads,
             100.0 * real'(ideal_threads) / real'(32 * ideal_issues));
    held_threads = model[0].held_threads - held_threads;
    $display("%s: %0d thread-instructions were held branches issued again", name, held_threads);
    if (threads - held_threads != ideal_threads)
      error($sformatf("%s: %0d thread-instructions issued, %0d of them held, and every thread's path holds %0d", name, threads,
                      held_threads, ideal_threads));
    if (marks.size() != 0) begin
      $display("%s: C issued %0d times, ideal %0d, expected %0d", name, marked, ideal_marks, expect_marks);
      if (marked != expect_marks)
        error($sformatf("%s: C issued %0d times, the specification gives %0d", name, marked, expect_marks));
    end
  endtask

  task automatic test_token_cost();
    int          prog;
    logic [29:0] marks[$];
    int          rounds;
    bench_defaults();
    cycle_limit = cycle + 30000;
    latency_low = 2;
    latency_high = 10;
    rounds = 8;
    for (int bits = 1; bits <= 2; bits++) begin
      prog = programs.cost_program(bits, rounds);
      marks = programs.marks;
      cost_run($sformatf("token_cost, inner branch on tid & %0d", (1 << bits) - 1), prog, marks, (1 + (1 << bits)) * rounds);
    end
    marks.delete();
    cost_run("token_cost, switch8", programs.switch_program(3, 1), marks, 0);
    check_counters();
    check_no_errors();
  endtask

  // Program one level past the nesting limit on warp 3 of scheduler 0 alone,
  // without and with a stall on its last single thread
  task automatic test_past_depth();
    logic [31:0] value;
    int          start;
    int          prog;
    bench_defaults();
    cycle_limit = cycle + 60000;
    errors_expected = 1;
    prog = programs.past_depth_program(PAST_DEPTH_TRIPS);
    for (int stalled = 0; stalled < 2; stalled++) begin
      if (stalled) begin
        park_warp = 3;
        park_split = 3;
      end
      launch(0, 3, prog);

      // Read back the state the specification's walk-through reaches
      start = cycle;
      while (!model[0].split[3][0].held) begin
        @(posedge core_clk);
        if (cycle - start > 5000 || model[0].stuck[3])
          fail_now("past_depth: the holder was never held at level 9");
      end
      for (int x = 1; x < 8; x++) begin
        ahb_read(table_address(0, 3, 3, x, 0), value);
        if (!value[0])
          error($sformatf("past_depth: split %0d reads %h at the first hold, not valid", x, value));
      end
      ahb_read(table_address(0, 4, 3, 7, 0), value);
      if (value[1:0] != 2'b11)
        error($sformatf("past_depth: slot 7 reads %h at the first hold, not a valid serial slot", value));

      if (stalled) begin
        while (!model[0].split[3][3].parked) begin
          @(posedge core_clk);
          if (cycle - start > 20000)
            fail_now("past_depth: the last single thread did not park");
        end
        if (model[0].stuck[3])
          fail_now("past_depth: cause 5 while the last single thread is parked");
        ahb_read(table_address(0, 3, 3, 3, 0), value);
        if (!value[8])
          error($sformatf("past_depth: split 3 reads %h while its stall is open, not parked", value));
        ahb_read(ADDR_STATUS, value);
        if (value[0])
          error("past_depth: STATUS.ERR0 set while the last single thread is parked");
      end
      while (!model[0].stuck[3]) begin
        @(posedge core_clk);
        if (cycle - start > 20000)
          fail_now("past_depth: no cause 5");
      end
      wait_cycles(20);
      if (stalled && (park_release_at < 0 || model[0].error_at <= park_release_at))
        error($sformatf("past_depth: cause 5 in cycle %0d, before the release of the parked split in cycle %0d", model[0].error_at,
                        park_release_at));
      ahb_read(ADDR_STATUS, value);
      if (!value[0])
        error($sformatf("past_depth: STATUS reads %h after cause 5", value));
      ahb_read(ADDR_ERRCAP0, value);
      $display("past_depth%s: ERRCAP0 reads %h in cycle %0d, cause 5 in cycle %0d", stalled ? " with a stall" : "", value, cycle,
               model[0].error_at);
      if (value != 32'h0000_0035)
        error($sformatf("past_depth: ERRCAP0 reads %h, expected 00000035", value));
      ahb_write(ADDR_STATUS, 32'h1);
      model[0].clear_error();
      reset_core();
    end
    errors_expected = 0;
    check_status(32'h0);
  endtask

  // Threads leave a divergent loop after one, two and three iterations,
  // alone and on the first side of a serial if/else, and the loop opens
  // one slot
  task automatic test_loop_exits();
    int start;
    bench_defaults();
    cycle_limit = cycle + 30000;
    latency_low = 2;
    latency_high = 10;
    for (int s = 0; s < 2; s++)
      model[s].open_slots_high[0] = 0;
    for (int s = 0; s < 2; s++)
      launch(s, 0, programs.loop_exit_program(0, 0));
    wait_done("loop_exits alone");
    for (int s = 0; s < 2; s++) begin
      $display("scheduler %0d: loop alone, %0d slots open at most", s, model[s].open_slots_high[0]);
      if (model[s].open_slots_high[0] != 1)
        error($sformatf("scheduler %0d: the loop alone had %0d slots open, expected 1", s, model[s].open_slots_high[0]));
      model[s].open_slots_high[1] = 0;
      model[s].late_serials = 0;
      launch(s, 1, programs.loop_exit_program(1, 10));
    end

    // Read the slots back while the loop's serial slot is open
    start = cycle;
    while (model[0].late_serials == 0 || model[1].late_serials == 0) begin
      @(posedge core_clk);
      if (all_done() || cycle - start > 5000)
        fail_now("loop_exits: the loop under the serial slot did not open a serial slot in phase 1");
    end
    for (int s = 0; s < 2; s++)
      for (int x = 0; x < 3; x++)
        check_table(s, 4, 1, x, 0);
    wait_done("loop_exits under a serial slot");
    for (int s = 0; s < 2; s++) begin
      $display("scheduler %0d: loop under a serial slot, %0d slots open at most", s, model[s].open_slots_high[1]);
      if (model[s].open_slots_high[1] != 3)
        error($sformatf("scheduler %0d: the loop under a serial slot had %0d slots open, expected 3", s, model[s].open_slots_high[1]));
    end
    check_counters();
    check_no_errors();
  endtask

  // A four-arm cascade starts serially and a split frees before its second
  // condition, which must still open a same_pc serial slot. The cascade's
  // threads then meet at its join and issue it once.
  task automatic test_cascade_free();
    int          start;
    int          prog;
    logic [29:0] join_pc;
    bench_defaults();
    cycle_limit = cycle + 30000;
    latency_low = 2;
    latency_high = 10;
    prog = programs.cascade_program(12, 3, 6);
    join_pc = programs.marks[0];
    pc_issues[join_pc] = 0;
    for (int s = 0; s < 2; s++) begin
      model[s].same_pc_free = 0;
      launch(s, 0, prog);
    end
    start = cycle;
    while (model[0].same_pc_free == 0 || model[1].same_pc_free == 0) begin
      @(posedge core_clk);
      if (all_done() || cycle - start > 5000)
        fail_now("cascade_free: no split was free when the second condition branched");
    end
    for (int s = 0; s < 2; s++)
      for (int x = 0; x < 4; x++)
        check_table(s, 4, 0, x, 0);
    wait_done("cascade_free");
    for (int s = 0; s < 2; s++)
      $display("scheduler %0d: %0d serial slots, %0d same_pc slots opened beside a free split", s, model[s].serials,
               model[s].same_pc_free);
    $display("cascade join issued %0d times on two warps", pc_issues[join_pc]);
    if (pc_issues[join_pc] != 2)
      error($sformatf("cascade_free: the cascade's join issued %0d times on two warps, expected once on each", pc_issues[join_pc]));
    check_counters();
    check_no_errors();
  endtask

  // Every warp opens serial slots in slots 1 to 7 and then concurrent slots
  // in slots 0 to 7, and the slot flip-flops are read back after each, so
  // that a slot that keeps a stale serial bit when it opens shows
  task automatic test_slot_kinds();
    int serial_before[2];
    bench_defaults();
    cycle_limit = cycle + 40000;
    latency_low = 2;
    latency_high = 6;
    for (int s = 0; s < 2; s++)
      serial_before[s] = model[s].serials;
    for (int w = 0; w < warps; w++)
      for (int s = 0; s < 2; s++)
        launch(s, w, programs.serial_slots_program(12));
    wait_done("slot_kinds serial");
    for (int s = 0; s < 2; s++) begin
      $display("scheduler %0d: %0d serial slots on %0d warps", s, model[s].serials - serial_before[s], warps);
      if (model[s].serials - serial_before[s] != 7 * warps)
        error($sformatf("scheduler %0d opened %0d serial slots, expected 7 on each warp", s, model[s].serials - serial_before[s]));
    end

    // Read the serial slots back, then reopen them as concurrent slots
    sweep_tables("after the serial slots", 0, 1, 0);
    for (int w = 0; w < warps; w++)
      for (int s = 0; s < 2; s++) begin
        model[s].open_slots_high[w] = 0;
        launch(s, w, programs.deep_program(8, 0, 1));
      end
    wait_done("slot_kinds concurrent");
    for (int w = 0; w < warps; w++)
      for (int s = 0; s < 2; s++)
        if (model[s].open_slots_high[w] != 8)
          error($sformatf("scheduler %0d warp %0d had %0d concurrent slots open at most, expected 8", s, w, model[s].open_slots_high[w]));
    sweep_tables("after the concurrent slots", 0, 1, 0);
    check_counters();
    check_no_errors();
  endtask

  // Drains taken alone. Warp 22 keeps a split for a drain whose parent
  // releases into it, with no lower warp kept. The side arms move the kept
  // split to other numbers, and split 7 is the last entry that the link
  // search of the first kept warp reaches in that warp, so it must be among
  // them on both schedulers. Every warp then keeps splits at once, so that
  // the drains take each warp in turn as the first kept warp, and each of
  // its kept splits as the lowest.
  localparam int DRAIN_SPLITS_PER_WARP = 4;

  task automatic test_drains();
    int unsigned releases_before;
    bit          kept_last[2] = '{0, 0};
    int          variant[5];
    int          kept_count;
    int          entries;
    bench_defaults();
    cycle_limit = cycle + 60000;
    errors_expected = 1;
    model[0].launch_bound = NEVER;
    model[1].launch_bound = NEVER;
    for (int sides = 0; sides < 5; sides++)
      variant[sides] = programs.inconsistent_program(0, 3, sides);
    for (int s = 0; s < 2; s++)
      foreach (model[s].kept_splits[w, k])
        model[s].kept_splits[w][k] = 0;

    // Run each variant on both schedulers, one drain at a time on each
    for (int sides = 0; sides < 5; sides++) begin
      releases_before = model[0].drain_releases + model[1].drain_releases;
      for (int s = 0; s < 2; s++)
        launch(s, 22, variant[sides]);
      wait_done($sformatf("drains of warp 22 with %0d side arms", sides));
      if (model[0].drain_releases + model[1].drain_releases != releases_before + 2)
        error($sformatf("drains: warp 22 with %0d side arms did not release into its kept split on both schedulers", sides));
      for (int s = 0; s < 2; s++) begin
        if (model[s].error_warp == 22 && model[s].error_split == 7)
          kept_last[s] = 1;
        check_error(s, 6, model[s].error_warp, model[s].error_split);
      end
    end
    for (int s = 0; s < 2; s++)
      if (!kept_last[s])
        error($sformatf("drains: warp 22 of scheduler %0d never kept split 7", s));

    // Give every warp each variant once, all warps of a round together
    for (int round = 0; round < 5; round++) begin
      releases_before = model[0].drain_releases + model[1].drain_releases;
      for (int w = 0; w < warps; w++)
        for (int s = 0; s < 2; s++)
          launch(s, w, variant[(round + w + 3 * s) % 5]);
      wait_done($sformatf("drains of every warp, round %0d", round));
      if (model[0].drain_releases + model[1].drain_releases != releases_before + 2 * warps)
        error($sformatf("drains: round %0d released into %0d kept splits, expected %0d", round,
                        model[0].drain_releases + model[1].drain_releases - releases_before, 2 * warps));
      for (int s = 0; s < 2; s++)
        check_error(s, 6, model[s].error_warp, model[s].error_split);
    end

    // Count the kept splits of every warp
    for (int s = 0; s < 2; s++) begin
      entries = 0;
      for (int w = 0; w < warps; w++) begin
        kept_count = 0;
        for (int k = 0; k < 8; k++)
          kept_count += model[s].kept_splits[w][k];
        entries += kept_count;
        if (kept_count < DRAIN_SPLITS_PER_WARP)
          error($sformatf("drains: warp %0d of scheduler %0d kept only %0d different splits", w, s, kept_count));
      end
      $display("drains: scheduler %0d kept %0d of the %0d warp and split entries", s, entries, 8 * warps);
    end
    bench_defaults();
    check_counters();
    check_no_errors();
  endtask

  // Hold the returns of one warp that carry the given masks until decode has
  // all of them and the warp's other returns are applied, then send each the
  // given number of cycles after the first. With PCs given, a return must
  // also come from the PC of its mask, so that a plain instruction ahead of
  // it with the same mask is left alone.
  task automatic send_timed(int s, int warp, logic [31:0] masks[$], int offsets[$], logic [29:0] pcs[$]);
    bit found[$];
    int count;
    int start;
    bit waiting;
    foreach (masks[k])
      found.push_back(0);
    count = 0;
    start = cycle;
    waiting = 1;
    while (waiting) begin
      @(posedge core_clk);
      foreach (pending[s][i])
        foreach (masks[k])
          if (!found[k] && !pending[s][i].gang && pending[s][i].record.warp == 5'(warp) && pending[s][i].record.mask == masks[k] &&
              (pcs.size() == 0 || pending[s][i].pc == pcs[k])) begin
            pending[s][i].gang = 1;
            found[k] = 1;
            count++;
          end
      waiting = count < masks.size() || model[s].queue.size() != 0;
      foreach (pending[s][i])
        if (pending[s][i].record.warp == 5'(warp) && !pending[s][i].gang)
          waiting = 1;
      if (cycle - start > 200)
        fail_now($sformatf("warp %0d of scheduler %0d did not reach the timed returns", warp, s));
    end

    // Schedule the held returns
    foreach (pending[s][i])
      foreach (masks[k])
        if (pending[s][i].gang && pending[s][i].record.warp == 5'(warp) && pending[s][i].record.mask == masks[k] &&
            (pcs.size() == 0 || pending[s][i].pc == pcs[k])) begin
          pending[s][i].prio = 1;
          pending[s][i].due = cycle + 2 + offsets[k];
          pending[s][i].earliest = pending[s][i].due;
        end
  endtask

  // Run one program with timed returns on one warp, then check how often J
  // issued and how many cause 6 errors the model saw, and the capture
  task automatic drain_order_run(string name, int s, int warp, int prog, logic [29:0] join_pc, logic [31:0] masks[$],
                                 int offsets[$], int join_issues, int causes);
    int          join_before;
    int          join_count;
    int unsigned causes_before;
    logic [29:0] any_pc[$];
    join_before = pc_issues.exists(join_pc) ? pc_issues[join_pc] : 0;
    causes_before = model[s].cause_seen[6];
    launch(s, warp, prog);
    send_timed(s, warp, masks, offsets, any_pc);
    wait_done(name);
    join_count = (pc_issues.exists(join_pc) ? pc_issues[join_pc] : 0) - join_before;
    if (join_count != join_issues)
      error($sformatf("%s: J issued %0d times, expected %0d", name, join_count, join_issues));
    if (model[s].cause_seen[6] - causes_before != causes)
      error($sformatf("%s: the model saw %0d cause 6 errors, expected %0d", name, model[s].cause_seen[6] - causes_before, causes));
    check_error(s, 6, warp, model[s].error_split);
  endtask

  // Sweep decode latency 1 to 3, the distance of the last timed return 1 to
  // 6 cycles after the last inner exit, and which inner side exits last
  // (scheduler 0 and 1). The inner exits go back in consecutive cycles. Each
  // point launches the warp that the point before it ended, and the sweep
  // ends with one more launch. The sweep must meet the drain order it aims
  // at: a marked slot closed before its drain, or live emptied before it.
  task automatic drain_order_sweep(string test, int warp, int prog, logic [31:0] inner_masks[2], string inner_names[2],
                                   logic [31:0] last_mask, string last_name, int join_issues, int causes, bit warp_end);
    logic [29:0] join_pc;
    int unsigned closes;
    int unsigned stale;
    int unsigned ended;
    string       name;
    bench_defaults();
    cycle_limit = cycle + 60000;
    errors_expected = 1;
    join_pc = programs.marks[0];
    closes = model[0].marked_closes + model[1].marked_closes;
    stale = model[0].stale_drains + model[1].stale_drains;
    ended = model[0].ended_drains + model[1].ended_drains;
    for (int latency = 1; latency <= 3; latency++)
      for (int distance = 1; distance <= 6; distance++)
        for (int order = 0; order < 2; order++) begin
          latency_low = latency;
          latency_high = latency;
          name = $sformatf("%s, latency %0d, %s %0d cycles after the last inner exit, %s last", test, latency, last_name, distance,
                           inner_names[1 - order]);
          drain_order_run(name, order, warp, prog, join_pc, {inner_masks[order], inner_masks[1 - order], last_mask}, {0, 1, 1 + distance},
                          join_issues, causes);
        end

    // Count the drain orders met
    closes = model[0].marked_closes + model[1].marked_closes - closes;
    stale = model[0].stale_drains + model[1].stale_drains - stale;
    ended = model[0].ended_drains + model[1].ended_drains - ended;
    $display("%s: %0d marked slots closed before their drain, %0d drains found their slot closed, %0d dropped as live emptied", test,
             closes, stale, ended);
    if (warp_end ? ended == 0 : closes == 0 || stale == 0)
      error($sformatf("%s: no point of the sweep %s", test, warp_end ? "emptied live before the drain" : "closed a marked slot before its drain"));

    // Launch the warp once more with nothing timed
    for (int s = 0; s < 2; s++)
      launch(s, warp, programs.straight_program(8));
    wait_done($sformatf("%s, warp %0d launched again", test, warp));
    bench_defaults();
    check_counters();
    check_no_errors();
  endtask

  // A second cause 6 before a drain. B0 (pdom J) is taken by 0-15, and
  // 16-31 wait at J. B1 and B2 below it have pdoms no thread reaches. The
  // inner exits (0-3, 4-7) mark the middle slot to drain, and the exit of
  // 8-15 empties the middle slot and marks the outer slot. The outer slot
  // must release once, so J issues once.
  task automatic test_second_drain();
    int prog;
    prog = programs.drain_order_program(3, 1);
    drain_order_sweep("second_drain", 7, prog, '{32'h0000_00F0, 32'h0000_000F}, '{"threads 4-7", "threads 0-3"}, 32'h0000_FF00,
                      "exit of 8-15", 1, 2, 0);
  endtask

  // The exit that empties live meets a pending drain. B0 (pdom reached by
  // no thread) is taken by 0-15, whose inner branch exits on both sides, so
  // the inner slot empties while 16-31 are pending: cause 6. The exit of
  // 16-31 meets each stage of the drain pass. The warp must end with cause
  // 6 captured and take the next launch.
  task automatic test_drain_end();
    int prog;
    prog = programs.drain_order_program(2, 0);
    drain_order_sweep("drain_end", 13, prog, '{32'h0000_FF00, 32'h0000_00FF}, '{"threads 8-15", "threads 0-7"}, 32'hFFFF_0000,
                      "exit of 16-31", 0, 1, 1);
  endtask

  // A slot marked to drain is released by threads that do not hold the
  // token. B0 (pdom J) is taken by 0-15, whose inner branch exits on both
  // sides, so the outer slot is marked to drain with the token in the kept
  // split. The jump of 16-31 to J then releases the outer slot. J must
  // issue once, and the kept split never.
  task automatic test_drain_arrival();
    int prog;
    prog = programs.drain_order_program(2, 1);
    drain_order_sweep("drain_arrival", 21, prog, '{32'h0000_FF00, 32'h0000_00FF}, '{"threads 8-15", "threads 0-7"}, 32'hFFFF_0000,
                      "jump of 16-31", 1, 1, 0);
  endtask

  // A drain that empties its slot after the parent has closed. B0 (pdom J)
  // is taken by 0-15, B1 by 0-7 and B2 by 0-3, and every slot below B0's
  // (P) has its own. The exit of 8-15 leaves B1's slot (C) waiting for 0-7
  // alone, and the exits of 4-7 and 0-3 empty B2's slot while C is open:
  // cause 6, C marked. The jump of 16-31 then releases P through a split
  // without the token. When that release comes ahead of C's drain, the
  // drain finds P closed, so it must not raise cause 6 again nor mark P. A
  // later jump lets the drain mark P first, and cause 6 comes twice.
  task automatic closed_parent_run(string name, int s, int prog, logic [29:0] join_pc, logic [31:0] inner_masks[2],
                                   logic [29:0] inner_pcs[2], logic [29:0] exit_pc, logic [29:0] jump_pc, int distance,
                                   ref int closed_first, ref int drained_first);
    int          warp;
    int          start;
    int          kept;
    int          middle;
    int          outer;
    int          closed_at;
    int          drained_at;
    int          causes;
    int unsigned causes_before;
    bit          pending_drain;
    bit          middle_drain;
    logic [31:0] value;
    warp = 7;
    causes_before = model[s].cause_seen[6];
    pc_issues[join_pc] = 0;
    pc_masks[join_pc] = '0;
    launch(s, warp, prog);
    send_timed(s, warp, {32'h0000_FF00, inner_masks[0], inner_masks[1], 32'hFFFF_0000}, {0, 6, 7, 7 + distance},
               {exit_pc, inner_pcs[0], inner_pcs[1], jump_pc});

    // Find the kept split and the slots C and P in the model
    start = cycle;
    while (model[s].cause_seen[6] == causes_before) begin
      @(posedge core_clk);
      if (cycle - start > 200)
        fail_now($sformatf("%s: no cause 6 after the inner exits", name));
    end
    kept = model[s].error_split;
    middle = model[s].split[warp][kept].link;
    outer = model[s].slot[warp][middle].parent;
    $display("%s: split %0d kept, slot %0d marked, parent slot %0d", name, kept, middle, outer);

    // Note whether P closed ahead of C's drain, and let every drain go
    closed_at = -1;
    drained_at = -1;
    pending_drain = 1;
    while (closed_at < 0 || drained_at < 0 || pending_drain) begin
      @(posedge core_clk);
      pending_drain = 0;
      middle_drain = 0;
      foreach (model[s].drain_warp[i])
        if (model[s].drain_warp[i] == warp) begin
          pending_drain = 1;
          middle_drain |= model[s].drain_slot[i] == middle;
        end
      if (closed_at < 0 && !model[s].slot[warp][outer].valid)
        closed_at = cycle;
      if (drained_at < 0 && !middle_drain)
        drained_at = cycle;
      if (cycle - start > 400)
        fail_now($sformatf("%s: P still open or a drain still pending", name));
    end
    if (closed_at <= drained_at)
      closed_first++;
    else
      drained_first++;

    // Read P, C and the kept split while J runs
    wait_cycles(8);
    if (!model[s].running[warp])
      error($sformatf("%s: warp %0d ended before the table reads", name, warp));
    check_table(s, 4, warp, outer, 0);
    value = table_read_value;
    if (value[0] !== 1'b0 || value[4] !== 1'b0)
      error($sformatf("%s: slot %0d (P) reads %h after it closed, expected valid 0 and drain 0", name, outer, value));
    check_table(s, 4, warp, middle, 0);
    value = table_read_value;
    if (value[0] !== 1'b0 || value[4] !== 1'b0)
      error($sformatf("%s: slot %0d (C) reads %h after its drain, expected valid 0 and drain 0", name, middle, value));
    check_table(s, 3, warp, kept, 0);
    value = table_read_value;
    if (value[0] !== 1'b0 || value[3] !== 1'b0)
      error($sformatf("%s: kept split %0d reads %h after the drain, expected neither valid nor held", name, kept, value));
    if (!model[s].running[warp])
      error($sformatf("%s: warp %0d ended during the table reads", name, warp));

    // Check J, the causes and the capture once the warp has ended
    wait_done(name);
    if (pc_issues[join_pc] != 1 || pc_masks[join_pc] != 32'hFFFF_0000)
      error($sformatf("%s: J issued %0d times with threads %h, expected once with ffff0000", name, pc_issues[join_pc],
                      pc_masks[join_pc]));
    causes = closed_at <= drained_at ? 1 : 2;
    if (model[s].cause_seen[6] - causes_before != causes)
      error($sformatf("%s: the model saw %0d cause 6 errors, expected %0d", name, model[s].cause_seen[6] - causes_before, causes));
    check_error(s, 6, warp, kept);
  endtask

  // Sweep decode latency 1 to 3 and the distance of the jump 1 to 6 cycles
  // after the last inner exit, with 0-3 (the token holder) exiting last on
  // scheduler 0 and 4-7 on scheduler 1. The sweep must meet both orders of
  // P's close and C's drain, and ends with one more launch of warp 7.
  task automatic test_drain_closed_parent();
    int          prog;
    int          closed_first;
    int          drained_first;
    logic [29:0] join_pc;
    logic [31:0] inner_masks[2];
    logic [29:0] inner_pcs[2];
    string       name;
    bench_defaults();
    cycle_limit = cycle + 120000;
    errors_expected = 1;
    prog = programs.closed_parent_program();
    join_pc = programs.marks[0];
    closed_first = 0;
    drained_first = 0;
    for (int latency = 1; latency <= 3; latency++)
      for (int distance = 1; distance <= 6; distance++)
        for (int s = 0; s < 2; s++) begin
          latency_low = latency;
          latency_high = latency;
          inner_masks[s] = 32'h0000_00F0;
          inner_masks[1 - s] = 32'h0000_000F;
          inner_pcs[s] = programs.pc_of(prog, 9);
          inner_pcs[1 - s] = programs.pc_of(prog, 11);
          name = $sformatf("drain_closed_parent, latency %0d, jump %0d cycles after the exit of %s", latency, distance,
                           s ? "threads 4-7" : "threads 0-3");
          closed_parent_run(name, s, prog, join_pc, inner_masks, inner_pcs, programs.pc_of(prog, 6), programs.pc_of(prog, 3), distance,
                            closed_first, drained_first);
        end

    // Count the orders met
    $display("drain_closed_parent: P closed ahead of the drain %0d times, the drain came first %0d times", closed_first, drained_first);
    if (closed_first == 0 || drained_first == 0)
      error("drain_closed_parent: the sweep did not meet both orders of P's close and C's drain");

    // Launch the warp once more with nothing timed
    for (int s = 0; s < 2; s++)
      launch(s, 7, programs.straight_program(8));
    wait_done("drain_closed_parent, warp 7 launched again");
    bench_defaults();
    check_counters();
    check_no_errors();
  endtask

  // Launches with gaps. The buffer is first blocked behind a running warp,
  // so that its count and launch_ready are known exactly while the bus
  // changes with launch_valid low. Launches are then offered back to back
  // while launch_ready toggles, with idle cycles between some of them.
  task automatic test_launch_gaps();
    int start;
    int waiting_cycles;
    int gap_cycles;
    int accepts_in_row;
    bit accepted_before;
    bench_defaults();
    cycle_limit = cycle + 30000;
    model[0].launch_bound = NEVER;
    model[1].launch_bound = NEVER;

    // Block the buffer: warp 2 runs, one launch waits for it in the pending
    // launch of scheduler 0 and one at the head of the buffer
    launch(0, 2, programs.straight_program(120));
    wait_until_started(2000);
    launch(0, 2, programs.straight_program(8));
    launch(0, 2, programs.straight_program(12));
    while (launch_queue.size() != 0)
      @(posedge core_clk);
    launch_enable = 0;
    wait_cycles(4);

    // Check the port at mid-cycle, as the next edge will sample it
    #(core_period * 0.5);
    for (int k = 0; k < 64; k++) begin
      if (launch_valid !== 1'b0 || launch_ready !== 1'b1)
        error($sformatf("launch_gaps: launch_ready %b with launch_valid %b and one launch buffered, expected ready high", launch_ready,
                        launch_valid));
      #(core_period);
    end
    if (!model[0].running[2])
      fail_now("launch_gaps: warp 2 ended before the buffer checks");

    // Fill the buffer, then offer a launch on and off while it is full
    launch(1, 3, programs.straight_program(8));
    launch_enable = 1;
    while (launch_queue.size() != 0)
      @(posedge core_clk);
    launch(1, 4, programs.straight_program(8));
    launch_gap_percent = 50;
    wait_cycles(3);
    #(core_period * 0.5);
    for (int k = 0; k < 64; k++) begin
      if (launch_ready !== 1'b0)
        error($sformatf("launch_gaps: launch_ready %b with launch_valid %b and two launches buffered, expected ready low", launch_ready,
                        launch_valid));
      #(core_period);
    end
    if (!model[0].running[2] || launch_queue.size() != 1)
      fail_now("launch_gaps: the buffer emptied before the full-buffer checks");

    // Back-to-back launches to free warps, with gaps, while ready toggles
    launch_gap_percent = 30;
    for (int k = 0; k < 3; k++)
      for (int w = 5; w < warps; w++)
        launch(w % 2, w, programs.straight_program(4 + k));
    start = cycle;
    waiting_cycles = 0;
    gap_cycles = 0;
    accepts_in_row = 0;
    accepted_before = 0;
    while (launch_queue.size() != 0) begin
      @(posedge core_clk);
      #(core_period * 0.5);
      if (launch_valid === 1'b1 && launch_ready === 1'b0)
        waiting_cycles++;
      if (launch_valid === 1'b0 && launch_queue.size() != 0)
        gap_cycles++;
      if (launch_valid === 1'b1 && launch_ready === 1'b1) begin
        if (accepted_before)
          accepts_in_row++;
        accepted_before = 1;
      end else begin
        accepted_before = 0;
      end
      if (cycle - start > 20000)
        fail_now("launch_gaps: back-to-back launches were not all taken");
    end
    launch_gap_percent = 0;
    $display("launch_gaps: %0d cycles waiting on launch_ready, %0d idle cycles between launches, %0d launches taken right after another",
             waiting_cycles, gap_cycles, accepts_in_row);
    if (waiting_cycles == 0 || gap_cycles == 0 || accepts_in_row == 0)
      error("launch_gaps: the launches did not meet a low launch_ready, a gap and an accept right after another");
    wait_done("launch_gaps");
    check_counters();
    check_no_errors();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload":        test_workload();
      "nest":            test_nest();
      "serial":          test_serial();
      "overflow":        test_overflow();
      "exits":           test_exits();
      "errors":          test_errors();
      "stalls":          test_stalls();
      "launch":          test_launch();
      "readback":        test_readback();
      "core_reset":      test_core_reset();
      "core_reset_queue": test_core_reset_queue();
      "fabric_reset_ctrl": test_fabric_reset_ctrl();
      "fabric_reset_status": test_fabric_reset_status();
      "fabric_reset":    test_fabric_reset();
      "backtoback":      test_backtoback();
      "return_distance": test_return_distance();
      "switch8":         test_switch8();
      "token_handoff":   test_token_handoff();
      "nonholder_buffer": test_nonholder_buffer();
      "token_cost":      test_token_cost();
      "past_depth":      test_past_depth();
      "drains":          test_drains();
      "second_drain":    test_second_drain();
      "drain_end":       test_drain_end();
      "drain_arrival":   test_drain_arrival();
      "drain_closed_parent": test_drain_closed_parent();
      "launch_gaps":     test_launch_gaps();
      "loop_exits":      test_loop_exits();
      "cascade_free":    test_cascade_free();
      "slot_kinds":      test_slot_kinds();
      "switch32_nested": run_switch32(name, 1, 0);
      "switch32_depth":  run_switch32(name, 1, NESTING_LIMIT - 5);
      "switch32_loop":   run_switch32(name, 3, 0);
      default:           fail_now($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    string tests[$];
    string part;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    model_only = $test$plusargs("model_only");
    for (int s = 0; s < 2; s++) begin
      pick_enable[s] = 1;
      pick_warp[s] = 0;
      for (int w = 0; w < 32; w++)
        pick_pointer[s][w] = 0;
    end
    cycle_limit = 60000;
    warps = 32;
    rng = new(seed ^ 32'h5EED);
    programs = new(seed);
    model[0] = new(0, warps, programs);
    model[1] = new(1, warps, programs);
    $timeformat(-9, 1, " ns", 0);
    if ($value$plusargs("trace_warp=%d", trace_warp)) begin
      if (!$value$plusargs("trace_sched=%d", trace_sched))
        trace_sched = 0;
      model[trace_sched].trace_warp = trace_warp;
    end
    $display("test %s, seed %0d, core period %0.3f ns, return to eligible %0d cycles%s", test_name, seed, core_period,
             model[0].return_to_eligible, model_only ? ", model only" : "");
    start_up();

    // Run the tests of a comma-separated list one after another
    part = "";
    for (int i = 0; i < test_name.len(); i++)
      if (test_name[i] == ",") begin
        tests.push_back(part);
        part = "";
      end else begin
        part = {part, string'(test_name[i])};
      end
    tests.push_back(part);
    foreach (tests[i])
      if (!stopping) begin
        $display("cycle %0d: test %s starts", cycle, tests[i]);
        run_test(tests[i]);
      end

    if (!stopping) begin
      stopping = 1;
      if (error_count != 0) begin
        $display("BENCH FAIL: %0d errors", error_count);
      end else begin
        $display("FIGURE cycles %0d", cycle);
        $display("BENCH PASS");
      end
    end
    $finish;
  end

endmodule
