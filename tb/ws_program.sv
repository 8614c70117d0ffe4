// Lestes-WS bench programs

package ws_program_pkg;

  localparam logic [29:0] PDOM_EXIT = 30'h3FFF_FFFF;
  localparam int MAX_LENGTH = 511;

  typedef enum int {
    OP_PLAIN,
    OP_JUMP,
    OP_BRANCH,
    OP_LOOP,
    OP_EXIT
  } op_t;

  // Keep an own generator, because gate-level runs reseed $urandom and the
  // programs of a seed must stay the same
  class bench_random;
    int unsigned state;

    function new(int unsigned seed);
      state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
      if (state == 0)
        state = 32'h1234_5678;
      void'(next());
      void'(next());
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  class program_store;
    op_t         op[$];
    int          target[$];
    logic [31:0] taken[$];
    bit          invert[$];
    int          loop_slot[$];
    bit          slow[$];
    int          trip_base[$];
    logic [29:0] pdom[$];
    int          trip[$];
    int          first[$];
    int          length[$];
    int          loops[$];
    string       title[$];

    // builder state
    int          open_first;
    int          open_loops;
    int          label_index[$];
    int          fix_instr[$];
    int          fix_label[$];
    int          trips[32];
    int          group[32];
    bit          slow_code;
    int          deep_case;
    int          deep_levels;
    logic [29:0] marks[$];
    int          arms_later[$];
    bench_random rng;

    function new(int unsigned seed);
      rng = new(seed);
      deep_case = -1;
    endfunction

    // addresses
    function logic [29:0] pc_of(int prog, int index);
      return 30'((prog + 1) << 12) | 30'(index);
    endfunction

    function bit valid_pc(logic [29:0] pc);
      int prog;
      prog = int'(pc >> 12) - 1;
      if (prog < 0 || prog >= first.size())
        return 0;
      return int'(pc[11:0]) < length[prog];
    endfunction

    // long-latency work, such as a memory access, that decode returns late
    function bit slow_pc(logic [29:0] pc);
      return valid_pc(pc) && slow[instr_of(pc)];
    endfunction

    function int instr_of(logic [29:0] pc);
      int prog;
      prog = int'(pc >> 12) - 1;
      return first[prog] + int'(pc[11:0]);
    endfunction

    function logic [29:0] start_pc(int prog);
      return pc_of(prog, 0);
    endfunction

    // predicate of one thread
    function bit thread_taken(int g, int thread, int visit);
      int count;
      bit last;
      if (op[g] == OP_BRANCH)
        return taken[g][thread];
      count = trip[trip_base[g] + thread];
      last = (visit % count) == count - 1;
      return invert[g] ? last : !last;
    endfunction

    // path of one thread run alone
    function void walk(int prog, int thread, output int steps, output int unsigned hash);
      int visits[];
      int index;
      int g;
      bit go;
      visits = new[loops[prog] + 1];
      foreach (visits[i])
        visits[i] = 0;
      index = 0;
      steps = 0;
      hash = 32'h811C_9DC5;
      while (steps < 1000000) begin
        g = first[prog] + index;
        steps++;
        hash = path_hash(hash, pc_of(prog, index));
        case (op[g])
          OP_PLAIN:
            index++;
          OP_JUMP:
            index = target[g];
          OP_BRANCH: begin
            go = thread_taken(g, thread, 0);
            index = go ? target[g] : index + 1;
          end
          OP_LOOP: begin
            go = thread_taken(g, thread, visits[loop_slot[g]]);
            visits[loop_slot[g]]++;
            index = go ? target[g] : index + 1;
          end
          default:
            return;
        endcase
      end
    endfunction

    function int unsigned path_hash(int unsigned hash, logic [29:0] pc);
      return (hash ^ 32'(pc)) * 32'h0100_0193;
    endfunction

    // assembler
    function void begin_program(string name);
      open_first = op.size();
      open_loops = 0;
      slow_code = 0;
      label_index.delete();
      fix_instr.delete();
      fix_label.delete();
      title.push_back(name);
    endfunction

    function int new_label();
      label_index.push_back(-1);
      return label_index.size() - 1;
    endfunction

    function void place(int label);
      label_index[label] = op.size() - open_first;
    endfunction

    function void add(op_t kind, int label, logic [31:0] mask, bit inv);
      op.push_back(kind);
      target.push_back(-1);
      taken.push_back(mask);
      invert.push_back(inv);
      loop_slot.push_back(-1);
      slow.push_back(slow_code);
      trip_base.push_back(-1);
      pdom.push_back('0);
      if (label >= 0) begin
        fix_instr.push_back(op.size() - 1);
        fix_label.push_back(label);
      end
      if (kind == OP_LOOP) begin
        loop_slot[op.size() - 1] = open_loops;
        open_loops++;
        trip_base[op.size() - 1] = trip.size();
        for (int t = 0; t < 32; t++)
          trip.push_back(trips[t] < 1 ? 1 : trips[t]);
      end
    endfunction

    function void plain(int n);
      for (int i = 0; i < n; i++)
        add(OP_PLAIN, -1, '0, 0);
    endfunction

    function void jump(int label);
      add(OP_JUMP, label, '0, 0);
    endfunction

    function void branch(logic [31:0] mask, int label);
      add(OP_BRANCH, label, mask, 0);
    endfunction

    // taken while the thread has iterations left
    function void loop_back(int label);
      add(OP_LOOP, label, '0, 0);
    endfunction

    // taken once the thread has run its iterations
    function void loop_leave(int label);
      add(OP_LOOP, label, '0, 1);
    endfunction

    function void stop();
      add(OP_EXIT, -1, '0, 0);
    endfunction

    function int end_program();
      int prog;
      prog = first.size();
      foreach (fix_instr[i])
        target[fix_instr[i]] = label_index[fix_label[i]];
      first.push_back(open_first);
      length.push_back(op.size() - open_first);
      loops.push_back(open_loops);
      if (length[prog] > MAX_LENGTH)
        $fatal(1, "program %s has %0d instructions", title[prog], length[prog]);
      find_pdoms(prog);
      return prog;
    endfunction

    // Post-dominators come from the control-flow graph, so that exits inside
    // a region give the reserved value exactly where decode would.
    function void find_pdoms(int prog);
      bit [MAX_LENGTH:0] dominators[];
      bit [MAX_LENGTH:0] meet;
      bit [MAX_LENGTH:0] strict;
      int n;
      int g;
      bit changed;
      bit found;
      n = length[prog];
      dominators = new[n + 1];
      for (int i = 0; i < n; i++)
        dominators[i] = '1;
      dominators[n] = '0;
      dominators[n][n] = 1'b1;
      do begin
        changed = 0;
        for (int i = n - 1; i >= 0; i--) begin
          g = first[prog] + i;
          case (op[g])
            OP_PLAIN:
              meet = dominators[i + 1];
            OP_JUMP:
              meet = dominators[target[g]];
            OP_BRANCH, OP_LOOP:
              meet = dominators[target[g]] & dominators[i + 1];
            default:
              meet = dominators[n];
          endcase
          meet[i] = 1'b1;
          if (meet != dominators[i]) begin
            dominators[i] = meet;
            changed = 1;
          end
        end
      end while (changed);
      for (int i = 0; i < n; i++) begin
        g = first[prog] + i;
        if (op[g] == OP_BRANCH || op[g] == OP_LOOP) begin
          strict = dominators[i];
          strict[i] = 1'b0;
          found = 0;
          for (int d = 0; d <= n && !found; d++)
            if (dominators[d] == strict) begin
              pdom[g] = (d == n) ? PDOM_EXIT : pc_of(prog, d);
              found = 1;
            end
          if (!found)
            $fatal(1, "program %s: no post-dominator at %0d", title[prog], i);
        end
      end
    endfunction

    // thread groups
    function void shuffle_groups(int groups);
      int order[32];
      int swap;
      int pick;
      for (int t = 0; t < 32; t++)
        order[t] = t;
      for (int t = 31; t > 0; t--) begin
        pick = rng.range(0, t);
        swap = order[t];
        order[t] = order[pick];
        order[pick] = swap;
      end
      for (int t = 0; t < 32; t++)
        group[order[t]] = t % groups;
    endfunction

    function logic [31:0] groups_in(int low, int high);
      logic [31:0] mask;
      mask = '0;
      for (int t = 0; t < 32; t++)
        mask[t] = group[t] >= low && group[t] <= high;
      return mask;
    endfunction

    function logic [31:0] random_mask();
      logic [31:0] mask;
      mask = rng.next();
      if (mask == '0 || mask == '1)
        mask = 32'h5A5A_A5A5 ^ {rng.next()} & 32'h0F0F_F0F0;
      return mask;
    endfunction

    function logic [31:0] some_of(logic [31:0] mask, int count);
      logic [31:0] result;
      int members[$];
      int pick;
      result = '0;
      for (int t = 0; t < 32; t++)
        if (mask[t])
          members.push_back(t);
      while (count > 0 && members.size() > 0) begin
        pick = rng.range(0, members.size() - 1);
        result[members[pick]] = 1'b1;
        members.delete(pick);
        count--;
      end
      return result;
    endfunction

    function void set_uniform_trips(int count);
      for (int t = 0; t < 32; t++)
        trips[t] = count;
    endfunction

    // structured regions
    function void if_else(logic [31:0] mask, int then_length, int else_length);
      int then_label;
      int join_label;
      then_label = new_label();
      join_label = new_label();
      branch(mask, then_label);
      plain(else_length);
      jump(join_label);
      place(then_label);
      plain(then_length);
      place(join_label);
      plain(1);
    endfunction

    // the skipping threads take the branch straight to the join
    function void if_then(logic [31:0] mask, int length);
      int join_label;
      join_label = new_label();
      branch(~mask, join_label);
      plain(length);
      place(join_label);
      plain(1);
    endfunction

    function void do_loop(int body, int low, int high);
      int head;
      int saved[32];
      head = new_label();
      for (int t = 0; t < 32; t++)
        saved[t] = rng.range(low, high);
      place(head);
      plain(body);
      trips = saved;
      loop_back(head);
    endfunction

    function void while_loop(int body, int low, int high);
      int head;
      int done;
      head = new_label();
      done = new_label();
      for (int t = 0; t < 32; t++)
        trips[t] = rng.range(low, high) + 1;
      place(head);
      loop_leave(done);
      plain(body);
      jump(head);
      place(done);
      plain(1);
    endfunction

    // uniform loop around a long stretch of straight code
    function void busy_loop(int body, int count);
      int head;
      head = new_label();
      place(head);
      plain(body);
      set_uniform_trips(count);
      loop_back(head);
    endfunction

    // the same with long-latency instructions, which hold a split for long
    // at few issues
    function void slow_loop(int body, int count);
      slow_code = 1;
      busy_loop(body, count);
      slow_code = 0;
    endfunction

    // else-if chain over groups low .. low+arms-1, all arms meeting at one join
    function void chain(int low, int arms, int body, bit empty_arm);
      int arm[8];
      int join_label;
      join_label = new_label();
      for (int j = 0; j < arms - 1; j++) begin
        arm[j] = (empty_arm && j == 1) ? join_label : new_label();
        branch(groups_in(low + j, low + j), arm[j]);
      end
      plain(body);
      jump(join_label);
      for (int j = 0; j < arms - 1; j++)
        if (!(empty_arm && j == 1)) begin
          place(arm[j]);
          plain(body + j % 2);
          jump(join_label);
        end
      place(join_label);
      plain(1);
    endfunction

    // full binary if/else nest over groups low .. high
    function void nest(int low, int high, int body);
      int middle;
      int then_label;
      int join_label;
      if (low >= high) begin
        plain(body);
        return;
      end
      middle = (low + high + 1) / 2;
      then_label = new_label();
      join_label = new_label();
      branch(groups_in(middle, high), then_label);
      nest(low, middle - 1, body);
      jump(join_label);
      place(then_label);
      nest(middle, high, body);
      place(join_label);
      plain(1);
    endfunction

    // One path goes deeper at every level; group g leaves at level g and
    // group levels reaches the innermost body.
    function void deep_nest(int level, int levels, int else_kind, bit if_only);
      int then_label;
      int join_label;
      if (level == levels) begin
        plain(2);
        return;
      end
      then_label = new_label();
      join_label = new_label();
      if (if_only) begin
        branch(groups_in(0, level), join_label);
        plain(1);
        deep_nest(level + 1, levels, else_kind, if_only);
      end else begin
        branch(groups_in(level + 1, levels), then_label);
        if (else_kind == 0)
          plain(1 + level % 2);
        else
          busy_loop(2, else_kind);
        jump(join_label);
        place(then_label);
        deep_nest(level + 1, levels, else_kind, if_only);
      end
      place(join_label);
      plain(1);
    endfunction

    // compare tree over groups low .. high, every leaf jumping to the end
    function void switch_tree(int low, int high, int end_label, int case_kind);
      int middle;
      int then_label;
      logic [31:0] inner;
      int skip_outer;
      int skip_inner;
      if (low >= high) begin
        if (low == deep_case) begin
          path_nest(groups_in(low, low), deep_levels);
        end else if (case_kind == 3) begin
          do_loop(1, 1, 4);
        end else if (case_kind == 1) begin
          // if (p) { if (q) {..} u; } v;
          inner = some_of(groups_in(low, low), 2);
          skip_outer = new_label();
          skip_inner = new_label();
          branch(~inner, skip_outer);
          branch(~some_of(inner, 1), skip_inner);
          plain(2);
          place(skip_inner);
          plain(1);
          place(skip_outer);
          plain(1);
        end else if (case_kind == 2) begin
          plain(1 + low % 3);
          stop();
          return;
        end else begin
          plain(1 + low % 3);
        end
        jump(end_label);
        return;
      end
      middle = (low + high + 1) / 2;
      then_label = new_label();
      branch(groups_in(middle, high), then_label);
      switch_tree(low, middle - 1, end_label, case_kind);
      place(then_label);
      switch_tree(middle, high, end_label, case_kind);
    endfunction

    // One thread leaves the path at every level, so that each level
    // diverges while the path holds two threads or more
    function void path_nest(logic [31:0] threads, int levels);
      logic [31:0] deeper;
      int then_label;
      int join_label;
      if (levels == 0 || $countones(threads) < 2) begin
        plain(2);
        return;
      end
      deeper = some_of(threads, $countones(threads) - 1);
      then_label = new_label();
      join_label = new_label();
      branch(deeper, then_label);
      plain(1 + levels % 2);
      jump(join_label);
      place(then_label);
      path_nest(deeper, levels - 1);
      place(join_label);
      plain(1);
    endfunction

    // random regions for sustained traffic
    function void random_leaf();
      case (rng.range(0, 5))
        0, 1:
          plain(rng.range(1, 3));
        2:
          if_else(random_mask(), rng.range(1, 3), rng.range(1, 3));
        3:
          if_then(random_mask(), rng.range(1, 3));
        4:
          do_loop(rng.range(1, 2), 1, 3);
        default: begin
          int skip;
          skip = new_label();
          branch(rng.chance(50) ? '1 : '0, skip);
          plain(1);
          place(skip);
          plain(1);
        end
      endcase
    endfunction

    function void random_region(bit allow_exit, bit allow_chain);
      int then_label;
      int join_label;
      logic [31:0] mask;
      case (rng.range(0, 9))
        0:
          plain(rng.range(1, 4));
        1, 2: begin
          then_label = new_label();
          join_label = new_label();
          branch(random_mask(), then_label);
          random_leaf();
          jump(join_label);
          place(then_label);
          random_leaf();
          place(join_label);
          plain(1);
        end
        3: begin
          join_label = new_label();
          branch(random_mask(), join_label);
          random_leaf();
          place(join_label);
          plain(1);
        end
        4, 5: begin
          int head;
          int saved[32];
          head = new_label();
          for (int t = 0; t < 32; t++)
            saved[t] = rng.range(1, 4);
          place(head);
          random_leaf();
          trips = saved;
          loop_back(head);
        end
        6:
          while_loop(rng.range(1, 2), 0, 3);
        7:
          if (allow_chain) begin
            shuffle_groups(3);
            chain(0, 3, rng.range(1, 2), 0);
          end else begin
            if_else(random_mask(), 2, 1);
          end
        8:
          if (allow_exit) begin
            // a few threads leave early
            mask = '0;
            for (int k = 0; k < 3; k++)
              mask[rng.range(0, 31)] = 1'b1;
            join_label = new_label();
            branch(~mask, join_label);
            plain(1);
            stop();
            place(join_label);
            plain(1);
          end else begin
            if_then(random_mask(), 1);
          end
        default: begin
          join_label = new_label();
          branch(rng.chance(50) ? '1 : '0, join_label);
          plain(2);
          place(join_label);
          plain(1);
        end
      endcase
    endfunction

    // programs
    function int random_program(int regions, int rounds, bit allow_exit);
      int head;
      bit exit_used;
      begin_program("random");
      plain(rng.range(1, 3));
      head = new_label();
      place(head);
      exit_used = !allow_exit;
      for (int k = 0; k < regions; k++) begin
        random_region(!exit_used && k == regions / 2, 1);
        if (k == regions / 2)
          exit_used = 1;
      end
      set_uniform_trips(rounds);
      loop_back(head);
      plain(1);
      stop();
      return end_program();
    endfunction

    // Scale the outer loop so that the longest thread runs about length
    // instructions.
    function int sized_program(int regions, int length, bit allow_exit);
      int prog;
      int outer;
      int longest;
      int steps;
      int unsigned hash;
      prog = random_program(regions, 1, allow_exit);
      outer = -1;
      for (int i = 0; i < this.length[prog]; i++)
        if (op[first[prog] + i] == OP_LOOP)
          outer = first[prog] + i;
      longest = 1;
      for (int t = 0; t < 32; t++) begin
        walk(prog, t, steps, hash);
        if (steps > longest)
          longest = steps;
      end
      for (int t = 0; t < 32; t++)
        trip[trip_base[outer] + t] = (length + longest - 1) / longest;
      return prog;
    endfunction

    function int straight_program(int count);
      begin_program("straight");
      busy_loop(4, (count + 3) / 4);
      stop();
      return end_program();
    endfunction

    function int nest_program(int levels);
      begin_program($sformatf("nest%0d", levels));
      shuffle_groups(1 << levels);
      plain(1);
      nest(0, (1 << levels) - 1, 2);
      plain(1);
      stop();
      return end_program();
    endfunction

    function int deep_program(int levels, int else_kind, bit if_only);
      begin_program(if_only ? $sformatf("if%0d", levels) : $sformatf("deep%0d", levels));
      shuffle_groups(levels + 1);
      plain(1);
      deep_nest(0, levels, else_kind, if_only);
      plain(1);
      stop();
      return end_program();
    endfunction

    function int chain_program(int arms, bit empty_arm);
      begin_program($sformatf("chain%0d", arms));
      shuffle_groups(arms);
      plain(1);
      chain(0, arms, 2, empty_arm);
      stop();
      return end_program();
    endfunction

    function int switch_program(int levels, int case_kind);
      int end_label;
      begin_program($sformatf("switch%0d", 1 << levels));
      shuffle_groups(1 << levels);
      end_label = new_label();
      plain(1);
      switch_tree(0, (1 << levels) - 1, end_label, case_kind);
      place(end_label);
      plain(1);
      stop();
      return end_program();
    endfunction

    // A switch over ways cases that every thread picks for itself, with the
    // threads dealt at random to used of the cases. Every case holds
    // case_kind (1: two nested branches, 3: a divergent loop). With depth
    // above zero, one used case gets depth + 1 threads and its path nests
    // depth branches deep instead.
    function int progress_program(int ways, int used, int case_kind, int depth);
      int order[$];
      int cases[$];
      int pick;
      int members[$];
      int end_label;
      int prog;
      begin_program($sformatf("switch%0d_%s%0d", ways, case_kind == 3 ? "loop" : "nest", depth));
      for (int c = 0; c < ways; c++)
        order.push_back(c);
      while (cases.size() < used) begin
        pick = rng.range(0, order.size() - 1);
        cases.push_back(order[pick]);
        order.delete(pick);
      end
      for (int t = 0; t < 32; t++)
        members.push_back(t);
      deep_case = -1;
      if (depth > 0) begin
        // The deep case is the last, on the holder's side of every compare,
        // and a used case in each sibling subtree makes every compare diverge
        cases.delete();
        deep_case = ways - 1;
        for (int half = 1; half < ways; half *= 2)
          cases.push_back(ways - 1 - half);
        order.delete();
        for (int c = 0; c < ways - 1; c++) begin
          pick = 0;
          foreach (cases[i])
            pick |= cases[i] == c;
          if (!pick)
            order.push_back(c);
        end
        while (cases.size() < used - 1) begin
          pick = rng.range(0, order.size() - 1);
          cases.push_back(order[pick]);
          order.delete(pick);
        end
        deep_levels = depth;
        for (int k = 0; k <= depth; k++) begin
          pick = rng.range(0, members.size() - 1);
          group[members[pick]] = deep_case;
          members.delete(pick);
        end
      end
      for (int k = 0; k < members.size(); k++)
        group[members[k]] = cases[k % cases.size()];
      end_label = new_label();
      plain(1);
      switch_tree(0, ways - 1, end_label, case_kind);
      place(end_label);
      plain(1);
      stop();
      deep_case = -1;
      return end_program();
    endfunction

    // A compare tree that deals groups base + width * k (width each) to
    // side k and the other threads to the main path, which is the taken
    // side of every compare, so that the token holder keeps it. The tree
    // adds log2 of the paths to the nesting depth, where a chain of side
    // branches on one join would add one for each side.
    function void side_tree(int sides, int base, int width, int labels[$]);
      int main_label;
      main_label = new_label();
      side_compare(0, sides, base, width, labels, main_label);
      place(main_label);
    endfunction

    function void side_compare(int low, int high, int base, int width, int labels[$], int main_label);
      int middle;
      int then_label;
      logic [31:0] lower;
      if (low == high) begin
        jump(low == labels.size() ? main_label : labels[low]);
        return;
      end
      middle = (low + high + 1) / 2;
      lower = '0;
      for (int k = low; k < middle; k++)
        lower |= groups_in(base + width * k, base + width * k + width - 1);
      then_label = new_label();
      branch(~lower, then_label);
      side_compare(low, middle - 1, base, width, labels, main_label);
      place(then_label);
      side_compare(middle, high, base, width, labels, main_label);
    endfunction

    // The fall-through side runs to label, so that the branching split keeps
    // the main path
    function void side_arm(logic [31:0] mask, int label);
      int next;
      next = new_label();
      branch(~mask, next);
      jump(label);
      place(next);
    endfunction

    function void seven_sides();
      for (int k = 0; k < 7; k++)
        arms_later.push_back(new_label());
      side_tree(7, 0, 3, arms_later);
    endfunction

    // Level k (1 to 9) sends threads below 32 - k deeper, thread 32 - k
    // loops alone (trips, half as many again at level 7) and goes to
    // join_k, and each join_k goes to join_(k-1)
    function int past_depth_program(int trips);
      int deeper[10];
      int join_level[10];
      begin_program("past_depth");
      for (int k = 1; k <= 9; k++) begin
        deeper[k] = new_label();
        join_level[k] = new_label();
      end
      for (int k = 1; k <= 9; k++) begin
        branch(32'((64'd1 << (32 - k)) - 1), deeper[k]);
        busy_loop(1, k == 7 ? trips * 3 / 2 : trips);
        jump(join_level[k]);
        place(deeper[k]);
      end
      plain(2);
      for (int k = 9; k >= 2; k--) begin
        place(join_level[k]);
        jump(join_level[k - 1]);
      end
      place(join_level[1]);
      stop();
      return end_program();
    endfunction

    // An else-if chain of four arms on one join whose arms end together, so
    // that the four splits return in one burst. With exits the first three
    // arms exit instead of meeting. The last path then branches, which only
    // the token holder can do at once, so a token left on a freed split
    // shows at the issue port.
    function int handoff_program(bit exits);
      int arm[3];
      int join_label;
      begin_program(exits ? "handoff_exit" : "handoff");
      shuffle_groups(4);
      join_label = new_label();
      plain(1);
      for (int j = 0; j < 3; j++) begin
        arm[j] = new_label();
        branch(groups_in(j, j), arm[j]);
      end
      plain(2);
      if (exits) begin
        plain(1);
        if_else(some_of(groups_in(3, 3), 4), 1, 2);
        stop();
      end else begin
        jump(join_label);
      end
      for (int j = 0; j < 3; j++) begin
        place(arm[j]);
        plain(4 - j);
        arm_end(exits, join_label);
      end
      place(join_label);
      plain(1);
      if_else(32'h5555_5555, 1, 2);
      stop();
      return end_program();
    endfunction

    function void arm_end(bit exits, int label);
      if (exits)
        stop();
      else
        jump(label);
    endfunction

    // Four side arms fill split RAM 1, then both sides of an if/else branch
    // at once: the holder's branch takes split 2 through the deferred row
    // buffer and the new split 1 branches while the buffer is full.
    function int buffer_program(int side_rounds);
      int join_all;
      int next;
      int holder_side;
      int outer_join;
      begin_program("nonholder_buffer");
      shuffle_groups(32);
      join_all = new_label();
      plain(1);
      for (int j = 0; j < 4; j++) begin
        next = new_label();
        branch(groups_in(3 * (j + 1), 31), next);
        slow_loop(2, side_rounds);
        jump(join_all);
        place(next);
      end
      holder_side = new_label();
      outer_join = new_label();
      branch(groups_in(22, 31), holder_side);
      if_else(groups_in(12, 16), 1, 2);
      jump(outer_join);
      place(holder_side);
      if_else(groups_in(22, 26), 1, 2);
      place(outer_join);
      plain(1);
      place(join_all);
      plain(1);
      stop();
      return end_program();
    endfunction

    // An if/else on tid < 16 whose sides each run a uniform loop of rounds
    // iterations around an inner nest on the low bits of tid and then C.
    // marks holds the PC of C on either side.
    function int cost_program(int bits, int rounds);
      int holder_side;
      int join_label;
      begin_program($sformatf("token_cost%0d", bits));
      for (int t = 0; t < 32; t++)
        group[t] = t % (1 << bits);
      marks.delete();
      holder_side = new_label();
      join_label = new_label();
      plain(1);
      branch(32'h0000_FFFF, holder_side);
      cost_loop(bits, rounds);
      jump(join_label);
      place(holder_side);
      cost_loop(bits, rounds);
      place(join_label);
      plain(1);
      stop();
      return end_program();
    endfunction

    function void cost_loop(int bits, int rounds);
      int head;
      head = new_label();
      place(head);
      nest(0, (1 << bits) - 1, 1);
      marks.push_back(pc_of(first.size(), op.size() - open_first));
      plain(1);
      set_uniform_trips(rounds);
      loop_back(head);
    endfunction

    // A divergent loop whose threads leave after one, two and three
    // iterations. Under serial, seven side arms first take every split and
    // the loop runs on the first side of a serial if/else.
    function int loop_exit_program(bit serial, int side_rounds);
      int join_all;
      int loop_side;
      int inner_join;
      begin_program(serial ? "loop_exits_serial" : "loop_exits");
      shuffle_groups(32);
      plain(1);
      if (!serial) begin
        exit_loop_body();
        plain(1);
        stop();
        return end_program();
      end
      join_all = new_label();
      seven_sides();
      loop_side = new_label();
      inner_join = new_label();
      branch(groups_in(21, 26), loop_side);
      plain(2);
      jump(inner_join);
      place(loop_side);
      exit_loop_body();
      place(inner_join);
      plain(1);
      jump(join_all);
      side_arms_here(side_rounds, -1, 0, join_all);
      place(join_all);
      plain(1);
      stop();
      return end_program();
    endfunction

    function void side_arms_here(int rounds, int short_arm, int short_rounds, int join_label);
      foreach (arms_later[k]) begin
        place(arms_later[k]);
        slow_loop(2, k == short_arm ? short_rounds : rounds);
        jump(join_label);
      end
      arms_later.delete();
    endfunction

    // slow body, so that the loop's slot stays open long enough to be read
    function void exit_loop_body();
      int head;
      head = new_label();
      for (int t = 0; t < 32; t++)
        trips[t] = 1 + group[t] % 3;
      place(head);
      slow_code = 1;
      plain(1);
      slow_code = 0;
      loop_back(head);
      plain(1);
    endfunction

    // A four-arm else-if cascade that starts serially with every split
    // taken by seven side arms. Side arm 0 ends while the first arm runs,
    // so a split is free when the second condition opens its same_pc slot.
    // marks holds the PC of the cascade's join.
    function int cascade_program(int side_rounds, int short_rounds, int first_arm_rounds);
      int join_all;
      int side;
      int arm[3];
      int cascade_join;
      begin_program("cascade_free");
      shuffle_groups(32);
      join_all = new_label();
      plain(1);
      seven_sides();
      cascade_join = new_label();
      for (int j = 0; j < 3; j++) begin
        arm[j] = new_label();
        branch(groups_in(21 + 3 * j, 23 + 3 * j), arm[j]);
      end
      plain(2);
      jump(cascade_join);
      place(arm[0]);
      slow_loop(2, first_arm_rounds);
      jump(cascade_join);
      for (int j = 1; j < 3; j++) begin
        place(arm[j]);
        plain(1 + j);
        jump(cascade_join);
      end
      place(cascade_join);
      marks.delete();
      marks.push_back(pc_of(first.size(), op.size() - open_first));
      plain(1);
      jump(join_all);
      side_arms_here(side_rounds, 0, short_rounds, join_all);
      place(join_all);
      plain(1);
      stop();
      return end_program();
    endfunction

    // Seven side arms take every split, then an else-if chain of eight arms
    // opens a serial slot and six same_pc serial slots above it, slots 1 to 7
    function int serial_slots_program(int side_rounds);
      int join_all;
      int arm[7];
      int chain_join;
      begin_program("serial_slots");
      shuffle_groups(32);
      join_all = new_label();
      plain(1);
      seven_sides();
      chain_join = new_label();
      for (int j = 0; j < 7; j++) begin
        arm[j] = new_label();
        branch(groups_in(21 + j, 21 + j), arm[j]);
      end
      plain(2);
      jump(chain_join);
      for (int j = 0; j < 7; j++) begin
        place(arm[j]);
        plain(1 + j % 2);
        jump(chain_join);
      end
      place(chain_join);
      plain(1);
      jump(join_all);
      side_arms_here(side_rounds, -1, 0, join_all);
      place(join_all);
      plain(1);
      stop();
      return end_program();
    endfunction

    // Issues of a stack machine that reconverges every branch at its
    // post-dominator, the ideal that the design is measured against; count
    // gives the issues at one PC
    function void ideal_run(int prog, logic [31:0] mask, logic [29:0] count_pc, output int issues, output longint threads,
                            output int count);
      int          stack_pc[$];
      int          stack_rpc[$];
      logic [31:0] stack_mask[$];
      int          visits[32][];
      int          index;
      int          g;
      int          top;
      int          reconverge;
      logic [31:0] go;
      logic [31:0] here;
      issues = 0;
      threads = 0;
      count = 0;
      for (int t = 0; t < 32; t++) begin
        visits[t] = new[loops[prog] + 1];
        foreach (visits[t][i])
          visits[t][i] = 0;
      end
      stack_pc.push_back(0);
      stack_rpc.push_back(-2);
      stack_mask.push_back(mask);
      while (stack_pc.size() > 0 && issues < 1000000) begin
        top = stack_pc.size() - 1;
        if (stack_mask[top] == '0 || stack_pc[top] == stack_rpc[top]) begin
          void'(stack_pc.pop_back());
          void'(stack_rpc.pop_back());
          void'(stack_mask.pop_back());
          continue;
        end
        index = stack_pc[top];
        here = stack_mask[top];
        g = first[prog] + index;
        issues++;
        threads += $countones(here);
        if (pc_of(prog, index) == count_pc)
          count++;
        case (op[g])
          OP_PLAIN:
            stack_pc[top] = index + 1;
          OP_JUMP:
            stack_pc[top] = target[g];
          OP_BRANCH, OP_LOOP: begin
            go = '0;
            for (int t = 0; t < 32; t++)
              if (here[t]) begin
                go[t] = thread_taken(g, t, op[g] == OP_LOOP ? visits[t][loop_slot[g]] : 0);
                if (op[g] == OP_LOOP)
                  visits[t][loop_slot[g]]++;
              end
            if (go == '0) begin
              stack_pc[top] = index + 1;
            end else if (go == here) begin
              stack_pc[top] = target[g];
            end else begin
              reconverge = pdom[g] == PDOM_EXIT ? -1 : int'(pdom[g][11:0]);
              if (reconverge < 0) begin
                void'(stack_pc.pop_back());
                void'(stack_rpc.pop_back());
                void'(stack_mask.pop_back());
              end else begin
                stack_pc[top] = reconverge;
              end
              stack_pc.push_back(index + 1);
              stack_rpc.push_back(reconverge);
              stack_mask.push_back(here & ~go);
              stack_pc.push_back(target[g]);
              stack_rpc.push_back(reconverge);
              stack_mask.push_back(go);
            end
          end
          default:
            foreach (stack_mask[i])
              stack_mask[i] = stack_mask[i] & ~here;
        endcase
      end
    endfunction

    // divergent loops: do-while, nested, while, and a loop inside an if
    function int loop_program();
      int head;
      int saved[32];
      int then_label;
      int join_label;
      begin_program("loops");
      plain(1);
      do_loop(2, 1, 6);
      head = new_label();
      for (int t = 0; t < 32; t++)
        saved[t] = rng.range(1, 3);
      place(head);
      do_loop(1, 1, 4);
      trips = saved;
      loop_back(head);
      while_loop(1, 0, 4);
      then_label = new_label();
      join_label = new_label();
      branch(random_mask(), then_label);
      plain(1);
      jump(join_label);
      place(then_label);
      do_loop(1, 1, 5);
      place(join_label);
      plain(1);
      stop();
      return end_program();
    endfunction

    // Seven side paths of a compare tree hold seven splits in long loops on
    // one join, so that the eighth path runs its else-if chain serially.
    function int serial_chain_program(int arms, int freed_arm, int freed_rounds, int side_rounds);
      int side[$];
      int join_label;
      int chain_join;
      int arm[8];
      logic [31:0] chain_mask;
      begin_program($sformatf("serial_chain%0d", arms));
      shuffle_groups(32);
      join_label = new_label();
      for (int k = 0; k < 7; k++)
        side.push_back(new_label());
      side_tree(7, 0, 3, side);
      // chain path: groups 21 .. 31 split over the arms
      chain_join = new_label();
      for (int j = 0; j < arms - 1; j++) begin
        arm[j] = new_label();
        branch(chain_arm(j, arms), arm[j]);
      end
      plain(2);
      jump(chain_join);
      for (int j = 0; j < arms - 1; j++) begin
        place(arm[j]);
        // a nested if/else under the serial slot where slots remain
        if (j == arms - 2 && arms <= 5)
          if_else(some_of(chain_arm(j, arms), 1), 1, 2);
        plain(2 + j % 2);
        jump(chain_join);
      end
      place(chain_join);
      plain(1);
      jump(join_label);
      for (int k = 0; k < 7; k++) begin
        place(side[k]);
        slow_loop(2, k == freed_arm ? freed_rounds : side_rounds);
        jump(join_label);
      end
      place(join_label);
      plain(1);
      stop();
      return end_program();
    endfunction

    function logic [31:0] chain_arm(int arm, int arms);
      logic [31:0] mask;
      mask = '0;
      for (int t = 0; t < 32; t++)
        mask[t] = group[t] >= 21 && (group[t] - 21) % arms == arm;
      return mask;
    endfunction

    // Three side paths of a compare tree and four nest levels with long else sides fill the
    // splits, so the fifth if/else runs serially with a divergent loop on
    // its first side.
    function int serial_loop_program(int side_rounds);
      int side[$];
      int join_label;
      int then_label[5];
      int level_join[5];
      int loop_head;
      begin_program("serial_loop");
      shuffle_groups(32);
      join_label = new_label();
      for (int k = 0; k < 3; k++)
        side.push_back(new_label());
      side_tree(3, 0, 2, side);
      for (int level = 0; level < 5; level++) begin
        then_label[level] = new_label();
        level_join[level] = new_label();
        branch(groups_in(6 + 2 * level + 2, 31), then_label[level]);
        if (level < 4)
          slow_loop(2, side_rounds);
        else
          plain(3);
        jump(level_join[level]);
        place(then_label[level]);
      end
      loop_head = new_label();
      place(loop_head);
      plain(2);
      for (int t = 0; t < 32; t++)
        trips[t] = 1 + t % 12;
      loop_back(loop_head);
      plain(1);
      for (int level = 4; level >= 0; level--) begin
        place(level_join[level]);
        plain(1);
      end
      jump(join_label);
      for (int k = 0; k < 3; k++) begin
        place(side[k]);
        slow_loop(2, side_rounds);
        jump(join_label);
      end
      place(join_label);
      plain(1);
      stop();
      return end_program();
    endfunction

    // The branching split keeps the taken side, so the arms fill split RAM 1
    // first and later arms need splits of the branching split's own RAM.
    function int ram_full_program(int arms, int side_rounds);
      int next_test;
      int join_label;
      begin_program("ram_full");
      shuffle_groups(32);
      join_label = new_label();
      for (int j = 0; j < arms; j++) begin
        next_test = new_label();
        branch(groups_in(3 * (j + 1), 31), next_test);
        slow_loop(2, side_rounds - j);
        jump(join_label);
        place(next_test);
      end
      plain(2);
      place(join_label);
      plain(1);
      stop();
      return end_program();
    endfunction

    // A chain of branches, one thread leaving at each, all meeting at one
    // join. At T the chain keeps the branching split and the leaving thread
    // takes the new split; at L or S the leaving thread keeps the branching
    // split and the chain goes on in the new one. Each arm is a single jump
    // to the join, slow at T and L, so that it issues once and holds its
    // split for decode's long latency.
    function int chain_of_arms(string steps);
      int join_label;
      int next_step;
      int arm[$];
      bit arm_slow[$];
      begin_program($sformatf("arms_%s", steps));
      shuffle_groups(32);
      join_label = new_label();
      plain(1);
      for (int k = 0; k < steps.len(); k++) begin
        if (steps.substr(k, k) == "T") begin
          next_step = new_label();
          branch(groups_in(k + 1, 31), next_step);
          slow_code = 1;
          jump(join_label);
          slow_code = 0;
          place(next_step);
        end else begin
          arm.push_back(new_label());
          arm_slow.push_back(steps.substr(k, k) == "L");
          branch(groups_in(k, k), arm[$]);
        end
      end
      plain(1);
      place(join_label);
      plain(1);
      stop();
      foreach (arm[i]) begin
        place(arm[i]);
        slow_code = arm_slow[i];
        jump(join_label);
        slow_code = 0;
      end
      return end_program();
    endfunction

    // One subtree exits whole while the other half reconverges.
    function int exit_subtree_program();
      int subtree;
      int inner_then;
      int inner_join;
      int leaf;
      begin_program("exit_subtree");
      shuffle_groups(8);
      subtree = new_label();
      plain(1);
      branch(groups_in(4, 7), subtree);
      inner_then = new_label();
      inner_join = new_label();
      branch(groups_in(2, 3), inner_then);
      plain(2);
      jump(inner_join);
      place(inner_then);
      plain(3);
      place(inner_join);
      plain(1);
      if_else(groups_in(1, 1) | groups_in(3, 3), 1, 2);
      plain(1);
      stop();
      place(subtree);
      leaf = new_label();
      branch(groups_in(6, 7), leaf);
      if_else(groups_in(5, 5), 2, 1);
      stop();
      place(leaf);
      plain(1);
      if_else(groups_in(7, 7), 1, 1);
      stop();
      return end_program();
    endfunction

    // every case exits, so the cases share the reserved post-dominator
    function int exit_switch_program(int levels);
      int end_label;
      begin_program("exit_switch");
      shuffle_groups(1 << levels);
      end_label = new_label();
      plain(1);
      switch_tree(0, (1 << levels) - 1, end_label, 2);
      place(end_label);
      stop();
      return end_program();
    endfunction

    // threads leave from inside a divergent loop
    function int exit_loop_program();
      int head;
      int stay;
      int saved[32];
      begin_program("exit_loop");
      shuffle_groups(8);
      plain(1);
      head = new_label();
      for (int t = 0; t < 32; t++)
        saved[t] = 2 + group[t] % 4;
      place(head);
      plain(1);
      stay = new_label();
      branch(~groups_in(0, 0), stay);
      plain(1);
      stop();
      place(stay);
      if_else(groups_in(4, 7), 1, 2);
      trips = saved;
      loop_back(head);
      plain(1);
      stop();
      return end_program();
    endfunction

    // Both sides of the inner branch exit but its post-dominator names a
    // real PC. With a long else side the parent still waits at the drain, so
    // the kept split is freed; with a long then side the else side has
    // arrived by then, so the parent releases into the kept split. The
    // fall-through side exits last, so its new split is the one kept, and
    // side arms in long loops that hold splits first move it to other split
    // numbers.
    function int inconsistent_program(int else_rounds, int then_rounds, int sides);
      int side[8];
      int outer_branch;
      int outer_then;
      int inner_branch;
      int inner_then;
      int outer_join;
      int prog;
      begin_program("inconsistent");
      shuffle_groups(4 + sides);
      outer_branch = new_label();
      outer_then = new_label();
      inner_branch = new_label();
      inner_then = new_label();
      outer_join = new_label();
      plain(1);
      for (int k = 0; k < sides; k++) begin
        side[k] = new_label();
        side_arm(groups_in(4 + k, 4 + k), side[k]);
      end
      place(outer_branch);
      branch(groups_in(2, 3), outer_then);
      slow_loop(2, else_rounds);
      jump(outer_join);
      place(outer_then);
      if (then_rounds > 0)
        slow_loop(2, then_rounds);
      place(inner_branch);
      branch(groups_in(3, 3), inner_then);
      slow_code = 1;
      plain(2);
      slow_code = 0;
      stop();
      place(inner_then);
      plain(1);
      stop();
      place(outer_join);
      plain(2);
      stop();
      for (int k = 0; k < sides; k++) begin
        place(side[k]);
        slow_loop(2, 6);
        stop();
      end
      prog = end_program();
      set_pdom(prog, label_index[outer_branch], pc_of(prog, label_index[outer_join]));
      set_pdom(prog, label_index[inner_branch], pc_of(prog, label_index[outer_join] + 1));
      return prog;
    endfunction

    // Threads 0-15 take B0, whose pdom is the join J, and never reach J,
    // while threads 16-31 jump there. With three levels, B1 (0-7 taken,
    // 8-15 exit) has a pdom that no thread reaches and B2 (0-3 taken) has
    // both sides exit. With two, B1 has both sides exit. With j_reached 0,
    // B0 gets a pdom that no thread reaches and 16-31 exit instead of
    // jumping to J. Below J, 16-31 diverge, so that the token must have
    // come to their split. marks holds the PC of J.
    function int drain_order_program(int levels, bit j_reached);
      int outer_branch;
      int middle_branch;
      int outer_then;
      int middle_then;
      int inner_then;
      int join_label;
      int unreached;
      int prog;
      begin_program($sformatf("drain_order%0d%s", levels, j_reached ? "" : "_exit"));
      outer_branch = new_label();
      middle_branch = new_label();
      outer_then = new_label();
      middle_then = new_label();
      inner_then = new_label();
      join_label = new_label();
      unreached = new_label();
      place(outer_branch);
      branch(32'h0000_FFFF, outer_then);
      if (j_reached)
        jump(join_label);
      else
        stop();
      place(outer_then);
      place(middle_branch);
      if (levels == 3) begin
        branch(32'h0000_00FF, middle_then);
        stop();
        place(middle_then);
        branch(32'h0000_000F, inner_then);
      end else begin
        branch(32'h0000_00FF, inner_then);
      end
      stop();
      place(inner_then);
      stop();
      place(join_label);
      plain(1);
      if_else(32'h00FF_0000, 1, 1);
      stop();
      place(unreached);
      plain(1);
      stop();
      prog = end_program();
      set_pdom(prog, label_index[outer_branch], pc_of(prog, label_index[j_reached ? join_label : unreached]));
      if (levels == 3)
        set_pdom(prog, label_index[middle_branch], pc_of(prog, label_index[unreached]));
      marks.delete();
      marks.push_back(pc_of(prog, label_index[join_label]));
      return prog;
    endfunction

    // B0 (0-15 taken, pdom J) as in drain_order_program, with 16-31 jumping
    // to J after one plain instruction. B1 (0-7 taken) has both sides exit,
    // and B2 (0-3 taken) gets a pdom beyond the program, so B2 opens a slot
    // of its own below B1's. Each exit follows one plain instruction, and J
    // starts 60 plain instructions, so that the warp outlives the drains by
    // several table reads. marks holds the PC of J.
    function int closed_parent_program();
      int outer_then;
      int middle_then;
      int inner_then;
      int join_label;
      int outer_branch;
      int inner_branch;
      int prog;
      begin_program("closed_parent");
      outer_then = new_label();
      middle_then = new_label();
      inner_then = new_label();
      join_label = new_label();
      outer_branch = new_label();
      inner_branch = new_label();
      plain(1);
      place(outer_branch);
      branch(32'h0000_FFFF, outer_then);
      plain(1);
      jump(join_label);
      place(outer_then);
      branch(32'h0000_00FF, middle_then);
      plain(1);
      stop();
      place(middle_then);
      place(inner_branch);
      branch(32'h0000_000F, inner_then);
      plain(1);
      stop();
      place(inner_then);
      plain(1);
      stop();
      place(join_label);
      plain(60);
      stop();
      prog = end_program();
      set_pdom(prog, label_index[outer_branch], pc_of(prog, label_index[join_label]));
      set_pdom(prog, label_index[inner_branch], pc_of(prog, 'hF0));
      marks.delete();
      marks.push_back(pc_of(prog, label_index[join_label]));
      return prog;
    endfunction

    function void set_pdom(int prog, int index, logic [29:0] value);
      pdom[first[prog] + index] = value;
    endfunction
  endclass

endpackage
