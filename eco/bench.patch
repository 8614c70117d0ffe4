Tag parity ECO, testbench change

diff -ruN a/tb/lestes_ws_tb.sv b/tb/lestes_ws_tb.sv
--- a/tb/lestes_ws_tb.sv
+++ b/tb/lestes_ws_tb.sv
@@ -402,6 +402,9 @@
         error(model[s].failures.pop_front());
     end
     check_reset_ports();
+`ifdef WS_TAG_PROBES
+    probe_tags();
+`endif
     if (model_only)
       for (int s = 0; s < 2; s++)
         model_pick(s);
@@ -755,8 +758,12 @@
     ret_drive[s] = pending[s][best].record;
     return_count[s]++;
     last_activity = cycle;
-    if (!in_reset && cycle > reset_tail && !pending[s][best].ignored)
+    if (!in_reset && cycle > reset_tail && !pending[s][best].ignored) begin
       model[s].return_sent(pending[s][best].record, cycle);
+`ifdef WS_TAG_PROBES
+      note_return(s, int'(pending[s][best].record.warp));
+`endif
+    end
     pending[s].delete(best);
   endtask
 
@@ -1525,6 +1532,374 @@
              cycle - start, parked);
   endtask
 
+`ifdef WS_TAG_PROBES
+  // Tag RAM probes. This block reaches inside the design, so it is built
+  // only with WS_TAG_PROBES, on the RTL. It reads the memory array and the
+  // write port of each 32x46 tag macro model, writes bad bits into that
+  // array, and reads the error report outputs of both ws_sched instances.
+  // Everything else that it expects comes from the reference model.
+`define WS_TAG_RAM(s,k) dut.u_sched``s``.u_reconv.u_rtag_ram``k``.u_macro
+
+  // A parity error is reported in the R4 cycle of its pass, unless the
+  // error report of the older pass takes that cycle. A missing report is
+  // declared this many cycles later.
+  localparam int REPORT_SETTLE = 2;
+
+  typedef struct {
+    int          sent;
+    int          warp;
+  } sent_return_t;
+
+  typedef struct {
+    int          sent;
+    int          warp;
+    logic [7:0]  damaged;
+    logic [7:0]  injected;
+    logic [7:0]  injected_data;
+    logic [7:0]  healed;
+  } tag_sample_t;
+
+  typedef struct {
+    int          cycle;
+    int          slot;
+    int          row;
+  } tag_write_t;
+
+  typedef struct {
+    int          at;
+    int          warp;
+    int          slot;
+  } parity_flag_t;
+
+  typedef struct packed {
+    logic        enable;
+    logic [4:0]  row;
+    logic [45:0] data;
+    logic [45:0] mask;
+  } tag_port_t;
+
+  sent_return_t sent_returns[2][$];
+  tag_sample_t  tag_samples[2][$];
+  tag_write_t   tag_writes[2][$];
+  parity_flag_t flags_expected[2][$];
+  parity_flag_t flags_seen[2][$];
+  int           other_reports[2][$];
+  bit           injected[2][32][8];
+  bit           injected_data[2][32][8];
+  int           injected_position[2][32][8];
+  bit           healed[2][32][8];
+  int           lookups_checked;
+  int           flags_superseded;
+  int           reports_matched[2];
+  parity_flag_t last_match[2];
+  int           flagged_parity_bit;
+  int           flagged_data_bit;
+  int           quiet_invalid;
+  int           quiet_forwarded;
+  int           quiet_rewritten;
+  int           rewrites;
+  int           tag_writes_checked;
+
+  function automatic logic [45:0] tag_word(int s, int k, int w);
+    case (s * 8 + k)
+      0:       return `WS_TAG_RAM(0,0).memory[w];
+      1:       return `WS_TAG_RAM(0,1).memory[w];
+      2:       return `WS_TAG_RAM(0,2).memory[w];
+      3:       return `WS_TAG_RAM(0,3).memory[w];
+      4:       return `WS_TAG_RAM(0,4).memory[w];
+      5:       return `WS_TAG_RAM(0,5).memory[w];
+      6:       return `WS_TAG_RAM(0,6).memory[w];
+      7:       return `WS_TAG_RAM(0,7).memory[w];
+      8:       return `WS_TAG_RAM(1,0).memory[w];
+      9:       return `WS_TAG_RAM(1,1).memory[w];
+      10:      return `WS_TAG_RAM(1,2).memory[w];
+      11:      return `WS_TAG_RAM(1,3).memory[w];
+      12:      return `WS_TAG_RAM(1,4).memory[w];
+      13:      return `WS_TAG_RAM(1,5).memory[w];
+      14:      return `WS_TAG_RAM(1,6).memory[w];
+      default: return `WS_TAG_RAM(1,7).memory[w];
+    endcase
+  endfunction
+
+  function automatic void put_tag_word(int s, int k, int w, logic [45:0] word);
+    case (s * 8 + k)
+      0:       `WS_TAG_RAM(0,0).memory[w] = word;
+      1:       `WS_TAG_RAM(0,1).memory[w] = word;
+      2:       `WS_TAG_RAM(0,2).memory[w] = word;
+      3:       `WS_TAG_RAM(0,3).memory[w] = word;
+      4:       `WS_TAG_RAM(0,4).memory[w] = word;
+      5:       `WS_TAG_RAM(0,5).memory[w] = word;
+      6:       `WS_TAG_RAM(0,6).memory[w] = word;
+      7:       `WS_TAG_RAM(0,7).memory[w] = word;
+      8:       `WS_TAG_RAM(1,0).memory[w] = word;
+      9:       `WS_TAG_RAM(1,1).memory[w] = word;
+      10:      `WS_TAG_RAM(1,2).memory[w] = word;
+      11:      `WS_TAG_RAM(1,3).memory[w] = word;
+      12:      `WS_TAG_RAM(1,4).memory[w] = word;
+      13:      `WS_TAG_RAM(1,5).memory[w] = word;
+      14:      `WS_TAG_RAM(1,6).memory[w] = word;
+      default: `WS_TAG_RAM(1,7).memory[w] = word;
+    endcase
+  endfunction
+
+  // write port of one tag macro: enable, row, data and bit mask
+  function automatic tag_port_t tag_port(int s, int k);
+    case (s * 8 + k)
+      0:       return {`WS_TAG_RAM(0,0).wen_in, `WS_TAG_RAM(0,0).waddr_in, `WS_TAG_RAM(0,0).wdata_in, `WS_TAG_RAM(0,0).wmask_in};
+      1:       return {`WS_TAG_RAM(0,1).wen_in, `WS_TAG_RAM(0,1).waddr_in, `WS_TAG_RAM(0,1).wdata_in, `WS_TAG_RAM(0,1).wmask_in};
+      2:       return {`WS_TAG_RAM(0,2).wen_in, `WS_TAG_RAM(0,2).waddr_in, `WS_TAG_RAM(0,2).wdata_in, `WS_TAG_RAM(0,2).wmask_in};
+      3:       return {`WS_TAG_RAM(0,3).wen_in, `WS_TAG_RAM(0,3).waddr_in, `WS_TAG_RAM(0,3).wdata_in, `WS_TAG_RAM(0,3).wmask_in};
+      4:       return {`WS_TAG_RAM(0,4).wen_in, `WS_TAG_RAM(0,4).waddr_in, `WS_TAG_RAM(0,4).wdata_in, `WS_TAG_RAM(0,4).wmask_in};
+      5:       return {`WS_TAG_RAM(0,5).wen_in, `WS_TAG_RAM(0,5).waddr_in, `WS_TAG_RAM(0,5).wdata_in, `WS_TAG_RAM(0,5).wmask_in};
+      6:       return {`WS_TAG_RAM(0,6).wen_in, `WS_TAG_RAM(0,6).waddr_in, `WS_TAG_RAM(0,6).wdata_in, `WS_TAG_RAM(0,6).wmask_in};
+      7:       return {`WS_TAG_RAM(0,7).wen_in, `WS_TAG_RAM(0,7).waddr_in, `WS_TAG_RAM(0,7).wdata_in, `WS_TAG_RAM(0,7).wmask_in};
+      8:       return {`WS_TAG_RAM(1,0).wen_in, `WS_TAG_RAM(1,0).waddr_in, `WS_TAG_RAM(1,0).wdata_in, `WS_TAG_RAM(1,0).wmask_in};
+      9:       return {`WS_TAG_RAM(1,1).wen_in, `WS_TAG_RAM(1,1).waddr_in, `WS_TAG_RAM(1,1).wdata_in, `WS_TAG_RAM(1,1).wmask_in};
+      10:      return {`WS_TAG_RAM(1,2).wen_in, `WS_TAG_RAM(1,2).waddr_in, `WS_TAG_RAM(1,2).wdata_in, `WS_TAG_RAM(1,2).wmask_in};
+      11:      return {`WS_TAG_RAM(1,3).wen_in, `WS_TAG_RAM(1,3).waddr_in, `WS_TAG_RAM(1,3).wdata_in, `WS_TAG_RAM(1,3).wmask_in};
+      12:      return {`WS_TAG_RAM(1,4).wen_in, `WS_TAG_RAM(1,4).waddr_in, `WS_TAG_RAM(1,4).wdata_in, `WS_TAG_RAM(1,4).wmask_in};
+      13:      return {`WS_TAG_RAM(1,5).wen_in, `WS_TAG_RAM(1,5).waddr_in, `WS_TAG_RAM(1,5).wdata_in, `WS_TAG_RAM(1,5).wmask_in};
+      14:      return {`WS_TAG_RAM(1,6).wen_in, `WS_TAG_RAM(1,6).waddr_in, `WS_TAG_RAM(1,6).wdata_in, `WS_TAG_RAM(1,6).wmask_in};
+      default: return {`WS_TAG_RAM(1,7).wen_in, `WS_TAG_RAM(1,7).waddr_in, `WS_TAG_RAM(1,7).wdata_in, `WS_TAG_RAM(1,7).wmask_in};
+    endcase
+  endfunction
+
+  // error report of one scheduler: valid, cause, warp and split
+  function automatic logic [12:0] sched_report(int s);
+    if (s == 0)
+      return {dut.u_sched0.error_valid, dut.u_sched0.error_cause, dut.u_sched0.error_warp, dut.u_sched0.error_split};
+    return {dut.u_sched1.error_valid, dut.u_sched1.error_cause, dut.u_sched1.error_warp, dut.u_sched1.error_split};
+  endfunction
+
+  function automatic bit row_written_next(int s, int k, int w);
+    tag_port_t port;
+    port = tag_port(s, k);
+    return port.enable === 1'b1 && int'(port.row) == w;
+  endfunction
+
+  // Flip one bit of a tag row, unless a write lands on it at the next edge
+  function automatic bit damage_tag(int s, int w, int k, int position);
+    logic [45:0] word;
+    if (row_written_next(s, k, w))
+      return 0;
+    word = tag_word(s, k, w);
+    word[position] = ~word[position];
+    put_tag_word(s, k, w, word);
+    injected[s][w][k] = 1;
+    injected_data[s][w][k] = position != 32;
+    injected_position[s][w][k] = position;
+    healed[s][w][k] = 0;
+    return 1;
+  endfunction
+
+  // Undo a flip that no write has replaced, else make the parity good
+  function automatic void repair_tag(int s, int w, int k);
+    logic [45:0] word;
+    word = tag_word(s, k, w);
+    if (injected[s][w][k])
+      word[injected_position[s][w][k]] = ~word[injected_position[s][w][k]];
+    word[32] = ^word[31:0];
+    put_tag_word(s, k, w, word);
+    injected[s][w][k] = 0;
+  endfunction
+
+  function automatic void repair_every_tag();
+    for (int s = 0; s < 2; s++)
+      for (int w = 0; w < 32; w++)
+        for (int k = 0; k < 8; k++)
+          if (injected[s][w][k] || ^tag_word(s, k, w)[32:0])
+            repair_tag(s, w, k);
+  endfunction
+
+  function automatic void note_return(int s, int warp);
+    sent_returns[s].push_back('{sent: cycle, warp: warp});
+  endfunction
+
+  // Check and log the tag writes that land at the next edge
+  function automatic void watch_tag_writes(int s);
+    tag_port_t port;
+    logic [45:0] data;
+    int          row;
+    for (int k = 0; k < 8; k++) begin
+      port = tag_port(s, k);
+      if (port.enable !== 1'b1)
+        continue;
+      row = int'(port.row);
+      data = port.data;
+      tag_writes_checked++;
+      if (port.mask !== '1)
+        error($sformatf("scheduler %0d tag RAM %0d row %0d: write mask %h, tag writes are full words", s, k, row, port.mask));
+      if (data[32] !== ^data[31:0] || data[45:33] !== '0)
+        error($sformatf("scheduler %0d tag RAM %0d row %0d: written %h, bit 32 must be the XOR of [31:0] and [45:33] zero", s, k, row, data));
+      tag_writes[s].push_back('{cycle: cycle, slot: k, row: row});
+      if (injected[s][row][k]) begin
+        injected[s][row][k] = 0;
+        healed[s][row][k] = 1;
+        rewrites++;
+      end
+    end
+    while (tag_writes[s].size() > 0 && tag_writes[s][0].cycle < cycle - 8)
+      void'(tag_writes[s].pop_front());
+  endfunction
+
+  // A return at the port in cycle c reads its warp's tag rows at the edge
+  // that ends c+2, so sample them now for the returns of three cycles ago.
+  // Rows written at that edge are forwarded and not used.
+  function automatic void sample_tags(int s);
+    sent_return_t entry;
+    tag_sample_t  sample;
+    logic [45:0]  word;
+    while (sent_returns[s].size() > 0 && sent_returns[s][0].sent <= cycle - 3) begin
+      entry = sent_returns[s].pop_front();
+      if (entry.sent != cycle - 3 || entry.warp >= 32)
+        continue;
+      sample.sent = entry.sent;
+      sample.warp = entry.warp;
+      for (int k = 0; k < 8; k++) begin
+        word = tag_word(s, k, entry.warp);
+        sample.damaged[k] = ^word[32:0] !== 1'b0;
+        sample.injected[k] = injected[s][entry.warp][k];
+        sample.injected_data[k] = injected_data[s][entry.warp][k];
+        sample.healed[k] = healed[s][entry.warp][k];
+      end
+      tag_samples[s].push_back(sample);
+    end
+  endfunction
+
+  // Expect a report for every applied return that finds a damaged row of
+  // a slot valid for it and not forwarded
+  function automatic void expect_flags(int s);
+    lookup_t     look;
+    tag_sample_t sample;
+    logic [7:0]  written;
+    logic [7:0]  flagged;
+    bit          found;
+    int          sent;
+    int          lowest;
+    while (model[s].lookups.size() > 0) begin
+      look = model[s].lookups.pop_front();
+      sent = look.at - (model[s].return_to_eligible - 1);
+      found = 0;
+      while (tag_samples[s].size() > 0 && tag_samples[s][0].sent <= sent) begin
+        sample = tag_samples[s].pop_front();
+        found = sample.sent == sent && sample.warp == look.warp;
+      end
+      if (!found) begin
+        error($sformatf("scheduler %0d: no tag sample for the return of warp %0d sent in cycle %0d", s, look.warp, sent));
+        continue;
+      end
+      lookups_checked++;
+
+      // Forwarded rows are the older passes' writes at the edges ending R2 and R3
+      written = '0;
+      foreach (tag_writes[s][i])
+        if (tag_writes[s][i].row == look.warp && tag_writes[s][i].cycle >= look.at - 2 && tag_writes[s][i].cycle <= look.at - 1)
+          written[tag_writes[s][i].slot] = 1;
+      if (written != look.forwarded)
+        error($sformatf("scheduler %0d warp %0d: tag rows %b written by the two older passes, the model forwards %b", s, look.warp, written,
+                        look.forwarded));
+      flagged = sample.damaged & look.valid & ~look.forwarded;
+      for (int k = 0; k < 8; k++) begin
+        if (sample.injected[k] && look.valid[k] && !look.forwarded[k]) begin
+          flagged_parity_bit += !sample.injected_data[k];
+          flagged_data_bit += sample.injected_data[k];
+        end
+        quiet_invalid += sample.injected[k] && !look.valid[k] && !look.forwarded[k];
+        quiet_forwarded += sample.injected[k] && look.forwarded[k];
+        quiet_rewritten += sample.healed[k] && look.valid[k] && !look.forwarded[k] && !sample.damaged[k];
+      end
+      lowest = -1;
+      for (int k = 7; k >= 0; k--)
+        if (flagged[k])
+          lowest = k;
+      if (lowest >= 0)
+        flags_expected[s].push_back('{at: look.at, warp: look.warp, slot: lowest});
+    end
+    while (tag_samples[s].size() > 0 && tag_samples[s][0].sent < cycle - 12)
+      void'(tag_samples[s].pop_front());
+  endfunction
+
+  // Pair reports with expected flags in order. A report that no flag
+  // explains is an error in every test, and so is a flag without a report.
+  function automatic void match_flags(int s);
+    parity_flag_t expected;
+    parity_flag_t seen;
+    bit           superseded;
+    while (other_reports[s].size() > 0 && other_reports[s][0] < cycle - 8)
+      void'(other_reports[s].pop_front());
+    forever begin
+      if (flags_seen[s].size() > 0 && (flags_expected[s].size() == 0 || flags_seen[s][0].at < flags_expected[s][0].at)) begin
+        seen = flags_seen[s][0];
+        if (cycle <= seen.at + 1)
+          break;
+        error($sformatf("scheduler %0d: cause 7 for warp %0d split %0d in cycle %0d that no damaged row explains", s, seen.warp, seen.slot,
+                        seen.at));
+        void'(flags_seen[s].pop_front());
+      end else if (flags_expected[s].size() > 0) begin
+        expected = flags_expected[s][0];
+        superseded = 0;
+        foreach (other_reports[s][i])
+          superseded |= other_reports[s][i] == expected.at;
+        if (flags_seen[s].size() > 0 && flags_seen[s][0].at == expected.at) begin
+          seen = flags_seen[s][0];
+          if (seen.warp != expected.warp || seen.slot != expected.slot)
+            error($sformatf("scheduler %0d: cause 7 names warp %0d split %0d, expected warp %0d slot %0d", s, seen.warp, seen.slot,
+                            expected.warp, expected.slot));
+          reports_matched[s]++;
+          last_match[s] = expected;
+          void'(flags_seen[s].pop_front());
+        end else if (superseded) begin
+          flags_superseded++;
+        end else if (cycle <= expected.at + REPORT_SETTLE) begin
+          break;
+        end else begin
+          error($sformatf("scheduler %0d: no cause 7 for warp %0d slot %0d, whose return was in R4 in cycle %0d", s, expected.warp,
+                          expected.slot, expected.at));
+        end
+        void'(flags_expected[s].pop_front());
+      end else begin
+        break;
+      end
+    end
+  endfunction
+
+  // once a cycle, before the ports are driven
+  function automatic void probe_tags();
+    logic [12:0] report;
+    if (model_only)
+      return;
+    for (int s = 0; s < 2; s++) begin
+      model[s].record_lookups = 1;
+      report = sched_report(s);
+      if (report[12] === 1'b1 && report[11:8] == 4'd7)
+        flags_seen[s].push_back('{at: cycle, warp: int'(report[7:3]), slot: int'(report[2:0])});
+      else if (report[12] === 1'b1)
+        other_reports[s].push_back(cycle);
+      if (in_reset) begin
+        sent_returns[s].delete();
+        tag_samples[s].delete();
+        model[s].lookups.delete();
+      end
+      sample_tags(s);
+      watch_tag_writes(s);
+      expect_flags(s);
+      match_flags(s);
+    end
+  endfunction
+
+  task automatic finish_tag_probes();
+    wait_cycles(REPORT_SETTLE + 4);
+    for (int s = 0; s < 2; s++)
+      if (flags_expected[s].size() != 0 || flags_seen[s].size() != 0)
+        error($sformatf("scheduler %0d: %0d expected and %0d reported tag parity errors left unpaired", s, flags_expected[s].size(),
+                        flags_seen[s].size()));
+    $display("tag probes: %0d lookups and %0d tag writes checked, %0d and %0d cause 7 reports, all expected, %0d taken by an older error",
+             lookups_checked, tag_writes_checked, reports_matched[0], reports_matched[1], flags_superseded);
+    if (!model_only && (lookups_checked == 0 || tag_writes_checked == 0))
+      error("tag probes saw no lookup or no tag write");
+  endtask
+`endif
+
   // runs
 
   task automatic wait_until_started(int limit);
@@ -2439,6 +2814,200 @@
     check_no_errors();
   endtask
 
+  // Tag parity under traffic. Bad bits are written into the tag macro
+  // models, and every lookup that finds one in a slot valid for it and not
+  // forwarded must report cause 7 with the lowest such slot.
+  task automatic test_parity();
+`ifdef WS_TAG_PROBES
+    bench_defaults();
+    cycle_limit = cycle + 60000;
+    gang_mode = 1;
+    latency_low = 2;
+    latency_high = 4;
+    for (int round = 0; round < 6; round++)
+      for (int w = 0; w < warps; w++)
+        for (int s = 0; s < 2; s++)
+          launch(s, w, gang_variant(w + s + 3 * round));
+    wait_cycles(300);
+
+    // Damage rows at random, bit 32 alone in valid slots
+    random_damage(4000);
+    repair_every_tag();
+    wait_cycles(REPORT_SETTLE + 8);
+    $display("cycle %0d: random damage done, %0d and %0d reports", cycle, reports_matched[0], reports_matched[1]);
+
+    // data bits of valid slots
+    for (int i = 0; i < 3; i++)
+      for (int s = 0; s < 2; s++)
+        data_bit_case(s);
+
+    // capture through AHB-Lite
+    for (int s = 0; s < 2; s++)
+      capture_case(s);
+    wait_done("parity");
+    repair_every_tag();
+    wait_cycles(REPORT_SETTLE + 8);
+    ahb_write(ADDR_STATUS, 32'h3);
+
+    // Check that every case was reached
+    $display("damaged rows looked up: %0d flagged with bit 32, %0d flagged with a data bit, %0d of slots not valid, %0d forwarded, %0d rewritten (%0d rewrites) and clean",
+             flagged_parity_bit, flagged_data_bit, quiet_invalid, quiet_forwarded, quiet_rewritten, rewrites);
+    if (flagged_parity_bit == 0 || flagged_data_bit == 0 || quiet_invalid == 0 || quiet_forwarded == 0 || quiet_rewritten == 0)
+      error("a tag parity case was never reached");
+    check_counters();
+    check_no_errors();
+`else
+    fail_now("test parity needs the tag RAM probes, which only a build with WS_TAG_PROBES has");
+`endif
+  endtask
+
+`ifdef WS_TAG_PROBES
+  // Rows of closed slots take any bad bit, since an allocation rewrites
+  // them. Rows of valid slots take bit 32 alone, which leaves the function
+  // as it is, so the model comparison goes on.
+  task automatic random_damage(int length);
+    int s;
+    int w;
+    int k;
+    repeat (length) begin
+      @(posedge core_clk);
+      #(core_period * 0.5);
+      if (rng.range(0, 99) >= 40)
+        continue;
+      s = rng.range(0, 1);
+      w = rng.range(0, warps - 1);
+      k = rng.range(0, 7);
+      if (injected[s][w][k])
+        continue;
+      if (!model[s].slot[w][k].valid)
+        void'(damage_tag(s, w, k, rng.range(0, 32)));
+      else if (rng.chance(15))
+        void'(damage_tag(s, w, k, 32));
+    end
+  endtask
+
+  // A concurrent slot that no split of its warp compares against, in a
+  // warp without serial slots and with no return in flight
+  function automatic bit uncompared_slot(int s, int w, int k);
+    sched_model m;
+    bit         busy;
+    m = model[s];
+    if (!m.slot[w][k].valid || m.slot[w][k].serial || injected[s][w][k])
+      return 0;
+    busy = 0;
+    for (int x = 0; x < 8; x++) begin
+      if (m.slot[w][x].valid && m.slot[w][x].serial)
+        return 0;
+      if (m.split[w][x].valid && m.split[w][x].link_valid && (m.split[w][x].link == 3'(k) || m.slot[w][m.split[w][x].link].pdom_slot == 3'(k)))
+        return 0;
+      busy |= m.split[w][x].valid && m.split[w][x].busy;
+    end
+    foreach (m.queue[i])
+      if (m.queue[i].kind == 2 && m.queue[i].warp == w)
+        return 0;
+    return busy;
+  endfunction
+
+  task automatic wait_for_flag(int s, int w, int k, string what);
+    int start;
+    int earlier;
+    start = cycle;
+    earlier = reports_matched[s];
+    while (!(reports_matched[s] > earlier && last_match[s].warp == w && last_match[s].slot == k)) begin
+      @(posedge core_clk);
+      #(core_period * 0.5);
+      if (cycle - start > 1000) begin
+        error($sformatf("scheduler %0d warp %0d slot %0d: no cause 7 within 1000 cycles of %s", s, w, k, what));
+        return;
+      end
+    end
+  endtask
+
+  // A data bit of a valid slot changes the compare, so the bit is put back
+  // as soon as the flag is seen. The slot is one that no split compares
+  // against before then.
+  task automatic data_bit_case(int s);
+    int w;
+    int k;
+    int position;
+    int start;
+    bit placed;
+    start = cycle;
+    placed = 0;
+    while (!placed) begin
+      @(posedge core_clk);
+      #(core_period * 0.5);
+      if (cycle - start > 3000)
+        fail_now($sformatf("scheduler %0d: no valid slot free of compares within 3000 cycles", s));
+      w = rng.range(0, warps - 1);
+      k = rng.range(0, 7);
+      position = rng.range(0, 31);
+      if (uncompared_slot(s, w, k))
+        placed = damage_tag(s, w, k, position);
+    end
+    wait_for_flag(s, w, k, $sformatf("flipping data bit %0d", position));
+    repair_tag(s, w, k);
+    $display("cycle %0d: scheduler %0d warp %0d slot %0d, data bit %0d flagged and put back", cycle, s, w, k, position);
+  endtask
+
+  // Set bit 32 wrong in a valid slot of a warp with a split in flight,
+  // wait for its report and put the bit back
+  task automatic flag_one(int s, int avoid, output int warp, output int slot);
+    int  start;
+    bit  placed;
+    bit  busy;
+    start = cycle;
+    placed = 0;
+    while (!placed) begin
+      @(posedge core_clk);
+      #(core_period * 0.5);
+      if (cycle - start > 3000)
+        fail_now($sformatf("scheduler %0d: no valid slot in a busy warp within 3000 cycles", s));
+      warp = rng.range(0, warps - 1);
+      slot = rng.range(0, 7);
+      busy = 0;
+      for (int x = 0; x < 8; x++)
+        busy |= model[s].split[warp][x].valid && model[s].split[warp][x].busy;
+      if (warp != avoid && busy && model[s].slot[warp][slot].valid)
+        placed = damage_tag(s, warp, slot, 32);
+    end
+    wait_for_flag(s, warp, slot, "setting bit 32 wrong");
+    repair_tag(s, warp, slot);
+    wait_cycles(REPORT_SETTLE + 8);
+  endtask
+
+  task automatic expect_capture(int s, int warp, int slot, string when);
+    logic [31:0] value;
+    ahb_read(ADDR_STATUS, value);
+    if (value[1:0] != 2'(1 << s))
+      error($sformatf("STATUS reads %h %s, expected only ERR%0d", value, when, s));
+    ahb_read(ADDR_ERRCAP0 + 16'(4 * s), value);
+    if (value !== {20'd0, 3'(slot), 5'(warp), 4'd7})
+      error($sformatf("ERRCAP%0d reads %h %s, expected cause 7 warp %0d split %0d", s, value, when, warp, slot));
+    else
+      $display("ERRCAP%0d: cause 7 warp %0d split %0d %s", s, warp, slot, when);
+  endtask
+
+  // The first report after ERR was clear is captured and held, and after
+  // the clear the next one is captured
+  task automatic capture_case(int s);
+    int warp[3];
+    int slot[3];
+    ahb_write(ADDR_STATUS, 32'h3);
+    check_status(32'h0);
+    flag_one(s, -1, warp[0], slot[0]);
+    expect_capture(s, warp[0], slot[0], "after the first report");
+    flag_one(s, warp[0], warp[1], slot[1]);
+    expect_capture(s, warp[0], slot[0], "after a second report while ERR is set");
+    ahb_write(ADDR_STATUS, 32'(1 << s));
+    check_status(32'h0);
+    flag_one(s, warp[0], warp[2], slot[2]);
+    expect_capture(s, warp[2], slot[2], "after the clear and a third report");
+    ahb_write(ADDR_STATUS, 32'(1 << s));
+    check_status(32'h0);
+  endtask
+`endif
+
   // A 32-way switch on four warps of one scheduler under scoreboard stalls,
   // with sustained work on the other scheduler; every warp must finish
   task automatic run_switch32(string name, int case_kind, int depth);
@@ -2872,6 +3441,7 @@
       "fabric_reset":    test_fabric_reset();
       "backtoback":      test_backtoback();
       "return_distance": test_return_distance();
+      "parity":          test_parity();
       "switch8":         test_switch8();
       "token_handoff":   test_token_handoff();
       "nonholder_buffer": test_nonholder_buffer();
@@ -2932,6 +3502,10 @@
         $display("cycle %0d: test %s starts", cycle, tests[i]);
         run_test(tests[i]);
       end
+`ifdef WS_TAG_PROBES
+    if (!stopping)
+      finish_tag_probes();
+`endif
 
     if (!stopping) begin
       stopping = 1;
diff -ruN a/tb/ws_model.sv b/tb/ws_model.sv
--- a/tb/ws_model.sv
+++ b/tb/ws_model.sv
@@ -84,6 +84,7 @@
   typedef struct {
     int          at;
     int          warp;
+    logic [7:0]  slot_valid;
     logic [7:0]  slot_read;
     logic [7:0]  slot_write;
     logic [7:0]  tag_write;
@@ -95,6 +96,16 @@
     bit          merge;
   } pass_touch_t;
 
+  // What one applied return finds of its warp's eight tag rows: the slots
+  // valid in the flip-flops at R2, before the updates of the two older
+  // passes, and the rows that those passes write and R3 forwards
+  typedef struct {
+    int          at;
+    int          warp;
+    logic [7:0]  valid;
+    logic [7:0]  forwarded;
+  } lookup_t;
+
   // Kinds of pass pairs that meet on one resource
   localparam int TOUCH_SLOT = 0;
   localparam int TOUCH_TAG = 1;
@@ -185,6 +196,8 @@
     // resource they meet on and by what the pair holds
     pass_touch_t  touch;
     pass_touch_t  recent_touch[$];
+    bit           record_lookups;
+    lookup_t      lookups[$];
     int unsigned  distance_hits[3][MAX_DISTANCE];
     int unsigned  distance_divergent[MAX_DISTANCE];
     int unsigned  distance_arrival[MAX_DISTANCE];
@@ -264,6 +277,7 @@
       launch_limit = 8;
       trace_warp = -1;
       launch_bound = LAUNCH_SLACK + warp_count;
+      record_lookups = 0;
       reset();
     endfunction
 
@@ -351,6 +365,7 @@
       joins = 0;
       drain_releases = 0;
       recent_touch.delete();
+      lookups.delete();
       clear_distances();
       error = 0;
       error_cause = 0;
@@ -1335,6 +1350,8 @@
       end_slot = -1;
       in_pass = 1;
       start_touch(w);
+      if (record_lookups)
+        note_lookup(w);
       mask = record.mask;
       issued_pc = split[w][s].pc;
       if (mask != split[w][s].mask)
@@ -1415,6 +1432,29 @@
 
     function void start_touch(int w);
       touch = '{at: now, warp: w, default: '0};
+      for (int x = 0; x < 8; x++)
+        touch.slot_valid[x] = slot[w][x].valid;
+    endfunction
+
+    // Note the tag rows of an applied return before its own writes. The
+    // oldest pass of the warp in the last two cycles had not yet updated
+    // the slot flip-flops when this pass was in R2.
+    function void note_lookup(int w);
+      lookup_t look;
+      bit      older;
+      look.at = now;
+      look.warp = w;
+      look.valid = touch.slot_valid;
+      look.forwarded = '0;
+      older = 0;
+      foreach (recent_touch[i])
+        if (recent_touch[i].warp == w && now - recent_touch[i].at >= 1 && now - recent_touch[i].at <= 2) begin
+          look.forwarded |= recent_touch[i].tag_write;
+          if (!older)
+            look.valid = recent_touch[i].slot_valid;
+          older = 1;
+        end
+      lookups.push_back(look);
     endfunction
 
     // Pair this pass with the older passes of its warp still in the
@@ -1696,7 +1736,7 @@
           end
         2:
           if (sl.valid) begin
-            value = word ? '0 : sl.tag;
+            value = word ? {31'd0, ^sl.tag} : sl.tag;
             care = word ? 32'h0000_3FFF : '1;
           end
         3:
diff -ruN a/tb/ws_tag_probes.sv b/tb/ws_tag_probes.sv
--- a/tb/ws_tag_probes.sv
+++ b/tb/ws_tag_probes.sv
@@ -0,0 +1,3 @@
+// Tag RAM probes switch
+
+`define WS_TAG_PROBES
