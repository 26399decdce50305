--- a/tb/plumbago_eq_tb.sv
+++ b/tb/plumbago_eq_tb.sv
@@ -7,6 +7,7 @@
   localparam logic [11:0] ADDR_STATUS = 12'h008;
   localparam logic [11:0] ADDR_IRQ_MASK = 12'h00c;
   localparam logic [11:0] ADDR_THRESH0 = 12'h010;
+  localparam logic [11:0] ADDR_VARIANCE = 12'h02c;
   localparam logic [11:0] ADDR_SWAP = 12'h040;
   localparam logic [11:0] ADDR_COEF_COMMIT = 12'h044;
   localparam logic [11:0] ADDR_STAGE0 = 12'h080;
@@ -140,6 +141,8 @@
     logic [7:0]   tag;
     bit           last;
     bit           closes;
+    int           job;
+    int           pass;
   } prior_t;
 
   typedef struct {
@@ -206,6 +209,28 @@
   bit     reset_on_busy = 1'b0;
   bit     busy_hit = 1'b0;
 
+  // variance readings
+  logic [12:0]  variance_mem [0:23];
+  bit           readings_on = 1'b0;
+  logic [90:0]  current_levels = '0;
+  logic [90:0]  job_levels [int];
+  logic [31:0]  capture_word [$];
+  real          capture_ns [$];
+  int           capture_total = 0;
+  logic [31:0]  shown_word = '0;
+  int           shown_index = 0;
+  bit           reload_pending = 1'b0;
+  int           readings_seen = 0;
+  int           readings_skipped = 0;
+  bit           burst_on = 1'b0;
+  bit           burst_busy = 1'b0;
+  int           burst_done = 0;
+  int           burst_updates = 0;
+  int           straddles = 0;
+  bit           wrap_watch = 1'b0;
+  bit           count_255_read = 1'b0;
+  bit           count_0_read = 1'b0;
+
   // bus master
   typedef struct {
     bit          write;
@@ -226,6 +251,8 @@
   logic [31:0] ahb_result_data [int];
   bit          ahb_result_error [int];
   int          ahb_result_waits [int];
+  longint      ahb_result_cycle [int];
+  longint      fabric_cycle = 0;
   bit          irq_now = 1'b0;
   logic [31:0] stage_shadow [0:7];
   int          current_config = -1;
@@ -406,6 +433,7 @@
     job.enters = enters;
     sample_jobs.push_back(job);
     job_block[jobs_pushed] = block;
+    job_levels[jobs_pushed] = current_levels;
     return jobs_pushed++;
   endfunction
 
@@ -445,19 +473,21 @@
   endtask
 
   // prior port
-  function automatic void push_prior(logic [191:0] llr, int tag, bit last, bit closes);
+  function automatic void push_prior(logic [191:0] llr, int tag, bit last, bit closes, int job = -1, int pass = 0);
     prior_t item;
     item.llr = llr;
     item.tag = tag[7:0];
     item.last = last;
     item.closes = closes;
+    item.job = job;
+    item.pass = pass;
     prior_queue.push_back(item);
   endfunction
 
   function automatic void push_priors(int tag, int job, int pass, int early_last, bit final_last);
     for (int n = 0; n < 256; n++)
       push_prior(edge_job.exists(job) ? edge_priors[(pass - 1) * 256 + n] : prior_mem[(2 * job_block[job] + pass - 1) * 256 + n],
-                 tag, (n == 255 && final_last) || n == early_last, n == 255);
+                 tag, (n == 255 && final_last) || n == early_last, n == 255, job, pass);
   endfunction
 
   function automatic void push_garbage(int tag, int count);
@@ -470,6 +500,8 @@
     if (pri_valid && pri_ready) begin
       item = prior_queue.pop_front();
       priors_sent++;
+      if (item.closes && item.job >= 0 && readings_on)
+        note_capture(item.job, item.pass);
       if (item.closes && fill_armed) begin
         fill_start = cycle;
         fill_waiting = 1'b1;
@@ -652,6 +684,8 @@
     due_queue.delete();
     ext_hold_check = 1'b0;
     fill_waiting = 1'b0;
+    foreach (prior_queue[i])
+      prior_queue[i].job = -1;
     if (fe_pos > 0 && sample_jobs.size() > 0)
       sample_jobs[0].enters = 1'b0;
   endtask
@@ -683,6 +717,7 @@
   // bus master, pipelined as AHB-Lite allows
   always @(posedge fabric_clk) begin
     irq_now = ahb_irq === 1'b1;
+    fabric_cycle++;
     if (ahb_hreadyout === 1'b1) begin
       if (ahb_data_valid) begin
         if (ahb_hresp === 1'b1 && !ahb_error_first)
@@ -692,6 +727,7 @@
         ahb_result_data[ahb_completed] = ahb_hrdata;
         ahb_result_error[ahb_completed] = ahb_hresp === 1'b1;
         ahb_result_waits[ahb_completed] = ahb_data_waits;
+        ahb_result_cycle[ahb_completed] = fabric_cycle;
         ahb_completed++;
       end
       ahb_data_valid = ahb_address_valid;
@@ -864,6 +900,8 @@
       ids.push_back(ahb_push(1'b1, ADDR_THRESH0 + 12'(4 * i),
                              {19'd0, edge_thresholds ? thresholds[levels][i] : meta_mem[block][13 * i +: 13]}));
     ids.push_back(ahb_push(1'b1, ADDR_CTRL, {29'd0, meta_mem[block][93:92], enable}));
+    for (int i = 0; i < 7; i++)
+      current_levels[13 * i +: 13] = edge_thresholds ? thresholds[levels][i] : meta_mem[block][13 * i +: 13];
     foreach (ids[i]) begin
       ahb_wait(ids[i]);
       if (ahb_result_error[ids[i]])
@@ -1065,7 +1103,7 @@
     logic [31:0] status;
     logic [31:0] stage_pattern [0:7];
     logic [12:0] thresh_pattern [0:6];
-    logic [11:0] illegal [] = '{12'h002, 12'h02c, 12'h030, 12'h03c, 12'h048, 12'h07c, 12'h0a0, 12'h0c0, 12'h100, 12'h800, 12'hffc};
+    logic [11:0] illegal [] = '{12'h002, 12'h034, 12'h030, 12'h03c, 12'h048, 12'h07c, 12'h0a0, 12'h0c0, 12'h100, 12'h800, 12'hffc};
     int ids[$];
     bit error;
     int waits;
@@ -1840,6 +1878,578 @@
     check_idle_end(5);
   endtask
 
+  // variance readings
+  function automatic logic [31:0] reading_word(int count, int pass, int set, int variance);
+    return {8'(count), 2'd0, 2'(pass), 1'b0, 3'(set), 3'd0, 13'(variance)};
+  endfunction
+
+  function automatic string reading_text(logic [31:0] word);
+    return $sformatf("%h: v %0d, set %0d, pass %0d, count %0d", word, word[12:0], word[18:16], word[21:20], word[31:24]);
+  endfunction
+
+  function automatic int edge_variance(int pass, int mod);
+    int kb = mod == 0 ? 2 : mod == 1 ? 3 : 4;
+    longint normal = kb == 2 ? 209715 : kb == 3 ? 49932 : 12336;
+    longint sum = 0;
+    longint value;
+    for (int n = 0; n < 256; n++)
+      for (int k = 0; k < 4; k++)
+        for (int d = 0; d < 2; d++)
+          sum += dimension_variance(edge_priors[(pass - 1) * 256 + n][48 * k +: 48], kb, d);
+    value = ((sum >> 10) * normal) >> 16;
+    return value > 8191 ? 8191 : int'(value);
+  endfunction
+
+  // entry 0 stands for the cleared holding register, entry k for the capture with count k
+  function automatic void clear_captures();
+    capture_word.delete();
+    capture_ns.delete();
+    capture_word.push_back(32'd0);
+    capture_ns.push_back($realtime);
+    shown_index = shown_word === 32'd0 ? 0 : -1;
+  endfunction
+
+  function automatic void note_capture(int job, int pass);
+    int mod = mod_of(job_block[job]);
+    int variance = edge_job.exists(job) ? edge_variance(pass, mod) : int'(variance_mem[3 * job_block[job] + pass]);
+    capture_word.push_back(reading_word(capture_word.size(), pass, set_of(job_levels[job], variance), variance));
+    capture_ns.push_back($realtime);
+    capture_total++;
+  endfunction
+
+  // A read may return the reading shown or a later one. Only a fabric reset, or two captures within
+  // one report's round trip, may leave a reading out. After a fabric reset only the latest will do.
+  function automatic void check_variance(logic [31:0] value, string what);
+    int found = -1;
+    if (value === shown_word)
+      return;
+    if (reload_pending) begin
+      if (value === capture_word[capture_word.size() - 1])
+        found = capture_word.size() - 1;
+    end else begin
+      for (int k = shown_index + 1; k < capture_word.size() && found < 0; k++)
+        if (value === capture_word[k])
+          found = k;
+    end
+    if (found < 0) begin
+      fail($sformatf("VARIANCE reads %s %s, which is no reading from %s on", reading_text(value), what, reading_text(shown_word)));
+      return;
+    end
+    for (int k = shown_index + 1; k < found; k++) begin
+      readings_skipped++;
+      if (!reload_pending && capture_ns[k + 1] - capture_ns[k] > 24.0 * fabric_period)
+        fail($sformatf("VARIANCE went from %s to %s %s, leaving out count %0d, which was captured %0.1f ns ahead of the next",
+                       reading_text(shown_word), reading_text(value), what, k, capture_ns[k + 1] - capture_ns[k]));
+    end
+    shown_index = found;
+    shown_word = value;
+    reload_pending = 1'b0;
+    readings_seen++;
+    if (wrap_watch) begin
+      if (value[31:24] == 8'd255)
+        count_255_read = 1'b1;
+      else if (value[31:24] == 8'd0 && count_255_read)
+        count_0_read = 1'b1;
+      if (value[31:24] >= 8'd253 || (count_255_read && value[31:24] <= 8'd3))
+        $display("VARIANCE near the wrap at %t: %s", $realtime, reading_text(value));
+    end
+  endfunction
+
+  task automatic read_variance(output logic [31:0] value, input string what);
+    reg_read(ADDR_VARIANCE, value);
+    check_variance(value, what);
+  endtask
+
+  // reads back to back from a random phase after each capture, so that some of them meet the update
+  task automatic variance_bursts();
+    int ids[$];
+    logic [31:0] previous;
+    forever begin
+      wait (burst_on && capture_total > burst_done);
+      burst_busy = 1'b1;
+      burst_done = capture_total;
+      for (int round = 0; round < 4 && shown_word !== capture_word[capture_word.size() - 1]; round++) begin
+        fabric_cycles(random_below(3));
+        ids.delete();
+        for (int i = 0; i < 24; i++)
+          ids.push_back(ahb_push(1'b0, ADDR_VARIANCE, 32'd0));
+        ahb_wait(ids[ids.size() - 1]);
+        foreach (ids[i]) begin
+          previous = shown_word;
+          if (ahb_result_error[ids[i]] || ahb_result_waits[ids[i]] != 1)
+            fail($sformatf("read of VARIANCE in a burst: error %0b after %0d wait states", ahb_result_error[ids[i]], ahb_result_waits[ids[i]]));
+          check_variance(ahb_result_data[ids[i]], "in a burst of reads");
+          if (shown_word !== previous) begin
+            burst_updates++;
+            if (i > 0 && ahb_result_cycle[ids[i]] - ahb_result_cycle[ids[i - 1]] == 2)
+              straddles++;
+          end
+        end
+      end
+      if (shown_word !== capture_word[capture_word.size() - 1])
+        fail($sformatf("reading %s not shown within four bursts of reads", reading_text(capture_word[capture_word.size() - 1])));
+      burst_busy = 1'b0;
+    end
+  endtask
+
+  // the last capture must have arrived within 64 fabric cycles
+  task automatic expect_reading(string what);
+    logic [31:0] value;
+    bit bursts = burst_on;
+    burst_on = 1'b0;
+    wait (!burst_busy);
+    while ($realtime < capture_ns[capture_ns.size() - 1] + 64.0 * fabric_period)
+      fabric_cycles(1);
+    read_variance(value, what);
+    if (value !== capture_word[capture_word.size() - 1])
+      fail($sformatf("VARIANCE reads %s %s, expected %s", reading_text(value), what, reading_text(capture_word[capture_word.size() - 1])));
+    burst_on = bursts;
+  endtask
+
+  task automatic quiet_bus();
+    burst_on = 1'b0;
+    wait (!burst_busy && ahb_queue.size() == 0 && ahb_completed == ahb_pushed);
+  endtask
+
+  task automatic load_readings();
+    variance_mem[23] = '1;
+    $readmemh("tests/cases/readings/variances.hex", variance_mem);
+    if (variance_mem[23] === '1) begin
+      fail("variance readings in tests/cases/readings are missing or short");
+      finish_run();
+    end
+    for (int block = 0; block < 8; block++)
+      for (int pass = 0; pass < 3; pass++)
+        if (int'(variance_mem[3 * block + pass]) != (pass == 0 ? 4096 : prior_variance(block, pass)))
+          fail($sformatf("block %0d pass %0d: variances.hex has %0d, the priors give %0d", block, pass,
+                         variance_mem[3 * block + pass], pass == 0 ? 4096 : prior_variance(block, pass)));
+    readings_on = 1'b1;
+    shown_word = 32'd0;
+    clear_captures();
+  endtask
+
+  // sign-bit LLRs at 0 and the rest at +31 saturate v at 8191 in 64-QAM, which picks set 0
+  function automatic void saturating_priors();
+    logic [47:0] stream;
+    for (int d = 0; d < 2; d++)
+      stream[18 * d +: 18] = {6'sd31, 6'sd31, 6'd0};
+    stream[47:36] = {6'sd31, 6'sd31};
+    for (int n = 0; n < 512; n++)
+      edge_priors[n] = {4{stream}};
+    if (edge_variance(1, 1) != 8191)
+      fail($sformatf("bench error: saturating priors give v %0d", edge_variance(1, 1)));
+  endfunction
+
+  function automatic int push_saturated_job();
+    int job;
+    job = push_job(2, 0, 256, 255, 1'b1);
+    edge_job[job] = 1'b1;
+    checked_as[3 * job + 1] = 0;
+    checked_as[3 * job + 2] = 0;
+    return job;
+  endfunction
+
+  task automatic variance_start();
+    logic [31:0] data;
+    bit error;
+    int waits;
+    power_up();
+    load_readings();
+    read_variance(data, "after power-up");
+    if (data !== 32'd0)
+      fail($sformatf("VARIANCE reads %h after power-up", data));
+    ahb_access(1'b1, ADDR_VARIANCE, 32'hffff_ffff, data, error, waits);
+    if (error)
+      fail("write to VARIANCE ended with ERROR");
+    read_variance(data, "after a write to it");
+    if (data !== 32'd0)
+      fail($sformatf("VARIANCE reads %h after a write of ones", data));
+    load_banks(1'b1);
+    fork
+      variance_bursts();
+    join_none
+  endtask
+
+  task automatic variance_end();
+    quiet_bus();
+    $display("variance readings: %0d captured, %0d seen, %0d left out, %0d of %0d updates met by back-to-back reads",
+             capture_total, readings_seen, readings_skipped, straddles, burst_updates);
+    if (burst_updates > 0 && straddles == 0)
+      fail("no update of VARIANCE fell between two back-to-back reads");
+  endtask
+
+  // one block of each modulation, with no other access near the updates, so that every update
+  // falls between two back-to-back reads
+  task automatic variance_fields();
+    int first = blocks_done;
+    int updates = burst_updates;
+    int met = straddles;
+    burst_on = 1'b1;
+    run_blocks('{6, 2, 7});
+    wait_blocks(first + 3);
+    check_idle_end(first + 3);
+    expect_reading("after blocks of 16-, 64- and 256-QAM");
+    if (burst_updates - updates != 6 || straddles - met != 6)
+      fail($sformatf("%0d of %0d updates fell between back-to-back reads, expected 6 of 6", straddles - met, burst_updates - updates));
+  endtask
+
+  // two copies of a block whose passes 1 and 2 each give v 8191 and set 0, so the count alone moves
+  task automatic variance_repeat();
+    int first = blocks_done;
+    int start = capture_word.size();
+    burst_on = 1'b1;
+    saturating_priors();
+    if (current_config != 2)
+      configure(2);
+    void'(push_saturated_job());
+    void'(push_saturated_job());
+    wait_jobs_sent();
+    wait_blocks(first + 2);
+    check_idle_end(first + 2);
+    expect_reading("after two equal readings in a row");
+    if (capture_word.size() != start + 4 || capture_word[start][23:0] !== capture_word[start + 1][23:0]
+        || capture_word[start + 2][23:0] !== capture_word[start + 3][23:0])
+      fail("bench error: the two copies did not give equal readings in a row");
+  endtask
+
+  // prior framing and tag drops next to the captures of pass 1
+  task automatic variance_status();
+    int first = blocks_done;
+    int job_a;
+    int job_b;
+    due_t due;
+    logic [31:0] status;
+    burst_on = 1'b1;
+    auto_priors = 1'b0;
+    configure(0);
+    job_a = push_job(0, 0, 256, 255, 1'b1);
+    wait_jobs_sent();
+    configure(5);
+    job_b = push_job(5, 0, 256, 255, 1'b1);
+    wait_jobs_sent();
+
+    // the 256th prior without pri_last sets the framing bit as it is written
+    take_due(job_a, 1, due);
+    push_priors(due.tag, job_a, 1, -1, 1'b0);
+    wait_priors_sent();
+    wait_status(BIT_PRI_FRAMING, 1'b1, "256th prior without pri_last");
+    expect_reading("after a 256th prior without pri_last");
+    read_status(status);
+    if (status[2:0] !== 3'b010)
+      fail($sformatf("sticky bits %b after a 256th prior without pri_last, expected 010", status[2:0]));
+    clear_status(BIT_PRI_FRAMING);
+
+    // a vector of another epoch just before the 256th and a surplus one just after it
+    take_due(job_b, 1, due);
+    for (int n = 0; n < 256; n++) begin
+      if (n == 255)
+        push_prior(random_llr(), due.tag ^ 64, 1'b0, 1'b0);
+      push_prior(prior_mem[2 * job_block[job_b] * 256 + n], due.tag, n == 255, n == 255, job_b, 1);
+    end
+    push_prior(random_llr(), due.tag, 1'b0, 1'b0);
+    wait_priors_sent();
+    wait_status(BIT_TAG_DROP, 1'b1, "tag drops around the 256th prior");
+    expect_reading("after tag drops around the 256th prior");
+    read_status(status);
+    if (status[2:0] !== 3'b100)
+      fail($sformatf("sticky bits %b after tag drops around the 256th prior, expected 100", status[2:0]));
+    clear_status(BIT_TAG_DROP);
+
+    serve_due();
+    wait_blocks(first + 2);
+    check_idle_end(first + 2);
+    expect_reading("after the status events");
+    read_status(status);
+    if (status[2:0] !== 3'b000)
+      fail($sformatf("sticky bits %b after the status events were cleared", status[2:0]));
+    check_bank_status("after status events next to captures");
+    check_epoch("after status events next to captures");
+  endtask
+
+  // A swap waits for the end of the other block's pass 0 while pass 1 fixes its set. Then the priors of
+  // both passes 2 are interleaved behind a tag drop, so two captures meet a report in flight.
+  task automatic variance_swap();
+    int first = blocks_done;
+    int passes = pass_log.size();
+    int job_a;
+    int job_b;
+    due_t due_a;
+    due_t due_b;
+    logic [31:0] status;
+    burst_on = 1'b1;
+    auto_priors = 1'b0;
+    configure(4);
+    job_a = push_job(4, 0, 256, 255, 1'b1);
+    wait_jobs_sent();
+    configure(1);
+    job_b = push_job(1, 0, 256, 255, 1'b1);
+    wait_jobs_sent();
+
+    take_due(job_a, 1, due_a);
+    wait (pass_open && open_job == job_b && open_pass == 0);
+    swap_now(1 - active_bank());
+    push_priors(due_a.tag, job_a, 1, -1, 1'b1);
+    wait_priors_sent();
+    expect_reading("captured while a swap was pending");
+    read_status(status);
+    if (status[BIT_PENDING] !== 1'b1 || !(pass_open && open_job == job_b && open_pass == 0))
+      fail("the set of pass 1 was not fixed while the swap waited for the end of the other block's pass 0");
+    check_bank_status("after a swap that was pending while a set was fixed");
+
+    take_due(job_b, 1, due_b);
+    push_priors(due_b.tag, job_b, 1, -1, 1'b1);
+    take_due(job_a, 2, due_a);
+    take_due(job_b, 2, due_b);
+    for (int n = 0; n < 256; n++) begin
+      if (n == 255)
+        push_prior(random_llr(), due_a.tag ^ 64, 1'b0, 1'b0);
+      push_prior(prior_mem[(2 * job_block[job_a] + 1) * 256 + n], due_a.tag, n == 255, n == 255, job_a, 2);
+      push_prior(prior_mem[(2 * job_block[job_b] + 1) * 256 + n], due_b.tag, n == 255, n == 255, job_b, 2);
+    end
+    wait_priors_sent();
+    wait_status(BIT_TAG_DROP, 1'b1, "tag drop ahead of the interleaved 256th priors");
+    clear_status(BIT_TAG_DROP);
+    serve_due();
+    wait_blocks(first + 2);
+    check_idle_end(first + 2);
+    expect_reading("after passes 2 of two blocks with interleaved priors");
+    check_pass_order(passes, '{3 * job_a, 3 * job_b, 3 * job_a + 1, 3 * job_b + 1, 3 * job_a + 2, 3 * job_b + 2});
+  endtask
+
+  // VARIANCE reads 0 from a fabric reset until the report after it, which brings back the latest
+  // reading. With core_stop 1 the core clock stops once the core has seen the reset, with 2 before
+  // the reset, and in both cases it runs again after 16 reads that must give 0. With in_flight the
+  // reset comes 3 fabric cycles after the next capture, while its report is on its way.
+  task automatic fabric_reset_reading(int held_captures, int core_stop, bit in_flight, string what);
+    logic [31:0] data;
+    int held;
+    int id;
+    quiet_bus();
+    held = capture_total;
+    if (in_flight) begin
+      wait (capture_total > held);
+      fabric_cycles(3);
+    end
+    if (core_stop == 2) begin
+      @(negedge core_clk);
+      core_clock_stop = 1'b1;
+    end
+    @(posedge fabric_clk);
+    #(0.3 * fabric_period);
+    fabric_rst_n = 1'b0;
+    shown_word = 32'd0;
+    reload_pending = 1'b1;
+    fabric_cycles(4);
+    if (core_stop == 1) begin
+      @(negedge core_clk);
+      core_clock_stop = 1'b1;
+    end
+    wait (capture_total >= held + held_captures);
+    fabric_cycles(30);
+    #(0.4 * fabric_period);
+    fabric_rst_n = 1'b1;
+    for (int i = 0; i < 8; i++)
+      stage_shadow[i] = 32'd0;
+    current_config = -1;
+
+    // A read in the first cycle after the release waits for the slave to leave its reset. The
+    // report may have been taken by then, so the reloaded reading is as good as 0.
+    id = ahb_push(1'b0, ADDR_VARIANCE, 32'd0);
+    ahb_wait(id);
+    data = ahb_result_data[id];
+    if (ahb_result_error[id])
+      fail($sformatf("read of VARIANCE in the first cycle after %s ended with ERROR", what));
+    check_variance(data, $sformatf("in the first cycle after %s", what));
+    $display("VARIANCE in the first cycle after %s: %s", what, reading_text(data));
+
+    // with the core clock stopped no report can come, so the cleared register must show
+    if (core_stop != 0) begin
+      for (int i = 0; i < 16; i++) begin
+        if (data !== 32'd0)
+          fail($sformatf("VARIANCE reads %s after %s, expected 0", reading_text(data), what));
+        read_variance(data, $sformatf("after %s", what));
+      end
+      core_clock_stop = 1'b0;
+    end
+
+    for (int i = 0; i < 100 && reload_pending; i++)
+      read_variance(data, $sformatf("after %s", what));
+    if (reload_pending)
+      fail($sformatf("VARIANCE still reads 0 100 reads after %s", what));
+    else if (data !== capture_word[capture_word.size() - 1])
+      fail($sformatf("VARIANCE reads %s after %s, expected the latest reading %s", reading_text(data), what, reading_text(capture_word[capture_word.size() - 1])));
+    if (capture_total != held + held_captures)
+      fail($sformatf("bench error: %0d captures fell inside %s, expected %0d", capture_total - held, what, held_captures));
+  endtask
+
+  task automatic variance_fabric_reset();
+    int first = blocks_done;
+    int start = capture_total;
+    burst_on = 1'b1;
+    run_blocks('{5, 0});
+    wait (capture_total > start);
+    expect_reading("before a fabric reset");
+    fabric_reset_reading(0, 0, 1'b0, "a fabric reset with no capture inside");
+    fabric_reset_reading(0, 1, 1'b0, "a fabric reset with the core clock stopped across its release");
+    fabric_reset_reading(2, 0, 1'b0, "a fabric reset with two captures inside");
+    fabric_reset_reading(1, 0, 1'b1, "a fabric reset with a report in flight");
+    wait_blocks(first + 2);
+    check_idle_end(first + 2);
+    expect_reading("after four fabric resets");
+    check_bank_status("after four fabric resets");
+    check_epoch("after four fabric resets");
+  endtask
+
+  // a fabric reset that the core never sees, because its clock is stopped throughout
+  task automatic variance_fabric_unseen();
+    int start = capture_total;
+    burst_on = 1'b1;
+    run_blocks('{5, 0});
+    wait (capture_total > start);
+    expect_reading("before a fabric reset");
+    fabric_reset_reading(0, 2, 1'b0, "a fabric reset with the core clock stopped throughout");
+    check_bank_status("after a fabric reset with the core clock stopped throughout");
+  endtask
+
+  // VARIANCE and its count survive a core reset alone, and a core reset inside a fabric reset clears them
+  task automatic variance_core_reset();
+    int first = blocks_done;
+    int start = capture_total;
+    int job;
+    int id;
+    logic [31:0] kept;
+    logic [31:0] data;
+    burst_on = 1'b1;
+    run_blocks('{1, 4});
+    wait (capture_total >= start + 3 && prior_queue.size() == 0);
+    expect_reading("before a core reset");
+    kept = shown_word;
+    configure(3);
+    job = push_job(3, 0, 256, 255, 1'b1);
+    wait (jobs_done == job && fe_pos >= 60);
+    quiet_bus();
+    if (!pass_open || capture_total != start + 3)
+      fail("the core reset did not fall in mid-pass after three readings");
+
+    @(posedge core_clk);
+    #(0.3 * core_period);
+    core_rst_n = 1'b0;
+    note_core_reset();
+    core_cycles(20);
+    read_variance(data, "during a core reset");
+    if (data !== kept)
+      fail($sformatf("VARIANCE reads %s during a core reset, expected %s", reading_text(data), reading_text(kept)));
+    core_cycles(20);
+    #(0.4 * core_period);
+    core_rst_n = 1'b1;
+
+    // a read in the first cycle after the release
+    id = ahb_push(1'b0, ADDR_VARIANCE, 32'd0);
+    ahb_wait(id);
+    if (ahb_result_error[id] || ahb_result_data[id] !== kept)
+      fail($sformatf("read of VARIANCE in the first cycle after a core reset: error %0b, %s, expected %s",
+                     ahb_result_error[id], reading_text(ahb_result_data[id]), reading_text(kept)));
+
+    wait_core_ready();
+    check_epoch("after a core reset alone");
+    read_variance(data, "after the report that followed a core reset");
+    if (data !== kept)
+      fail($sformatf("VARIANCE reads %s after the report that followed a core reset, expected %s", reading_text(data), reading_text(kept)));
+    wait_jobs_sent();
+    wait_status(BIT_SMP_FRAMING, 1'b1, "partial block after the core reset");
+    clear_status(BIT_SMP_FRAMING);
+
+    burst_on = 1'b1;
+    run_blocks('{3});
+    wait_blocks(first + 1);
+    check_idle_end(first + 1);
+    expect_reading("after the first block that followed a core reset");
+    if (shown_word[31:24] !== kept[31:24] + 8'd2)
+      fail($sformatf("count %0d after the two turbo passes that followed a core reset, expected %0d", shown_word[31:24], kept[31:24] + 8'd2));
+
+    // a core reset inside a fabric reset counts as power-on
+    quiet_bus();
+    @(posedge fabric_clk);
+    #(0.3 * fabric_period);
+    fabric_rst_n = 1'b0;
+    shown_word = 32'd0;
+    fabric_cycles(5);
+    #(0.2 * core_period);
+    core_rst_n = 1'b0;
+    note_core_reset();
+    clear_captures();
+    epoch = 1;
+    bank_switch_pass.push_back(passes_started);
+    bank_switch_value.push_back(0);
+    core_cycles(3);
+    core_rst_n = 1'b1;
+    fabric_cycles(20);
+    #(0.4 * fabric_period);
+    fabric_rst_n = 1'b1;
+    for (int i = 0; i < 8; i++)
+      stage_shadow[i] = 32'd0;
+    current_config = -1;
+    wait_core_ready();
+    check_epoch("after a core reset inside a fabric reset");
+    check_bank_status("after a core reset inside a fabric reset");
+    read_variance(data, "after a core reset inside a fabric reset");
+    if (data !== 32'd0)
+      fail($sformatf("VARIANCE reads %s after a core reset inside a fabric reset, expected 0", reading_text(data)));
+
+    burst_on = 1'b1;
+    run_blocks('{0});
+    wait_blocks(first + 2);
+    check_idle_end(first + 2);
+    expect_reading("after the first block that followed a power-on reset");
+    if (shown_word[31:24] !== 8'd2)
+      fail($sformatf("count %0d after the two turbo passes that followed a power-on reset, expected 2", shown_word[31:24]));
+  endtask
+
+  // blocks 0 to 7 in turn until the count has wrapped and reached 4
+  task automatic variance_wrap();
+    int first = blocks_done;
+    int blocks = (260 - (capture_word.size() - 1) + 1) / 2;
+    int order[] = new[blocks];
+    foreach (order[i])
+      order[i] = i % 8;
+    wrap_watch = 1'b1;
+    count_255_read = 1'b0;
+    count_0_read = 1'b0;
+    burst_on = 1'b1;
+    run_blocks(order);
+    wait_blocks(first + blocks);
+    check_idle_end(first + blocks);
+    expect_reading("after the count wrapped");
+    wrap_watch = 1'b0;
+    if (!count_255_read || !count_0_read)
+      fail($sformatf("no read of count 255 followed by one of count 0 in %0d blocks (255 read %0b, 0 read %0b)",
+                     blocks, count_255_read, count_0_read));
+  endtask
+
+  // the sign-off runs every part in one power-up, since the bench is limited to twelve runs
+  task automatic test_variance();
+    bit all = test == "variance";
+    watchdog_ns = all ? 1300000.0 : test == "varWrap" ? 1200000.0 : 80000.0;
+    variance_start();
+    if (all || test == "varFields")
+      variance_fields();
+    if (all || test == "varRepeat")
+      variance_repeat();
+    if (all || test == "varStatus")
+      variance_status();
+    if (all || test == "varSwap")
+      variance_swap();
+    if (all || test == "varFabricReset")
+      variance_fabric_reset();
+    if (all || test == "varCoreReset")
+      variance_core_reset();
+    if (all || test == "varWrap")
+      variance_wrap();
+    if (test == "varFabricUnseen")
+      variance_fabric_unseen();
+    variance_end();
+  endtask
+
   initial begin
     $timeformat(-9, 1, " ns", 0);
     void'($value$plusargs("test=%s", test));
@@ -1879,6 +2489,9 @@
       "resetEdge": test_reset_edge();
       "coreReset": test_core_reset();
       "fabricReset": test_fabric_reset();
+      "variance", "varFields", "varRepeat", "varStatus", "varSwap", "varFabricReset", "varCoreReset",
+      "varWrap", "varFabricUnseen":
+        test_variance();
       default: fail($sformatf("unknown test %s", test));
     endcase
     finish_run();
