// Lestes-WS reference model

package ws_model_pkg;
  import ws_program_pkg::*;

  localparam int NEVER = 32'h7FFF_FFFF;

  // A pass applied in cycle n sees a split or slot as free only when it was
  // freed by the end of cycle n-3, when the pass read the flip-flops in R2
  localparam int FREE_SEEN_AFTER = 3;

  // A return accepted in cycle t makes its split eligible in cycle
  // t + RETURN_TO_ELIGIBLE, and a pick is on the issue port PICK_TO_PORT
  // cycles later. Both figures follow the RTL, not the limits: the plusarg
  // +return_to_eligible=N replaces the first for a run.
  localparam int RETURN_TO_ELIGIBLE = 5;
  localparam int PICK_TO_PORT = 3;

  // The drain search reads the split flip-flops, so a split kept by the
  // update of cycle k is evaluated by a drain pass whose update is no
  // earlier than cycle k + DRAIN_DELAY. Drain passes run one at a time, and
  // their updates are at least DRAIN_SPACING cycles apart. Both follow the
  // RTL.
  localparam int DRAIN_DELAY = 4;
  localparam int DRAIN_SPACING = 4;

  localparam int MAX_LOOPS = 40;

  // Under load a launch waits for a split RAM write port that the returns
  // leave idle and then for the warp round-robin, so it issues within this
  // many cycles plus WARPS of being able to start
  localparam int LAUNCH_SLACK = 20;

  typedef struct packed {
    logic        valid;
    logic        busy;
    logic        stalled;
    logic        held;
    logic        link_valid;
    logic [2:0]  link;
    logic        parked;
    logic        inherit;
    logic        deferred;
    logic [29:0] pc;
    logic [31:0] mask;
  } split_t;

  typedef struct packed {
    logic        valid;
    logic        serial;
    logic        same_pc;
    logic        phase;
    logic        drain;
    logic        parent_valid;
    logic [2:0]  parent;
    logic [2:0]  pdom_slot;
    logic        row_known;
    logic [31:0] tag;
    logic [31:0] pending;
    logic [31:0] reconv;
    logic [31:0] full;
    logic [29:0] other_pc;
  } slot_t;

  typedef struct packed {
    logic [4:0]  warp;
    logic [2:0]  split;
    logic [1:0]  kind;
    logic [31:0] mask;
    logic [29:0] next_pc;
    logic [31:0] taken;
    logic [29:0] target;
    logic [29:0] pdom;
  } return_t;

  typedef struct {
    int          apply;
    int          kind;
    int          warp;
    int          split;
    return_t     record;
  } queued_t;

  typedef struct {
    logic [29:0] pc;
    logic [31:0] mask;
    int          prog;
    int          accepted;
    int          moved;
  } launch_t;

  // What one return pass or drain read and wrote of its warp's slots
  typedef struct {
    int          at;
    int          warp;
    logic [7:0]  slot_read;
    logic [7:0]  slot_write;
    logic [7:0]  tag_write;
    logic [7:0]  mask_read;
    logic [7:0]  mask_write;
    bit          tag_compare;
    bit          divergent;
    bit          arrival;
    bit          merge;
  } pass_touch_t;

  // Kinds of pass pairs that meet on one resource
  localparam int TOUCH_SLOT = 0;
  localparam int TOUCH_TAG = 1;
  localparam int TOUCH_MASK = 2;
  localparam int MAX_DISTANCE = 3;

  class sched_model;
    int           index;
    int           warps;
    program_store programs;
    int           now;
    int           last_end;

    // scheduler state
    split_t       split[32][8];
    slot_t        slot[32][8];
    logic [31:0]  live[32];
    bit           stuck[32];
    bit           token_valid[32];
    int           token[32];
    int           token_moved_at[32];
    int           end_slot;
    bit           pass_exit;
    bit           defer_full;
    int           defer_freed_at;
    bit           defer_ram;
    int           defer_warp;
    int           defer_split;
    int           defer_since;
    int           drain_warp[$];
    int           drain_split[$];
    int           drain_slot[$];
    int           drain_kept[$];
    int           last_drain_at;
    bit           ram_written[2];
    int           held_at[32][8];
    int           merged_split;

    // cycle of each free, and whether a return pass made it
    int           split_freed_at[32][8];
    bit           split_freed_by_pass[32][8];
    int           slot_freed_at[32][8];
    bit           slot_freed_by_pass[32][8];
    bit           in_pass;
    bit           reveal;
    bit           write_counts;

    // counters
    int unsigned  issues;
    int unsigned  returns_sent;
    int unsigned  returns_applied;
    int unsigned  divergences;
    int unsigned  divergences_held;
    int unsigned  merges;
    int unsigned  serials;
    int unsigned  holds;
    int unsigned  quick_holds;
    int unsigned  token_holds;
    int unsigned  token_moves;
    int unsigned  handoffs[2][2];
    int unsigned  buffer_holds;
    longint       held_threads;
    int           buffer_hold_warp;
    int           buffer_hold_split;
    int unsigned  buffer_wakes;
    int unsigned  same_pc_free;
    int unsigned  late_serials;
    int           open_slots_high[32];
    int unsigned  under_serial_concurrent;
    int unsigned  under_serial_immediate;
    int unsigned  passed_over[2];

    // occurrences that the directed runs must reach
    int unsigned  close_divergences[2];
    int unsigned  close_exits[2];
    int unsigned  close_arrivals[2];
    int unsigned  stalled_divergences;
    int unsigned  stalled_arrivals;
    int unsigned  inherited_merges;
    int           recent_cycle[2];
    int           recent_warp[2];
    int           recent_link[2];
    int           recent_class[2];
    int unsigned  deferred_writes;
    int unsigned  deferred_splits[32][8];
    int unsigned  joins;
    int unsigned  drain_releases;
    bit           kept_splits[32][8];
    int unsigned  marked_closes;
    int unsigned  stale_drains;
    int unsigned  ended_drains;

    // pairs of passes of one warp 1 to MAX_DISTANCE cycles apart, by the
    // resource they meet on and by what the pair holds
    pass_touch_t  touch;
    pass_touch_t  recent_touch[$];
    int unsigned  distance_hits[3][MAX_DISTANCE];
    int unsigned  distance_divergent[MAX_DISTANCE];
    int unsigned  distance_arrival[MAX_DISTANCE];
    int unsigned  distance_merge[MAX_DISTANCE];

    // errors
    bit           error;
    int           error_cause;
    int           error_warp;
    int           error_split;
    int           error_count;
    int           error_at;
    int           cause_seen[8];
    string        failures[$];

    // thread model
    int           warp_program[32];
    bit           running[32];
    logic [31:0]  launched[32];
    logic [31:0]  done[32];
    logic [31:0]  outstanding[32];
    logic [29:0]  thread_pc[32][32];
    int           steps[32][32];
    int unsigned  hash[32][32];
    int           expect_steps[32][32];
    int unsigned  expect_hash[32][32];
    int           visits[32][32][MAX_LOOPS];
    launch_t      launches[32][$];
    int           free_since[32];
    int           finished_warps;
    int           trace_warp;
    int           launches_high;

    // stall bookkeeping; avail is the cycle from which a pass or row write
    // made the split eligible, apart from its stalls
    int           avail[32][8];
    int           blocked_from[32][8];
    int           blocked_to[32][8];
    int           stall_split[32][32];
    int           stall_end[32][32];
    bit           exact_pick;

    // latency checks
    int           return_to_eligible;
    bit           pick_checks;
    int           pick_bound;
    int           pick_from;
    int           ready_since[32][8];
    bit           latency_checks;
    bit           launch_checks;
    int           launch_limit;
    int           solo_deadline;
    int           solo_accepted;
    int           solo_warp;
    int           launch_deadline;
    int           launch_accepted_at;
    int           launch_warp;
    int           worst_solo;
    int           worst_launch;
    int           worst_idle_launch;
    int           launch_bound;

    // pipelines from the ports
    queued_t      queue[$];

    function new(int number, int warp_count, program_store store);
      index = number;
      warps = warp_count;
      programs = store;
      if (!$value$plusargs("return_to_eligible=%d", return_to_eligible))
        return_to_eligible = RETURN_TO_ELIGIBLE;
      exact_pick = 0;
      pick_checks = 0;
      pick_bound = 8 * warp_count + 16;
      latency_checks = 0;
      launch_checks = 1;
      launch_limit = 8;
      trace_warp = -1;
      launch_bound = LAUNCH_SLACK + warp_count;
      reset();
    endfunction

    function void reset();
      last_end = now;
      for (int w = 0; w < 32; w++) begin
        for (int s = 0; s < 8; s++) begin
          split[w][s] = '0;
          slot[w][s] = '0;
          slot[w][s].pdom_slot = 3'(s);
          avail[w][s] = 0;
          split_freed_at[w][s] = -NEVER;
          split_freed_by_pass[w][s] = 0;
          slot_freed_at[w][s] = -NEVER;
          slot_freed_by_pass[w][s] = 0;
          blocked_from[w][s] = NEVER;
          blocked_to[w][s] = NEVER;
          ready_since[w][s] = NEVER;
          held_at[w][s] = -NEVER;
        end
        live[w] = '0;
        stuck[w] = 0;
        open_slots_high[w] = 0;
        token_valid[w] = 0;
        token[w] = 0;
        token_moved_at[w] = -NEVER;
        warp_program[w] = -1;
        running[w] = 0;
        launched[w] = '0;
        done[w] = '0;
        outstanding[w] = '0;
        launches[w].delete();
        free_since[w] = 0;
        for (int t = 0; t < 32; t++) begin
          stall_split[w][t] = -1;
          stall_end[w][t] = 0;
        end
      end
      defer_full = 0;
      defer_freed_at = -NEVER;
      pick_from = now;
      in_pass = 0;
      reveal = 0;
      drain_warp.delete();
      drain_split.delete();
      drain_slot.delete();
      drain_kept.delete();
      last_drain_at = -NEVER;
      queue.delete();
      issues = 0;
      returns_sent = 0;
      returns_applied = 0;
      divergences = 0;
      divergences_held = 0;
      merges = 0;
      serials = 0;
      holds = 0;
      quick_holds = 0;
      token_holds = 0;
      token_moves = 0;
      foreach (handoffs[k, d])
        handoffs[k][d] = 0;
      buffer_holds = 0;
      held_threads = 0;
      buffer_wakes = 0;
      same_pc_free = 0;
      late_serials = 0;
      under_serial_concurrent = 0;
      under_serial_immediate = 0;
      passed_over[0] = 0;
      passed_over[1] = 0;
      for (int k = 0; k < 2; k++) begin
        close_divergences[k] = 0;
        close_exits[k] = 0;
        close_arrivals[k] = 0;
        recent_cycle[k] = -10;
        recent_warp[k] = -1;
        recent_link[k] = -1;
        recent_class[k] = 0;
      end
      stalled_divergences = 0;
      stalled_arrivals = 0;
      inherited_merges = 0;
      deferred_writes = 0;
      foreach (deferred_splits[w, s])
        deferred_splits[w][s] = 0;
      joins = 0;
      drain_releases = 0;
      foreach (kept_splits[w, s])
        kept_splits[w][s] = 0;
      marked_closes = 0;
      stale_drains = 0;
      ended_drains = 0;
      recent_touch.delete();
      clear_distances();
      error = 0;
      error_cause = 0;
      error_warp = 0;
      error_split = 0;
      error_count = 0;
      foreach (cause_seen[i])
        cause_seen[i] = 0;
      solo_deadline = -1;
      launch_deadline = -1;
      worst_solo = 0;
      worst_launch = 0;
      worst_idle_launch = 0;
      finished_warps = 0;
      launches_high = 0;
    endfunction

    // decisions of one warp, for diagnosis
    function void dump_warp(int w, string what);
      string text;
      text = $sformatf("trace %0d/%0d cycle %0d: %s; live %h token %s\n", index, w, now, what, live[w],
                       token_valid[w] ? $sformatf("%0d", token[w]) : "-");
      for (int s = 0; s < 8; s++)
        if (split[w][s].valid || split[w][s].parked)
          text = {text, $sformatf("    split %0d pc %h mask %h%s%s%s%s%s link %s\n", s, split[w][s].pc, split[w][s].mask,
                  split[w][s].busy ? " busy" : "", split[w][s].stalled ? " stalled" : "", split[w][s].held ? " held" : "",
                  split[w][s].parked ? " parked" : "", split[w][s].deferred ? " deferred" : "",
                  split[w][s].link_valid ? $sformatf("%0d", split[w][s].link) : "-")};
      for (int x = 0; x < 8; x++)
        if (slot[w][x].valid)
          text = {text, $sformatf("    slot %0d %s%s phase %0d tag %h pending %h reconv %h full %h other %h parent %s pdom_slot %0d\n", x,
                  slot[w][x].serial ? "serial" : "concurrent", slot[w][x].same_pc ? " same_pc" : "", slot[w][x].phase, slot[w][x].tag,
                  slot[w][x].pending, slot[w][x].reconv, slot[w][x].full, slot[w][x].other_pc,
                  slot[w][x].parent_valid ? $sformatf("%0d", slot[w][x].parent) : "-", slot[w][x].pdom_slot)};
      $write("%s", text);
    endfunction

    function void fail(string message);
      failures.push_back($sformatf("scheduler %0d cycle %0d: %s", index, now, message));
    endfunction

    function void report(int cause, int warp, int split_number);
      error_count++;
      cause_seen[cause]++;
      if (!error) begin
        error = 1;
        error_cause = cause;
        error_warp = warp;
        error_split = split_number;
        error_at = now;
      end
    endfunction

    function void clear_error();
      error = 0;
    endfunction

    // state queries
    function bit seen_free(int freed_at, bit by_pass);
      if (freed_at <= now - FREE_SEEN_AFTER || (reveal && by_pass))
        return 1;
      if (in_pass && !reveal && by_pass && now - freed_at >= 1)
        passed_over[now - freed_at - 1]++;
      return 0;
    endfunction

    function bit split_free(int w, int s);
      return !split[w][s].valid && !split[w][s].parked && seen_free(split_freed_at[w][s], split_freed_by_pass[w][s]);
    endfunction

    function bit warp_free(int w);
      if (live[w] != '0)
        return 0;
      for (int s = 0; s < 8; s++)
        if (split[w][s].valid || split[w][s].parked)
          return 0;
      return 1;
    endfunction

    function int valid_splits();
      int count;
      count = 0;
      for (int w = 0; w < warps; w++)
        for (int s = 0; s < 8; s++)
          count += split[w][s].valid;
      return count;
    endfunction

    function bit idle();
      for (int w = 0; w < 32; w++)
        if (running[w] || launches[w].size() != 0)
          return 0;
      return queue.size() == 0;
    endfunction

    function int pending_launches();
      int count;
      count = 0;
      for (int w = 0; w < 32; w++)
        count += launches[w].size();
      return count;
    endfunction

    function logic [29:0] pdom_of(int w, int x);
      return slot[w][slot[w][x].pdom_slot].tag[29:0];
    endfunction

    function bit any_parked_or_stalled(int w);
      for (int s = 0; s < 8; s++)
        if (split[w][s].parked || (split[w][s].valid && split[w][s].stalled))
          return 1;
      return 0;
    endfunction

    // port events, applied in the order the design applies them
    function void return_sent(return_t record, int cycle);
      queued_t item;
      returns_sent++;
      item.apply = cycle + return_to_eligible - 1;
      item.kind = 2;
      item.warp = record.warp;
      item.split = record.split;
      item.record = record;
      queue.push_back(item);
    endfunction

    function void event_sent(bit stall, int warp, int split_number, int cycle);
      queued_t item;
      item.apply = cycle + 1;
      item.kind = stall ? 1 : 0;
      item.warp = warp;
      item.split = split_number;
      item.record = '0;
      queue.push_back(item);
    endfunction

    function void launch_accepted(int warp, logic [29:0] pc, logic [31:0] mask, int prog, int cycle, bit others_quiet);
      launch_t entry;
      bit quiet;
      if (warp >= warps) begin
        report(4, warp, 0);
        return;
      end
      if (mask == '0)
        return;
      entry.pc = pc;
      entry.mask = mask;
      entry.prog = prog;
      entry.accepted = cycle;
      entry.moved = NEVER;
      // a free warp, an empty issue queue and no launch ahead
      quiet = others_quiet && warp_free(warp) && valid_splits() == 0 && pending_launches() == 0;
      launches[warp].push_back(entry);
      if (launch_checks && quiet && launch_deadline < 0) begin
        launch_deadline = cycle + launch_limit;
        launch_accepted_at = cycle;
        launch_warp = warp;
      end
    endfunction

    // apply everything due at the end of cycles before now
    function void advance(int cycle);
      int step;
      bit had_return;
      queued_t due[$];
      while (1) begin
        step = NEVER;
        foreach (queue[i])
          if (queue[i].apply < step)
            step = queue[i].apply;
        if (step >= cycle)
          break;
        for (int c = last_end + 1; c < step; c++)
          end_of_cycle(c, 0);
        now = step;
        due.delete();
        for (int i = 0; i < queue.size(); i++)
          if (queue[i].apply == step) begin
            due.push_back(queue[i]);
            queue.delete(i);
            i--;
          end
        // releases first so that a stall in the same cycle stands
        had_return = 0;
        for (int kind = 0; kind < 3; kind++)
          foreach (due[i])
            if (due[i].kind == kind) begin
              if (kind == 0)
                apply_release(due[i].warp, due[i].split);
              else if (kind == 1)
                apply_stall(due[i].warp, due[i].split);
              else begin
                apply_return(due[i].record);
                had_return = 1;
              end
            end
        end_of_cycle(step, had_return);
        if (solo_deadline >= 0 && step > solo_accepted + return_to_eligible - 1)
          solo_deadline = -1;
      end
      for (int c = last_end + 1; c < cycle; c++)
        end_of_cycle(c, 0);
      now = cycle - 1;
      check_deadlines(cycle);
    endfunction

    // Cycles without a return still write deferred rows and evaluate drains.
    function void end_of_cycle(int cycle, bit had_return);
      int w;
      int s;
      int x;
      int pick;
      if (cycle <= last_end)
        return;
      last_end = cycle;
      now = cycle;
      if (!had_return) begin
        ram_written[0] = 0;
        ram_written[1] = 0;
      end
      // deferred row write takes an idle port
      if (defer_full && defer_since < cycle && !ram_written[defer_ram]) begin
        defer_full = 0;
        defer_freed_at = cycle;
        deferred_writes++;
        if (split[defer_warp][defer_split].valid && split[defer_warp][defer_split].deferred) begin
          split[defer_warp][defer_split].deferred = 0;
          split[defer_warp][defer_split].busy = 0;
          avail[defer_warp][defer_split] = cycle + 1;
        end

        // Clear held in every warp but a stopped one, which keeps it until reset
        for (w = 0; w < warps; w++)
          for (s = 0; s < 8; s++)
            if (split[w][s].held && split[w][s].valid && !stuck[w] && held_at[w][s] != cycle) begin
              split[w][s].held = 0;
              avail[w][s] = cycle + 1;
              buffer_wakes++;
            end
      end
      // Drain in a cycle without a return, the lowest kept split of the lowest warp first
      pick = -1;
      if (!had_return && cycle >= last_drain_at + DRAIN_SPACING)
        foreach (drain_warp[i])
          if (drain_kept[i] <= cycle - DRAIN_DELAY &&
              (pick < 0 || drain_warp[i] < drain_warp[pick] || (drain_warp[i] == drain_warp[pick] && drain_split[i] < drain_split[pick])))
            pick = i;
      if (pick >= 0) begin
        w = drain_warp[pick];
        s = drain_split[pick];
        x = drain_slot[pick];
        drain_warp.delete(pick);
        drain_split.delete(pick);
        drain_slot.delete(pick);
        drain_kept.delete(pick);
        last_drain_at = cycle;
        in_pass = 1;
        start_touch(w);
        evaluate_drain(w, s, x);
        count_touch();
        in_pass = 0;
      end
      // inherit clears with no stall or parked split
      for (w = 0; w < warps; w++)
        if (!any_parked_or_stalled(w))
          for (s = 0; s < 8; s++)
            split[w][s].inherit = 0;
      check_picks(cycle);
    endfunction

    // Both round-robin pointers pass an eligible split at most once, so while
    // the picks run every cycle it is picked within eight picks of each warp.
    // Drains and a deferred row that has waited hold the picks, so the bound
    // starts again after them.
    function void check_picks(int cycle);
      bit eligible;
      int since;
      if (drain_warp.size() != 0 || (defer_full && cycle - defer_since > 8))
        pick_from = cycle + 1;
      for (int w = 0; w < warps; w++)
        for (int s = 0; s < 8; s++) begin
          eligible = split[w][s].valid && !split[w][s].busy && !split[w][s].held && !split[w][s].stalled && !split[w][s].deferred &&
                     !split[w][s].inherit;
          if (!eligible) begin
            ready_since[w][s] = NEVER;
          end else if (ready_since[w][s] == NEVER) begin
            ready_since[w][s] = cycle + 1;
          end else begin
            since = ready_since[w][s] > pick_from ? ready_since[w][s] : pick_from;
            if (pick_checks && cycle - since > pick_bound) begin
              fail($sformatf("warp %0d split %0d eligible since cycle %0d and not issued", w, s, since));
              ready_since[w][s] = NEVER;
            end
          end
        end
    endfunction

    // the picks are held or the issue port is not always ready
    function void pause_picks(int cycle);
      pick_from = cycle + 1;
    endfunction

    function void check_deadlines(int cycle);
      if (!latency_checks)
        solo_deadline = -1;
      if (!launch_checks)
        launch_deadline = -1;
      if (solo_deadline >= 0 && cycle > solo_deadline) begin
        fail($sformatf("warp %0d: return accepted in cycle %0d left its split without an issue by cycle %0d", solo_warp, solo_accepted, solo_deadline));
        solo_deadline = -1;
      end
      if (launch_deadline >= 0 && cycle > launch_deadline) begin
        fail($sformatf("warp %0d: launch to a free warp accepted in cycle %0d was not on the issue port by cycle %0d", launch_warp,
                       launch_accepted_at, launch_deadline));
        launch_deadline = -1;
      end
    endfunction

    // scoreboard events
    function void apply_stall(int w, int s);
      if (w == trace_warp)
        $display("trace %0d/%0d cycle %0d: stall split %0d", index, w, now, s);
      if (w >= warps || !split[w][s].valid)
        return;
      if (!split[w][s].stalled) begin
        blocked_from[w][s] = now + 1;
        blocked_to[w][s] = NEVER;
      end
      split[w][s].stalled = 1;
      if (split[w][s].busy && !split[w][s].deferred)
        for (int t = 0; t < 32; t++)
          if (split[w][s].mask[t]) begin
            stall_split[w][t] = s;
            stall_end[w][t] = NEVER;
          end
    endfunction

    function void apply_release(int w, int s);
      if (w == trace_warp)
        $display("trace %0d/%0d cycle %0d: release split %0d", index, w, now, s);
      if (w >= warps)
        return;
      if (split[w][s].parked) begin
        split[w][s].parked = 0;
        split[w][s].stalled = 0;
        split_freed_at[w][s] = now;
        split_freed_by_pass[w][s] = 0;
        clear_held(w);
        note_free(w);
      end else if (split[w][s].valid && split[w][s].stalled) begin
        split[w][s].stalled = 0;
        blocked_to[w][s] = now;
      end
      for (int t = 0; t < 32; t++)
        if (stall_split[w][t] == s && stall_end[w][t] == NEVER)
          stall_end[w][t] = now;
    endfunction

    // steps of a return pass
    function void clear_held(int w);
      if (stuck[w])
        return;
      for (int s = 0; s < 8; s++)
        if (split[w][s].held) begin
          split[w][s].held = 0;
          avail[w][s] = now + 1;
        end
    endfunction

    function void write_row(int w, int s, logic [29:0] pc, logic [31:0] mask);
      split[w][s].pc = pc;
      split[w][s].mask = mask;
      split[w][s].held = 0;
      ram_written[s / 4] = 1;
      avail[w][s] = now + 1;
    endfunction

    function void set_link(int w, int s, int x);
      split[w][s].link_valid = x >= 0;
      split[w][s].link = x >= 0 ? 3'(x) : 3'd0;
    endfunction

    function void free_split(int w, int s);
      stalled_arrivals += split[w][s].stalled;
      split[w][s].busy = 0;
      split[w][s].held = 0;
      split[w][s].link_valid = 0;
      split[w][s].inherit = 0;
      split[w][s].valid = 0;
      if (split[w][s].stalled) begin
        split[w][s].parked = 1;
      end else begin
        split_freed_at[w][s] = now;
        split_freed_by_pass[w][s] = in_pass;
        clear_held(w);
      end
    endfunction

    function void close_slot(int w, int x);
      marked_closes += slot[w][x].drain;
      touch.slot_write[x] = 1;
      slot_freed_at[w][x] = now;
      slot_freed_by_pass[w][x] = in_pass;
      slot[w][x].valid = 0;
      slot[w][x].drain = 0;
      clear_held(w);
    endfunction

    function int free_slot(int w);
      for (int x = 0; x < 8; x++)
        if (!slot[w][x].valid && seen_free(slot_freed_at[w][x], slot_freed_by_pass[w][x]))
          return x;
      return -1;
    endfunction

    // The other RAM first, then the own RAM through the deferred buffer.
    // The branch decides in R3, so a buffer emptied at the end of the cycle
    // before the pass still counts as full. The hold check in R4 sees the
    // buffer as it is, and as empty when the row goes out in the same cycle,
    // because that write is taken before the update.
    function int free_split_for(int w, int s, output bit deferred);
      int other;
      int own;
      other = s < 4 ? 4 : 0;
      own = s < 4 ? 0 : 4;
      deferred = 0;
      for (int i = 0; i < 4; i++)
        if (split_free(w, other + i))
          return other + i;
      if ((!defer_full || (write_counts && defer_goes_now())) && (reveal || defer_freed_at < now - 1))
        for (int i = 0; i < 4; i++)
          if (split_free(w, own + i)) begin
            deferred = 1;
            return own + i;
          end
      return -1;
    endfunction

    function void take_split(int w, int parent_split, int ns, bit deferred, logic [29:0] pc, logic [31:0] mask, int x);
      split[w][ns] = '0;
      split[w][ns].valid = 1;
      split[w][ns].pc = pc;
      split[w][ns].mask = mask;
      split[w][ns].inherit = split[w][parent_split].stalled || split[w][parent_split].inherit;
      set_link(w, ns, x);
      blocked_from[w][ns] = NEVER;
      blocked_to[w][ns] = NEVER;
      avail[w][ns] = now + 1;
      if (deferred) begin
        deferred_splits[w][ns]++;
        split[w][ns].busy = 1;
        split[w][ns].deferred = 1;
        defer_full = 1;
        defer_ram = ns / 4;
        defer_warp = w;
        defer_split = ns;
        defer_since = now;
      end else begin
        ram_written[ns / 4] = 1;
      end
    endfunction

    // The branch decides in R3 with the token as R2 read it, so a token
    // given by one of the two older passes in flight is not seen yet. With
    // reveal set, the token after those passes counts, as R4 sees it.
    function bit holder(int w, int s);
      return token_valid[w] && token[w] == s && (reveal || token_moved_at[w] <= now - FREE_SEEN_AFTER);
    endfunction

    // Only the holder opens slots. For every other split all slots count as taken.
    function int slot_for(int w, int s);
      return holder(w, s) ? free_slot(w) : -1;
    endfunction

    // Check whether a slot, or a split where one would do, freed by one of
    // the two older passes in flight would have let the branch proceed.
    function bit freed_in_flight(int w, int s, bit split_helps, bit with_write);
      bit deferred;
      bit found;
      reveal = 1;
      write_counts = with_write;
      found = slot_for(w, s) >= 0 || (split_helps && free_split_for(w, s, deferred) >= 0);
      reveal = 0;
      write_counts = 0;
      return found;
    endfunction

    // Pass the token when its holder ended in this pass without a release.
    // The test uses the token as R3 brings it up to date, so a split that
    // received it one or two cycles ago passes it on too.
    function void settle_token(int w);
      int next;
      int distance;
      if (!token_valid[w] || split[w][token[w]].valid)
        return;
      distance = now - token_moved_at[w];
      if (distance >= 1 && distance <= 2)
        handoffs[pass_exit][distance - 1]++;
      next = -1;
      for (int i = 7; i >= 0; i--)
        if (end_slot >= 0 && split[w][i].valid && split[w][i].link_valid && int'(split[w][i].link) == end_slot)
          next = i;
      if (next < 0) begin
        fail($sformatf("warp %0d: holder split %0d ended at slot %0d with live %h, and no valid split there takes the token", w, token[w],
                       end_slot, live[w]));
        token_valid[w] = 0;
        return;
      end
      token[w] = next;
      token_moved_at[w] = now;
      token_moves++;
      if (split[w][next].held && !stuck[w]) begin
        split[w][next].held = 0;
        avail[w][next] = now + 1;
      end
    endfunction

    // A branch that missed such a free is not held, or it could wait for a
    // free that has already happened.
    function void hold(int w, int s, bit split_helps);
      bit all_held;
      holds++;
      held_threads += $countones(split[w][s].mask);
      divergences_held++;
      split[w][s].busy = 0;

      // R4 lets a split that received the token in flight issue the branch again
      if (token_valid[w] && token[w] == s && token_moved_at[w] > now - FREE_SEEN_AFTER) begin
        token_holds++;
        quick_holds++;
        return;
      end
      if (freed_in_flight(w, s, split_helps, 0)) begin
        quick_holds++;
        return;
      end

      // A deferred row that goes out in this cycle is written before the
      // update, so a branch that waited only for it is not held. It counts
      // as a buffer hold ended by that write.
      if (freed_in_flight(w, s, split_helps, 1)) begin
        quick_holds++;
        if (!holder(w, s) && buffer_blocked(w, s)) begin
          buffer_holds++;
          buffer_wakes++;
          buffer_hold_warp = w;
          buffer_hold_split = s;
        end
        return;
      end
      split[w][s].held = 1;
      held_at[w][s] = now;
      if (split_helps && !holder(w, s) && buffer_blocked(w, s)) begin
        buffer_holds++;
        buffer_hold_warp = w;
        buffer_hold_split = s;
      end

      // A busy split has a return to apply and a parked one a release to come
      all_held = 1;
      for (int i = 0; i < 8; i++)
        if ((split[w][i].valid && (!split[w][i].held || split[w][i].busy)) || split[w][i].parked)
          all_held = 0;
      if (all_held) begin
        report(5, w, token_valid[w] ? token[w] : s);
        stuck[w] = 1;
      end
    endfunction

    // The deferred row goes out at the end of this pass when the pass leaves its port idle
    function bit defer_goes_now();
      return defer_full && defer_since < now && !ram_written[defer_ram];
    endfunction

    // Every split of the other RAM valid, a free one in the own RAM, and the
    // buffer full as R3 saw it
    function bit buffer_blocked(int w, int s);
      int other;
      int own;
      bit own_free;
      other = s < 4 ? 4 : 0;
      own = s < 4 ? 0 : 4;
      own_free = 0;
      for (int i = 0; i < 4; i++) begin
        if (!split[w][other + i].valid)
          return 0;
        own_free |= split_free(w, own + i);
      end
      return own_free && (defer_full || defer_freed_at >= now - 1);
    endfunction

    // After every update the token names a valid split while live is not empty
    function void check_token(int w);
      int open;
      if (live[w] != '0 && !(token_valid[w] && split[w][token[w]].valid))
        fail($sformatf("warp %0d: token %s names no valid split with live %h", w, token_valid[w] ? $sformatf("%0d", token[w]) : "-",
                       live[w]));
      open = 0;
      for (int x = 0; x < 8; x++)
        open += slot[w][x].valid;
      if (open > open_slots_high[w])
        open_slots_high[w] = open;
    endfunction

    function void new_concurrent(int w, int x, logic [29:0] pdom, logic [31:0] pending, logic [31:0] reconv, int parent);
      touch.slot_write[x] = 1;
      touch.tag_write[x] = 1;
      touch.mask_write[x] = 1;
      slot[w][x] = '0;
      slot[w][x].valid = 1;
      slot[w][x].pdom_slot = 3'(x);
      slot[w][x].parent_valid = parent >= 0;
      slot[w][x].parent = parent >= 0 ? 3'(parent) : 3'd0;
      slot[w][x].tag = {2'b00, pdom};
      slot[w][x].pending = pending;
      slot[w][x].reconv = reconv;
      slot[w][x].row_known = 1;
    endfunction

    function void new_serial(int w, int x, bit same, logic [29:0] pdom, logic [31:0] full, logic [29:0] other, bit started_late, int parent);
      touch.slot_write[x] = 1;
      touch.tag_write[x] = 1;
      touch.mask_write[x] = !started_late;
      slot[w][x] = '0;
      slot[w][x].valid = 1;
      slot[w][x].serial = 1;
      slot[w][x].same_pc = same;
      slot[w][x].phase = started_late;
      slot[w][x].parent_valid = parent >= 0;
      slot[w][x].parent = parent >= 0 ? 3'(parent) : 3'd0;
      slot[w][x].pdom_slot = same ? slot[w][parent].pdom_slot : 3'(x);
      slot[w][x].tag = same ? full : {2'b00, pdom};
      slot[w][x].full = full;
      slot[w][x].other_pc = other;
      slot[w][x].row_known = !started_late;
      serials++;
    endfunction

    // A split carrying threads arrives at slot x; same-PC serial releases
    // carry on to the parent in the same pass.
    function void arrive(int w, int s, logic [31:0] arriving, int first_slot);
      int x;
      logic [31:0] threads;
      logic [31:0] merged;
      logic [31:0] restart;
      logic [29:0] at;
      int parent;
      bit has_parent;
      x = first_slot;
      threads = arriving;
      touch.arrival = 1;
      while (1) begin
        end_slot = x;
        touch.slot_read[x] = 1;
        if (touch.mask_read == '0 && !(slot[w][x].serial && slot[w][x].same_pc && slot[w][x].phase))
          touch.mask_read[x] = 1;
        if (!slot[w][x].valid) begin
          fail($sformatf("warp %0d split %0d arrives at closed slot %0d", w, s, x));
          free_split(w, s);
          return;
        end
        if (!slot[w][x].serial) begin
          touch.slot_write[x] = 1;
          touch.mask_write[x] = 1;
          slot[w][x].pending = slot[w][x].pending & ~threads;
          if ((slot[w][x].pending & live[w]) != '0) begin
            free_split(w, s);
            return;
          end
          merged = slot[w][x].reconv & live[w];
          at = pdom_of(w, x);
          parent = slot[w][x].parent;
          has_parent = slot[w][x].parent_valid;
          if (merged == '0) begin
            empty_slot(w, s, x, has_parent, parent);
            return;
          end
          close_slot(w, x);
          merges++;
          release_into(w, s, at, merged, has_parent ? parent : -1);
          return;
        end
        if (!slot[w][x].phase) begin
          restart = slot[w][x].full & live[w] & ~threads;
          if (restart != '0) begin
            touch.slot_write[x] = 1;
            slot[w][x].phase = 1;
            write_row(w, s, slot[w][x].other_pc, restart);
            set_link(w, s, x);
            split[w][s].valid = 1;
            return;
          end
        end
        merged = slot[w][x].full & live[w];
        at = pdom_of(w, x);
        parent = slot[w][x].parent;
        has_parent = slot[w][x].parent_valid;
        if (slot[w][x].same_pc && has_parent) begin
          close_slot(w, x);
          merges++;
          split[w][s].mask = merged;
          threads = merged;
          x = parent;
          continue;
        end
        if (merged == '0) begin
          empty_slot(w, s, x, has_parent, parent);
          return;
        end
        close_slot(w, x);
        merges++;
        release_into(w, s, at, merged, has_parent ? parent : -1);
        return;
      end
    endfunction

    function void release_into(int w, int s, logic [29:0] pc, logic [31:0] mask, int parent);
      touch.merge = 1;
      split[w][s].valid = 1;
      split[w][s].busy = 0;
      split[w][s].parked = 0;
      write_row(w, s, pc, mask);
      set_link(w, s, parent);
      merged_split = s;
    endfunction

    // Every thread of the slot has exited. Pending AND live is empty, so the
    // slot releases and counts as a merge, with no merged split. With a
    // waiting parent the input was inconsistent: the split is kept for the
    // drain.
    function void empty_slot(int w, int s, int x, bit has_parent, int parent);
      close_slot(w, x);
      merges++;
      if (has_parent && slot[w][parent].valid) begin
        report(6, w, s);
        kept_splits[w][s] = 1;
        split[w][s].valid = 1;
        split[w][s].busy = 0;
        split[w][s].held = 1;
        set_link(w, s, parent);
        touch.slot_write[parent] = 1;
        slot[w][parent].drain = 1;
        drain_warp.push_back(w);
        drain_split.push_back(s);
        drain_slot.push_back(parent);
        drain_kept.push_back(now);
      end else begin
        free_split(w, s);
        if (has_parent && !linked_at(w, x))
          token_to_lowest(w, s);
      end
    endfunction

    function bit linked_at(int w, int x);
      for (int i = 0; i < 8; i++)
        if (split[w][i].valid && split[w][i].link_valid && int'(split[w][i].link) == x)
          return 1;
      return 0;
    endfunction

    // Inconsistent pdoms can empty a slot under a parent that has already
    // closed, with no split left at the slot. A token on the freed split then
    // passes to the lowest-numbered valid split of the warp, as for a stale
    // drain, because no split is linked there to take it.
    function void token_to_lowest(int w, int s);
      if (!token_valid[w] || token[w] != s)
        return;
      for (int i = 7; i >= 0; i--)
        if (split[w][i].valid)
          token[w] = i;
      token_moved_at[w] = now;
      token_moves++;
    endfunction

    // A drain whose slot has closed or lost its mark since the split was
    // kept changes no slot. The kept split holds only exited threads, so it
    // is freed and never issues, and a token on it passes to the
    // lowest-numbered valid split of the warp.
    function void evaluate_drain(int w, int s, int x);
      if (!split[w][s].valid)
        return;
      if (!slot[w][x].valid || !slot[w][x].drain) begin
        stale_drains++;
        free_split(w, s);
        token_to_lowest(w, s);
        check_token(w);
        return;
      end
      slot[w][x].drain = 0;
      split[w][s].held = 0;
      end_slot = -1;
      pass_exit = 1;
      arrive(w, s, '0, x);
      settle_token(w);
      check_token(w);
      drain_releases += split[w][s].valid;
    endfunction

    function void new_pc(int w, int s, logic [31:0] mask, logic [29:0] pc);
      if (split[w][s].link_valid) begin
        touch.slot_read[split[w][s].link] = 1;
        touch.tag_compare = 1;
      end
      if (split[w][s].link_valid && pc == pdom_of(w, split[w][s].link))
        arrive(w, s, mask, split[w][s].link);
      else
        write_row(w, s, pc, mask);
    endfunction

    function void leave(int w, int s, logic [31:0] mask);
      live[w] = live[w] & ~mask;
      if (live[w] == '0) begin
        token_valid[w] = 0;
        for (int i = 0; i < 8; i++) begin
          if (i == s && split[w][i].stalled)
            split[w][i].parked = 1;
          if (split[w][i].valid && !split[w][i].parked) begin
            split_freed_at[w][i] = now;
            split_freed_by_pass[w][i] = in_pass;
          end
          if (slot[w][i].valid) begin
            touch.slot_write[i] = 1;
            slot_freed_at[w][i] = now;
            slot_freed_by_pass[w][i] = in_pass;
          end
          split[w][i].valid = 0;
          split[w][i].busy = 0;
          split[w][i].held = 0;
          split[w][i].deferred = 0;
          slot[w][i].valid = 0;
          slot[w][i].drain = 0;
        end
        if (defer_full && defer_warp == w) begin
          defer_full = 0;
          defer_freed_at = now;
        end
        for (int i = 0; i < drain_warp.size(); i++)
          if (drain_warp[i] == w) begin
            ended_drains++;
            drain_warp.delete(i);
            drain_split.delete(i);
            drain_slot.delete(i);
            drain_kept.delete(i);
            i--;
          end
        return;
      end
      if (split[w][s].link_valid)
        arrive(w, s, mask, split[w][s].link);
      else
        free_split(w, s);
    endfunction

    // Returns 1 when the branch was held.
    function bit diverge(int w, int s, logic [31:0] mask, logic [31:0] taken, logic [29:0] target, logic [29:0] next_pc, logic [29:0] pdom);
      logic [31:0] other;
      logic [31:0] stay_mask;
      logic [31:0] arrived;
      logic [29:0] stay_pc;
      bit taken_there;
      bit other_there;
      bit immediate;
      bit deferred;
      bit linked;
      bit same;
      int link;
      int x;
      int ns;
      divergences++;
      stalled_divergences += split[w][s].stalled;
      other = mask & ~taken;
      taken_there = target == pdom;
      other_there = next_pc == pdom;
      if (taken_there && other_there) begin
        fail($sformatf("warp %0d: both sides of a branch at the post-dominator", w));
        return 0;
      end
      immediate = taken_there || other_there;
      stay_mask = taken_there ? other : taken;
      stay_pc = taken_there ? next_pc : target;
      arrived = taken_there ? taken : other;
      linked = split[w][s].link_valid;
      link = split[w][s].link;
      touch.divergent = 1;
      touch.tag_compare = 1;
      if (linked)
        touch.slot_read[link] = 1;

      // Linked to a serial slot: a slot of its own, never a join. With the
      // serial slot's pdom it is the same-PC serial form even when a split
      // is free; otherwise concurrent when a split is free.
      if (linked && slot[w][link].serial) begin
        same = pdom_of(w, link) == pdom;
        if (same && slot[w][link].phase && immediate) begin
          write_row(w, s, stay_pc, stay_mask);
          return 0;
        end
        x = slot_for(w, s);
        if (x < 0) begin
          hold(w, s, 0);
          return 1;
        end
        ns = free_split_for(w, s, deferred);
        if (same && ns >= 0) begin
          same_pc_free++;
          ns = -1;
        end
        if (ns >= 0) begin
          under_serial_concurrent++;
          if (immediate) begin
            new_concurrent(w, x, pdom, mask & ~arrived, mask, link);
            write_row(w, s, stay_pc, stay_mask);
            set_link(w, s, x);
            return 0;
          end
          new_concurrent(w, x, pdom, mask, mask, link);
          write_row(w, s, target, taken);
          set_link(w, s, x);
          take_split(w, s, ns, deferred, next_pc, other, x);
          return 0;
        end
        under_serial_immediate += !same && immediate;
        late_serials += immediate;
        new_serial(w, x, same, pdom, mask, next_pc, immediate, link);
        write_row(w, s, immediate ? stay_pc : target, immediate ? stay_mask : taken);
        set_link(w, s, x);
        return 0;
      end

      // join a concurrent slot with the same post-dominator
      if (linked && pdom_of(w, link) == pdom) begin
        joins++;
        if (immediate) begin
          touch.slot_write[link] = 1;
          touch.mask_read[link] = 1;
          touch.mask_write[link] = 1;
          slot[w][link].pending = slot[w][link].pending & ~arrived;
          write_row(w, s, stay_pc, stay_mask);
          return 0;
        end
        ns = free_split_for(w, s, deferred);
        if (ns >= 0) begin
          write_row(w, s, target, taken);
          take_split(w, s, ns, deferred, next_pc, other, link);
          return 0;
        end
        x = slot_for(w, s);
        if (x < 0) begin
          hold(w, s, 1);
          return 1;
        end
        new_serial(w, x, 1, pdom, mask, next_pc, 0, link);
        write_row(w, s, target, taken);
        set_link(w, s, x);
        return 0;
      end

      // a new slot
      x = slot_for(w, s);
      if (immediate) begin
        if (x >= 0) begin
          new_concurrent(w, x, pdom, mask & ~arrived, mask, linked ? link : -1);
          write_row(w, s, stay_pc, stay_mask);
          set_link(w, s, x);
          return 0;
        end
        ns = linked ? free_split_for(w, s, deferred) : -1;
        if (ns >= 0) begin
          write_row(w, s, target, taken);
          take_split(w, s, ns, deferred, next_pc, other, link);
          return 0;
        end
        hold(w, s, linked);
        return 1;
      end
      ns = free_split_for(w, s, deferred);
      if (x >= 0 && ns >= 0) begin
        new_concurrent(w, x, pdom, mask, mask, linked ? link : -1);
        write_row(w, s, target, taken);
        set_link(w, s, x);
        take_split(w, s, ns, deferred, next_pc, other, x);
        return 0;
      end
      if (x >= 0) begin
        new_serial(w, x, 0, pdom, mask, next_pc, 0, linked ? link : -1);
        write_row(w, s, target, taken);
        set_link(w, s, x);
        return 0;
      end
      if (linked && ns >= 0) begin
        write_row(w, s, target, taken);
        take_split(w, s, ns, deferred, next_pc, other, link);
        return 0;
      end
      hold(w, s, linked);
      return 1;
    endfunction

    function void apply_return(return_t record);
      int w;
      int s;
      bit held;
      logic [31:0] mask;
      logic [31:0] taken;
      logic [29:0] issued_pc;
      bit parked;
      w = record.warp;
      s = record.split;
      ram_written[0] = 0;
      ram_written[1] = 0;
      if (w >= warps) begin
        report(2, w, s);
        return;
      end
      if (!split[w][s].valid || !split[w][s].busy) begin
        report(1, w, s);
        return;
      end
      if (record.kind == 2'd3) begin
        report(3, w, s);
        return;
      end
      returns_applied++;
      merged_split = -1;
      end_slot = -1;
      in_pass = 1;
      start_touch(w);
      mask = record.mask;
      issued_pc = split[w][s].pc;
      if (mask != split[w][s].mask)
        fail($sformatf("warp %0d split %0d: return mask %h differs from the issued %h", w, s, mask, split[w][s].mask));
      split[w][s].busy = 0;
      avail[w][s] = now + 1;
      held = 0;
      taken = record.taken & mask;
      note_close_pass(w, s, record.kind == 2'd2 ? 2 : (record.kind == 2'd1 && taken != '0 && taken != mask) ? 1 : 0);
      pass_exit = record.kind == 2'd2;
      case (record.kind)
        2'd0:
          new_pc(w, s, mask, record.next_pc);
        2'd1:
          if (taken == '0)
            new_pc(w, s, mask, record.next_pc);
          else if (taken == mask)
            new_pc(w, s, mask, record.target);
          else
            held = diverge(w, s, mask, taken, record.target, record.next_pc, record.pdom);
        default:
          leave(w, s, mask);
      endcase
      settle_token(w);
      check_token(w);
      if (merged_split >= 0) begin
        parked = 0;
        for (int i = 0; i < 8; i++)
          parked |= split[w][i].parked;
        split[w][merged_split].inherit = parked;
        inherited_merges += parked;
      end
      in_pass = 0;
      count_touch();
      if (!held)
        advance_threads(w, record, issued_pc);
      outstanding[w] = outstanding[w] & ~mask;
      if (running[w] && live[w] == '0)
        finish_warp(w);
      if (latency_checks && solo_deadline < 0)
        arm_solo(w);
      if (w == trace_warp)
        dump_warp(w, $sformatf("return split %0d kind %0d mask %h next %h taken %h target %h pdom %h%s", s, record.kind, mask,
                               record.next_pc, taken, record.target, record.pdom, held ? " held" : ""));
    endfunction

    // Count returns of one warp one and two cycles apart on one slot.
    function void note_close_pass(int w, int s, int class_number);
      int link;
      link = split[w][s].link_valid ? int'(split[w][s].link) : -1;
      for (int k = 0; k < 2; k++)
        if (recent_warp[k] == w && link >= 0 && recent_link[k] == link && now - recent_cycle[k] >= 1 && now - recent_cycle[k] <= 2) begin
          close_arrivals[now - recent_cycle[k] - 1]++;
          if (class_number == 1 && recent_class[k] == 1)
            close_divergences[now - recent_cycle[k] - 1]++;
          if (class_number == 2 && recent_class[k] == 2)
            close_exits[now - recent_cycle[k] - 1]++;
        end
      recent_cycle[1] = recent_cycle[0];
      recent_warp[1] = recent_warp[0];
      recent_link[1] = recent_link[0];
      recent_class[1] = recent_class[0];
      recent_cycle[0] = now;
      recent_warp[0] = w;
      recent_link[0] = link;
      recent_class[0] = class_number;
    endfunction

    function void clear_distances();
      for (int d = 0; d < MAX_DISTANCE; d++) begin
        for (int k = 0; k < 3; k++)
          distance_hits[k][d] = 0;
        distance_divergent[d] = 0;
        distance_arrival[d] = 0;
        distance_merge[d] = 0;
      end
    endfunction

    function void start_touch(int w);
      touch = '{at: now, warp: w, default: '0};
    endfunction

    // Pair this pass with the older passes of its warp still in the
    // forwarding reach. Every pass reads its warp's row of all eight tag
    // RAMs, so an older tag write meets any younger pass that compares.
    function void count_touch();
      bit hit[3];
      int d;
      while (recent_touch.size() > 0 && now - recent_touch[0].at > MAX_DISTANCE)
        void'(recent_touch.pop_front());
      foreach (recent_touch[i]) begin
        d = now - recent_touch[i].at;
        if (recent_touch[i].warp != touch.warp || d < 1)
          continue;
        hit[TOUCH_SLOT] = (recent_touch[i].slot_write & (touch.slot_read | touch.slot_write)) != '0;
        hit[TOUCH_TAG] = recent_touch[i].tag_write != '0 && touch.tag_compare;
        hit[TOUCH_MASK] = (recent_touch[i].mask_write & touch.mask_read) != '0;
        for (int k = 0; k < 3; k++)
          distance_hits[k][d - 1] += hit[k];
        if (hit[TOUCH_SLOT] || hit[TOUCH_TAG] || hit[TOUCH_MASK]) begin
          distance_divergent[d - 1] += recent_touch[i].divergent || touch.divergent;
          distance_arrival[d - 1] += recent_touch[i].arrival || touch.arrival;
          distance_merge[d - 1] += recent_touch[i].merge || touch.merge;
        end
      end
      recent_touch.push_back(touch);
    endfunction

    // Arm the return-to-issue check when one split is left in the scheduler.
    function void arm_solo(int w);
      int count;
      int only;
      count = 0;
      only = -1;
      for (int i = 0; i < warps; i++)
        for (int s = 0; s < 8; s++)
          if (split[i][s].valid) begin
            count++;
            only = i * 8 + s;
          end
      if (count != 1 || pending_launches() != 0 || drain_warp.size() != 0)
        return;
      if (split[only / 8][only % 8].busy || split[only / 8][only % 8].held || split[only / 8][only % 8].stalled || split[only / 8][only % 8].inherit)
        return;
      foreach (queue[i])
        if (queue[i].kind == 2)
          return;
      solo_accepted = now - (return_to_eligible - 1);
      solo_deadline = solo_accepted + return_to_eligible + PICK_TO_PORT;
      solo_warp = only / 8;
    endfunction

    // thread model
    function void advance_threads(int w, return_t record, logic [29:0] issued_pc);
      int g;
      int loop;
      bit go;
      if (!programs.valid_pc(issued_pc))
        return;
      g = programs.instr_of(issued_pc);
      loop = programs.loop_slot[g];
      for (int t = 0; t < 32; t++)
        if (record.mask[t]) begin
          steps[w][t]++;
          hash[w][t] = programs.path_hash(hash[w][t], issued_pc);
          case (record.kind)
            2'd0:
              thread_pc[w][t] = record.next_pc;
            2'd1: begin
              go = record.taken[t];
              thread_pc[w][t] = go ? record.target : record.next_pc;
              if (loop >= 0)
                visits[w][t][loop]++;
            end
            default:
              done[w][t] = 1;
          endcase
        end
    endfunction

    function void finish_warp(int w);
      for (int t = 0; t < 32; t++)
        if (launched[w][t]) begin
          if (!done[w][t])
            fail($sformatf("warp %0d thread %0d did not exit", w, t));
          else if (steps[w][t] != expect_steps[w][t] || hash[w][t] != expect_hash[w][t])
            fail($sformatf("warp %0d thread %0d ran %0d instructions (hash %h), its path has %0d (hash %h)", w, t, steps[w][t], hash[w][t], expect_steps[w][t], expect_hash[w][t]));
        end
      running[w] = 0;
      finished_warps++;
      free_since[w] = now;
    endfunction

    function void note_free(int w);
      if (warp_free(w))
        free_since[w] = now;
    endfunction

    function void start_warp(int w, int s, launch_t entry, int cycle);
      int latency;
      int start;
      warp_program[w] = entry.prog;
      running[w] = 1;
      launched[w] = entry.mask;
      live[w] = entry.mask;
      done[w] = '0;
      outstanding[w] = '0;
      for (int t = 0; t < 32; t++) begin
        thread_pc[w][t] = entry.pc;
        steps[w][t] = 0;
        hash[w][t] = 32'h811C_9DC5;
        stall_split[w][t] = -1;
        for (int l = 0; l < MAX_LOOPS; l++)
          visits[w][t][l] = 0;
        if (entry.mask[t])
          programs.walk(entry.prog, t, expect_steps[w][t], expect_hash[w][t]);
      end
      if (programs.loops[entry.prog] > MAX_LOOPS)
        fail($sformatf("program %0d has too many loops", entry.prog));
      split[w][s] = '0;
      split[w][s].valid = 1;
      split[w][s].pc = entry.pc;
      split[w][s].mask = entry.mask;
      blocked_from[w][s] = NEVER;
      token_valid[w] = 1;
      token[w] = s;
      token_moved_at[w] = cycle;
      // from the cycle it reached its scheduler's pending launch and its warp was free
      start = entry.moved > free_since[w] ? entry.moved : free_since[w];
      latency = cycle - start;
      if (entry.moved != NEVER && latency > worst_launch)
        worst_launch = latency;
      if (entry.moved != NEVER && latency > launch_bound)
        fail($sformatf("warp %0d: launch issued %0d cycles after it could start, bound %0d", w, latency, launch_bound));

      if (launch_deadline >= 0 && w == launch_warp) begin
        launch_deadline = -1;
        if (cycle - launch_accepted_at > worst_idle_launch)
          worst_idle_launch = cycle - launch_accepted_at;
      end
    endfunction

    // An issue seen on the port. Returns the record that decode sends back.
    function return_t issue(int cycle, int w, int s, logic [29:0] pc, logic [31:0] mask);
      return_t record;
      launch_t entry;
      int g;
      int loop;
      int pick_high;
      int pick_low;
      now = cycle;
      issues++;
      if (w == trace_warp)
        $display("trace %0d/%0d cycle %0d: issue split %0d pc %h mask %h", index, w, cycle, s, pc, mask);
      record = '0;
      record.warp = 5'(w);
      record.split = 3'(s);
      record.mask = mask;
      if (w >= warps) begin
        fail($sformatf("issue of warp %0d at or above WARPS", w));
        return record;
      end
      if (!running[w] && launches[w].size() != 0) begin
        entry = launches[w][0];
        if (!warp_free(w))
          fail($sformatf("warp %0d issued its launch before it was free", w));
        if (s != 0 && s != 4)
          fail($sformatf("warp %0d launch issued as split %0d", w, s));
        if (pc != entry.pc || mask != entry.mask)
          fail($sformatf("warp %0d launch issued at %h mask %h, launched at %h mask %h", w, pc, mask, entry.pc, entry.mask));
        void'(launches[w].pop_front());
        start_warp(w, s, entry, cycle);
        launches_high += s == 4;
        split[w][s].busy = 1;
      end else begin
        if (!split[w][s].valid)
          fail($sformatf("issue of warp %0d split %0d, which is not valid", w, s));
        else if (split[w][s].busy && !split[w][s].deferred)
          fail($sformatf("issue of warp %0d split %0d, whose return is outstanding", w, s));
        else if (split[w][s].held)
          fail($sformatf("issue of warp %0d split %0d, which is held", w, s));
        else if (split[w][s].pc != pc || split[w][s].mask != mask)
          fail($sformatf("warp %0d split %0d issued pc %h mask %h, model has pc %h mask %h", w, s, pc, mask, split[w][s].pc, split[w][s].mask));
        pick_high = cycle - PICK_TO_PORT;
        pick_low = exact_pick ? pick_high : avail[w][s];
        if (exact_pick && pick_high < avail[w][s])
          fail($sformatf("warp %0d split %0d picked in cycle %0d, before it was eligible in cycle %0d", w, s, pick_high, avail[w][s]));
        if (blocked_from[w][s] <= pick_low && blocked_to[w][s] >= pick_high)
          fail($sformatf("warp %0d split %0d issued while stalled (stall applied before cycle %0d)", w, s, blocked_from[w][s]));
        if (split[w][s].deferred) begin
          fail($sformatf("warp %0d split %0d issued before its deferred row was written", w, s));
          split[w][s].deferred = 0;
          if (defer_full && defer_warp == w && defer_split == s)
            defer_full = 0;
        end
        split[w][s].busy = 1;
      end
      if (solo_deadline >= 0) begin
        if (w == solo_warp && cycle - solo_accepted > worst_solo)
          worst_solo = cycle - solo_accepted;
        solo_deadline = -1;
      end
      if (mask == '0)
        fail($sformatf("warp %0d split %0d issued an empty mask", w, s));
      if ((mask & ~live[w]) != '0)
        fail($sformatf("warp %0d split %0d mask %h has threads outside live %h", w, s, mask, live[w]));
      for (int t = 0; t < 32; t++)
        if (mask[t]) begin
          if (done[w][t] || !launched[w][t])
            fail($sformatf("warp %0d thread %0d issued but not live", w, t));
          else if (thread_pc[w][t] != pc)
            fail($sformatf("warp %0d thread %0d issued at %h but is at %h", w, t, pc, thread_pc[w][t]));
          if (outstanding[w][t])
            fail($sformatf("warp %0d thread %0d issued with an issue outstanding", w, t));
          if (stall_split[w][t] >= 0 && stall_end[w][t] >= pick_high)
            fail($sformatf("warp %0d thread %0d issued before the release of its stalled split %0d", w, t, stall_split[w][t]));
        end
      outstanding[w] = outstanding[w] | mask;

      // decode
      if (!programs.valid_pc(pc)) begin
        fail($sformatf("warp %0d issued pc %h outside its program", w, pc));
        record.kind = 2'd2;
        return record;
      end
      g = programs.instr_of(pc);
      loop = programs.loop_slot[g];
      record.next_pc = pc + 30'd1;
      case (programs.op[g])
        OP_PLAIN:
          record.kind = 2'd0;
        OP_JUMP: begin
          record.kind = 2'd0;
          record.next_pc = programs.pc_of(int'(pc >> 12) - 1, programs.target[g]);
        end
        OP_BRANCH, OP_LOOP: begin
          record.kind = 2'd1;
          record.target = programs.pc_of(int'(pc >> 12) - 1, programs.target[g]);
          record.pdom = programs.pdom[g];
          for (int t = 0; t < 32; t++)
            if (mask[t])
              record.taken[t] = programs.thread_taken(g, t, loop >= 0 ? visits[w][t][loop] : 0);
        end
        default:
          record.kind = 2'd2;
      endcase
      return record;
    endfunction

    // table contents as the specification fixes them; care marks the bits
    function void table_value(int table_number, int w, int entry, int word, output logic [31:0] value, output logic [31:0] care);
      logic [63:0] row;
      split_t sp;
      slot_t sl;
      value = '0;
      care = '0;
      if (w >= warps) begin
        care = '1;
        return;
      end
      if (launches[w].size() != 0)
        return;
      sp = split[w][entry];
      sl = slot[w][entry];
      case (table_number)
        0:
          if (sp.valid && !sp.deferred) begin
            row = {2'b00, sp.mask, sp.pc};
            value = word ? row[63:32] : row[31:0];
            care = '1;
          end
        1:
          if (sl.valid && !sl.serial) begin
            value = word ? sl.reconv : sl.pending;
            care = '1;
          end else if (sl.valid && sl.row_known) begin
            value = word ? {2'b00, sl.other_pc} : sl.full;
            care = word ? 32'h3FFF_FFFF : '1;
          end
        2:
          if (sl.valid) begin
            value = word ? '0 : sl.tag;
            care = word ? 32'h0000_3FFF : '1;
          end
        3:
          if (word) begin
            care = '1;
          end else begin
            value = {22'd0, sp.inherit, sp.parked, sp.link, sp.link_valid, sp.held, sp.stalled, sp.busy, sp.valid};
            if (sp.valid) begin
              care = 32'h3FF;
              if (!sp.link_valid)
                care[7:5] = 3'b000;
            end else begin
              // A free split holds no state; a parked one keeps its stall
              value = {22'd0, 1'b0, sp.parked, 3'd0, 1'b0, 1'b0, sp.parked, 1'b0, 1'b0};
              care = 32'h31F;
            end
          end
        4:
          if (word) begin
            care = '1;
          end else begin
            // A closed slot reads with its last fields, valid and drain clear
            value = {20'd0, sl.pdom_slot, sl.parent, sl.parent_valid, sl.drain, sl.phase, sl.same_pc, sl.serial, sl.valid};
            care = 32'hFFF;
            if (!sl.parent_valid)
              care[8:6] = 3'b000;
            if (!sl.serial)
              care[3] = 1'b0;

            // Skip pdom_slot of a closed same_pc slot. The RTL derives it from
            // the parent chain as it stands, and those slots can be reopened.
            if (!sl.valid && sl.same_pc && sl.parent_valid)
              care[11:9] = 3'b000;
          end
        default:
          if (word) begin
            care = 32'hFFFF_FFF8;
          end else begin
            value = live[w];
            care = '1;
          end
      endcase
    endfunction
  endclass

endpackage
