`timescale 1ns/1ps

module plumbago_eq_tb;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_MASK = 12'h00c;
  localparam logic [11:0] ADDR_THRESH0 = 12'h010;
  localparam logic [11:0] ADDR_VARIANCE = 12'h02c;
  localparam logic [11:0] ADDR_SWAP = 12'h040;
  localparam logic [11:0] ADDR_COEF_COMMIT = 12'h044;
  localparam logic [11:0] ADDR_STAGE0 = 12'h080;

  localparam logic [31:0] ID_VALUE = 32'h504c4551;
  localparam logic [31:0] STATUS_RESERVED = 32'hffff_fc88;

  localparam int BIT_SMP_FRAMING = 0;
  localparam int BIT_PRI_FRAMING = 1;
  localparam int BIT_TAG_DROP = 2;
  localparam int BIT_ACTIVE = 4;
  localparam int BIT_PENDING = 5;
  localparam int BIT_READY = 6;

  // ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  realtime      core_reset_fell_ns = -1.0;
  logic         fabric_clk = 1'b0;
  logic         fabric_rst_n = 1'b1;
  logic         smp_valid = 1'b0;
  logic         smp_ready;
  logic [95:0]  smp_data = '0;
  logic         smp_last = 1'b0;
  logic         pri_valid = 1'b0;
  logic         pri_ready;
  logic [191:0] pri_llr = '0;
  logic [7:0]   pri_tag = '0;
  logic         pri_last = 1'b0;
  logic         ext_valid;
  logic         ext_ready = 1'b0;
  logic [191:0] ext_llr;
  logic [7:0]   ext_tag;
  logic [1:0]   ext_pass;
  logic         ext_last;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         ahb_irq;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // single slave, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

  plumbago_eq dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_data      (smp_data),
    .smp_last      (smp_last),
    .pri_valid     (pri_valid),
    .pri_ready     (pri_ready),
    .pri_llr       (pri_llr),
    .pri_tag       (pri_tag),
    .pri_last      (pri_last),
    .ext_valid     (ext_valid),
    .ext_ready     (ext_ready),
    .ext_llr       (ext_llr),
    .ext_tag       (ext_tag),
    .ext_pass      (ext_pass),
    .ext_last      (ext_last),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_irq       (ahb_irq),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run control
  string  test = "workload";
  real    core_period = 0.909;
  real    fabric_period = 3.333;
  real    watchdog_ns = 100000.0;
  int     errors = 0;
  bit     core_clock_stop = 1'b0;

  // test vectors
  logic [95:0]  meta_mem   [0:7];
  logic [255:0] bank0_mem  [0:63];
  logic [255:0] bank1_mem  [0:63];
  logic [95:0]  sample_mem [0:2047];
  logic [191:0] prior_mem  [0:4095];
  logic [191:0] expect_mem [0:12287];
  logic [7:0]   sets_mem   [0:47];
  logic [12:0]  thresholds [0:8][0:6];
  logic [191:0] edge_priors [0:511];
  bit           edge_thresholds = 1'b1;

  // sample traffic
  typedef struct {
    int block;
    int first;
    int count;
    int last_at;
    bit enters;
  } sample_job_t;

  sample_job_t sample_jobs[$];
  int     jobs_pushed = 0;
  int     jobs_done = 0;
  int     fe_pos = 0;
  int     fe_gap = 0;
  int     job_block[int];
  longint job_first_cycle[int];

  // prior traffic
  typedef struct {
    logic [191:0] llr;
    logic [7:0]   tag;
    bit           last;
    bit           closes;
    int           job;
    int           pass;
  } prior_t;

  typedef struct {
    int tag;
    int job;
    int pass;
  } due_t;

  prior_t prior_queue[$];
  due_t   due_queue[$];
  int     priors_sent = 0;
  int     pri_gap = 0;
  bit     auto_priors = 1'b1;

  // extrinsic port and scoreboard
  int     loop_order[$];
  int     tag_job[256];
  int     checked_as[int];
  bit     edge_job[int];
  int     tag_pass[256];
  bit     pass_open = 1'b0;
  int     open_tag = 0;
  int     open_pass = 0;
  int     open_job = 0;
  int     open_bank = 0;
  int     open_count = 0;
  int     tag_number = 0;
  int     epoch = -1;
  int     passes_started = 0;
  int     passes_done = 0;
  int     blocks_done = 0;
  int     initial_bank = 0;
  int     bank_switch_pass[$];
  int     bank_switch_value[$];
  longint pass_end_cycle[int];
  int     pass_log[$];

  int     ext_stall_mode = 0;
  bit     ext_force_low = 1'b0;
  int     stall_left = 0;
  bit     long_stall_in_pass = 1'b0;
  bit     ext_hold_check = 1'b0;
  logic [202:0] ext_held = '0;

  // measurements
  longint cycle = 0;
  bit     fill_armed = 1'b0;
  bit     fill_waiting = 1'b0;
  longint fill_start = 0;
  int     fill_max = 0;
  int     fill_count = 0;
  bit     rate_armed = 1'b0;
  longint rate_first = 0;
  longint rate_last = 0;
  int     rate_transfers = 0;
  real    rate_first_ns = 0.0;
  real    rate_last_ns = 0.0;

  // core-side watches
  bit     smp_ready_now = 1'b0;
  bit     idle_watch = 1'b0;
  bit     ready_low_watch = 1'b0;
  bit     ready_rose = 1'b0;
  bit     reset_on_busy = 1'b0;
  bit     busy_hit = 1'b0;

  // variance readings
  logic [12:0]  variance_mem [0:23];
  bit           readings_on = 1'b0;
  logic [90:0]  current_levels = '0;
  logic [90:0]  job_levels [int];
  logic [31:0]  capture_word [$];
  real          capture_ns [$];
  int           capture_total = 0;
  logic [31:0]  shown_word = '0;
  int           shown_index = 0;
  bit           reload_pending = 1'b0;
  int           readings_seen = 0;
  int           readings_skipped = 0;
  bit           burst_on = 1'b0;
  bit           burst_busy = 1'b0;
  int           burst_done = 0;
  int           burst_updates = 0;
  int           straddles = 0;
  bit           wrap_watch = 1'b0;
  bit           count_255_read = 1'b0;
  bit           count_0_read = 1'b0;

  // bus master
  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
  } ahb_op_t;

  ahb_op_t     ahb_queue[$];
  int          ahb_pushed = 0;
  int          ahb_completed = 0;
  bit          ahb_address_valid = 1'b0;
  ahb_op_t     ahb_address_op;
  bit          ahb_data_valid = 1'b0;
  ahb_op_t     ahb_data_op;
  int          ahb_data_waits = 0;
  bit          ahb_error_first = 1'b0;
  logic [31:0] ahb_result_data [int];
  bit          ahb_result_error [int];
  int          ahb_result_waits [int];
  longint      ahb_result_cycle [int];
  longint      fabric_cycle = 0;
  bit          irq_now = 1'b0;
  logic [31:0] stage_shadow [0:7];
  int          current_config = -1;

  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic logic [191:0] random_llr();
    logic [191:0] value;
    for (int i = 0; i < 6; i++)
      value[32*i +: 32] = random32();
    return value;
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", errors, test);
    $finish;
  endtask

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %t: %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL too many errors, run stopped");
      $finish;
    end
  endfunction

  function automatic int bank_for(int index);
    int bank = initial_bank;
    foreach (bank_switch_pass[i])
      if (bank_switch_pass[i] <= index)
        bank = bank_switch_value[i];
    return bank;
  endfunction

  function automatic int active_bank();
    return bank_for(1 << 30);
  endfunction

  function automatic logic [255:0] coef_word(int bank, int address);
    return bank == 0 ? bank0_mem[address] : bank1_mem[address];
  endfunction

  function automatic int mod_of(int block);
    return int'(meta_mem[block][93:92]);
  endfunction

  // test vectors
  task automatic load_cases();
    meta_mem[7] = '1;
    bank0_mem[0] = '1;
    bank1_mem[0] = '1;
    sample_mem[2047] = '1;
    prior_mem[4095] = '1;
    expect_mem[12287] = '1;
    sets_mem[47] = '1;
    $readmemh("tests/cases/blocks/meta.hex", meta_mem);
    $readmemh("tests/cases/blocks/bank0.hex", bank0_mem);
    $readmemh("tests/cases/blocks/bank1.hex", bank1_mem);
    $readmemh("tests/cases/blocks/samples.hex", sample_mem);
    $readmemh("tests/cases/blocks/priors.hex", prior_mem);
    $readmemh("tests/cases/blocks/expect.hex", expect_mem);
    $readmemh("tests/cases/blocks/sets.hex", sets_mem);
    if (meta_mem[7][95:94] !== 2'b00 || bank0_mem[0] === '1 || bank1_mem[0] === '1 || sample_mem[2047] === '1
        || prior_mem[4095] === '1 || expect_mem[12287] === '1 || sets_mem[47] === '1) begin
      fail("test vectors in tests/cases/blocks are missing or short");
      finish_run();
    end
    for (int block = 0; block < 8; block++)
      edge_thresholds_of(block);
  endtask

  // soft mapper variance of the write side
  function automatic int soft_bit(logic [5:0] llr);
    int value = int'($signed(llr));
    int magnitude = int'($floor(127.0 * $tanh(real'(value < 0 ? -value : value) / 8.0) + 0.5));
    return value < 0 ? -magnitude : magnitude;
  endfunction

  function automatic int dimension_variance(logic [47:0] stream, int kb, int dimension);
    int soft_bits [4];
    int gain = 128;
    int square = 128;
    int scaled;
    int mean;
    for (int j = 0; j < kb; j++)
      soft_bits[j] = soft_bit(stream[6 * (kb * dimension + j) +: 6]);
    for (int j = kb - 1; j >= 1; j--) begin
      scaled = (soft_bits[j] * gain) >>> 7;
      square = (1 << (2 * (kb - j) + 7)) + (scaled << (kb - j + 1)) + square;
      gain = (1 << (kb - j + 7)) + scaled;
    end
    mean = (soft_bits[0] * gain) >>> 7;
    return square - ((mean * mean) >>> 7) > 0 ? square - ((mean * mean) >>> 7) : 0;
  endfunction

  function automatic int prior_variance(int block, int pass);
    int kb = mod_of(block) == 0 ? 2 : mod_of(block) == 1 ? 3 : 4;
    longint normal = kb == 2 ? 209715 : kb == 3 ? 49932 : 12336;
    longint sum = 0;
    longint value;
    for (int n = 0; n < 256; n++)
      for (int k = 0; k < 4; k++)
        for (int d = 0; d < 2; d++)
          sum += dimension_variance(prior_mem[(2 * block + pass - 1) * 256 + n][48 * k +: 48], kb, d);
    value = ((sum >> 10) * normal) >> 16;
    return value > 8191 ? 8191 : int'(value);
  endfunction

  function automatic int set_of(logic [90:0] levels, int variance);
    int count = 0;
    for (int i = 0; i < 7; i++)
      if (variance < int'(levels[13 * i +: 13]))
        count++;
    return count;
  endfunction

  // Thresholds are placed one LSB either side of the variance of every pass (4096 for pass 0),
  // so a variance that is off by one changes the set. They pick the same sets as the block's own
  // thresholds, which keeps the expected LLRs valid.
  function automatic void edge_thresholds_of(int block);
    int variance [3];
    int chosen [3];
    int below;
    int above;
    bit on_edge;
    logic [90:0] levels;
    variance[0] = 4096;
    variance[1] = prior_variance(block, 1);
    variance[2] = prior_variance(block, 2);
    for (int p = 0; p < 3; p++) begin
      chosen[p] = int'(sets_mem[(3 * block + p) * 2]);
      if (set_of(meta_mem[block][90:0], variance[p]) != chosen[p])
        fail($sformatf("block %0d pass %0d: variance %0d picks set %0d with the block's thresholds, sets.hex has %0d",
                       block, p, variance[p], set_of(meta_mem[block][90:0], variance[p]), chosen[p]));
    end
    for (int i = 0; i < 7; i++) begin
      below = -1;
      above = 8191;
      on_edge = 1'b0;
      for (int p = 0; p < 3; p++) begin
        if (chosen[p] > i && variance[p] > below)
          below = variance[p];
        if (chosen[p] <= i && variance[p] < above)
          above = variance[p];
        if (chosen[p] == i + 1)
          on_edge = 1'b1;
      end
      thresholds[block][i] = 13'(on_edge ? below + 1 : above);
      levels[13 * i +: 13] = thresholds[block][i];
    end
    for (int p = 0; p < 3; p++)
      if (set_of(levels, variance[p]) != chosen[p])
        fail($sformatf("bench error: edge thresholds of block %0d pick set %0d in pass %0d", block, set_of(levels, variance[p]), p));
  endfunction

  // sample port
  function automatic int push_job(int block, int first, int count, int last_at, bit enters);
    sample_job_t job;
    job.block = block;
    job.first = first;
    job.count = count;
    job.last_at = last_at;
    job.enters = enters;
    sample_jobs.push_back(job);
    job_block[jobs_pushed] = block;
    job_levels[jobs_pushed] = current_levels;
    return jobs_pushed++;
  endfunction

  task automatic front_end_edge();
    sample_job_t job;
    int vector;
    if (smp_valid && smp_ready) begin
      job = sample_jobs[0];
      if (fe_pos == 0)
        job_first_cycle[jobs_done] = cycle;
      fe_pos++;
      if (fe_pos == job.count) begin
        if (job.enters) begin
          loop_order.push_back(jobs_done);
          if (fill_armed) begin
            fill_start = cycle;
            fill_waiting = 1'b1;
          end
        end
        void'(sample_jobs.pop_front());
        jobs_done++;
        fe_pos = 0;
      end
    end
    if (!smp_valid || smp_ready) begin
      if (sample_jobs.size() > 0 && !(fe_gap > 0 && random_below(100) < fe_gap)) begin
        job = sample_jobs[0];
        vector = job.first + fe_pos;
        smp_valid <= 1'b1;
        smp_data <= sample_mem[256 * job.block + vector % 256];
        smp_last <= vector == job.last_at;
      end else begin
        smp_valid <= 1'b0;
        smp_last <= 1'b0;
      end
    end
  endtask

  // prior port
  function automatic void push_prior(logic [191:0] llr, int tag, bit last, bit closes, int job = -1, int pass = 0);
    prior_t item;
    item.llr = llr;
    item.tag = tag[7:0];
    item.last = last;
    item.closes = closes;
    item.job = job;
    item.pass = pass;
    prior_queue.push_back(item);
  endfunction

  function automatic void push_priors(int tag, int job, int pass, int early_last, bit final_last);
    for (int n = 0; n < 256; n++)
      push_prior(edge_job.exists(job) ? edge_priors[(pass - 1) * 256 + n] : prior_mem[(2 * job_block[job] + pass - 1) * 256 + n],
                 tag, (n == 255 && final_last) || n == early_last, n == 255, job, pass);
  endfunction

  function automatic void push_garbage(int tag, int count);
    for (int n = 0; n < count; n++)
      push_prior(random_llr(), tag, 1'b0, 1'b0);
  endfunction

  task automatic priors_edge();
    prior_t item;
    if (pri_valid && pri_ready) begin
      item = prior_queue.pop_front();
      priors_sent++;
      if (item.closes && item.job >= 0 && readings_on)
        note_capture(item.job, item.pass);
      if (item.closes && fill_armed) begin
        fill_start = cycle;
        fill_waiting = 1'b1;
      end
    end
    if (!pri_valid || pri_ready) begin
      if (prior_queue.size() > 0 && !(pri_gap > 0 && random_below(100) < pri_gap)) begin
        pri_valid <= 1'b1;
        pri_llr <= prior_queue[0].llr;
        pri_tag <= prior_queue[0].tag;
        pri_last <= prior_queue[0].last;
      end else begin
        pri_valid <= 1'b0;
        pri_last <= 1'b0;
      end
    end
  endtask

  // scoreboard
  task automatic close_pass();
    due_t due;
    pass_open = 1'b0;
    passes_done++;
    pass_end_cycle[3 * open_job + open_pass] = cycle;
    tag_pass[open_tag] = open_pass + 1;
    if (ext_stall_mode != 0 && !long_stall_in_pass)
      fail($sformatf("no long ext_ready stall fell in pass %0d of tag %02h", open_pass, open_tag));
    if (open_pass == 2) begin
      blocks_done++;
      tag_job[open_tag] = -1;
    end else if (auto_priors) begin
      push_priors(open_tag, open_job, open_pass + 1, -1, 1'b1);
    end else begin
      due.tag = open_tag;
      due.job = open_job;
      due.pass = open_pass + 1;
      due_queue.push_back(due);
    end
  endtask

  task automatic start_pass(int tag, int pass);
    if (pass == 0) begin
      if (loop_order.size() == 0) begin
        fail($sformatf("pass 0 of tag %02h with no complete block sent", tag));
        return;
      end
      if (epoch < 0)
        epoch = tag / 64;
      if (tag != 64 * epoch + tag_number % 64)
        fail($sformatf("pass 0 tag %02h, expected %02h (epoch %0d, number %0d)", tag, 64 * epoch + tag_number % 64, epoch, tag_number % 64));
      tag_number++;
      tag_job[tag] = loop_order.pop_front();
      tag_pass[tag] = 0;
    end
    if (tag_job[tag] < 0) begin
      fail($sformatf("pass %0d of tag %02h, which no block in the loop carries", pass, tag));
      return;
    end
    if (tag_pass[tag] != pass) begin
      fail($sformatf("pass %0d of tag %02h, expected pass %0d", pass, tag, tag_pass[tag]));
      return;
    end
    pass_open = 1'b1;
    open_tag = tag;
    open_pass = pass;
    open_job = tag_job[tag];
    open_bank = bank_for(passes_started);
    open_count = 0;
    long_stall_in_pass = 1'b0;
    passes_started++;
    pass_log.push_back(3 * open_job + pass);
    if (fill_waiting) begin
      if (int'(cycle - 1 - fill_start) > fill_max)
        fill_max = int'(cycle - 1 - fill_start);
      fill_count++;
      fill_waiting = 1'b0;
    end
  endtask

  task automatic score(logic [191:0] llr, logic [7:0] tag, logic [1:0] pass, logic last);
    logic [191:0] expected;
    int source;
    int line;
    if (!pass_open)
      start_pass(int'(tag), int'(pass));
    if (!pass_open)
      return;
    if (int'(tag) != open_tag || int'(pass) != open_pass) begin
      fail($sformatf("vector %0d of tag %02h pass %0d inside pass %0d of tag %02h", open_count, tag, pass, open_pass, open_tag));
      return;
    end
    source = checked_as.exists(3 * open_job + open_pass) ? checked_as[3 * open_job + open_pass] : open_pass;
    line = ((3 * job_block[open_job] + source) * 2 + open_bank) * 256 + open_count;
    expected = source < 0 ? llr : expect_mem[line];
    if (llr !== expected) begin
      fail($sformatf("ext_llr of block %0d (tag %02h) pass %0d vector %0d, bank %0d: expected %h, seen %h",
                     job_block[open_job], tag, open_pass, open_count, open_bank, expected, llr));
    end
    if (last !== (open_count == 255))
      fail($sformatf("ext_last %0b on vector %0d of tag %02h pass %0d", last, open_count, tag, open_pass));
    if (rate_armed) begin
      if (rate_transfers == 0) begin
        rate_first = cycle;
        rate_first_ns = $realtime;
      end
      rate_last = cycle;
      rate_last_ns = $realtime;
      rate_transfers++;
    end
    if (ext_stall_mode != 0 && open_count == 128) begin
      stall_left = 150;
      long_stall_in_pass = 1'b1;
    end
    open_count++;
    if (open_count == 256)
      close_pass();
  endtask

  function automatic bit next_ext_ready();
    if (ext_force_low)
      return 1'b0;
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    if (ext_stall_mode != 0 && random_below(100) == 0) begin
      stall_left = 1 + random_below(120);
      if (stall_left >= 80 && pass_open)
        long_stall_in_pass = 1'b1;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic ext_edge();
    if (ext_hold_check && core_rst_n) begin
      if (ext_valid !== 1'b1)
        fail("ext_valid fell before the vector was taken");
      else if ({ext_llr, ext_tag, ext_pass, ext_last} !== ext_held)
        fail("ext vector changed while ext_ready was low");
    end
    ext_hold_check = ext_valid === 1'b1 && !ext_ready && core_rst_n;
    ext_held = {ext_llr, ext_tag, ext_pass, ext_last};
    if (ext_valid === 1'b1 && ext_ready)
      score(ext_llr, ext_tag, ext_pass, ext_last);
    else if (ext_valid === 1'b1 && idle_watch)
      fail("ext_valid while no block is in flight");
    ext_ready <= next_ext_ready();
  endtask

  always @(posedge core_clk) begin
    cycle++;
    // the ports hold their values from before a reset that falls in this edge's time step
    if (!core_rst_n && core_reset_fell_ns != $realtime && (smp_ready !== 1'b0 || pri_ready !== 1'b0 || ext_valid !== 1'b0))
      fail($sformatf("port open during core reset (smp_ready %b, pri_ready %b, ext_valid %b)", smp_ready, pri_ready, ext_valid));
    if (core_rst_n && cycle > 4 && ($isunknown(smp_ready) || $isunknown(pri_ready) || $isunknown(ext_valid)))
      fail("unknown value on smp_ready, pri_ready or ext_valid");
    smp_ready_now = smp_ready === 1'b1;
    if (ready_low_watch && smp_ready === 1'b1)
      ready_rose = 1'b1;
    if (idle_watch && smp_ready !== 1'b1)
      fail("smp_ready low while the block is idle and enabled");
    if (reset_on_busy && smp_valid && smp_ready && pri_valid && pri_ready && ext_valid && ext_ready) begin
      busy_hit = 1'b1;
      reset_on_busy = 1'b0;
    end
    front_end_edge();
    priors_edge();
    ext_edge();
  end

  // the bench's model of a core reset: the front end keeps its place, the decoder its queue
  task automatic note_core_reset();
    pass_open = 1'b0;
    loop_order.delete();
    foreach (tag_job[i])
      tag_job[i] = -1;
    tag_number = 0;
    if (epoch >= 0)
      epoch = (epoch + 1) % 4;
    due_queue.delete();
    ext_hold_check = 1'b0;
    fill_waiting = 1'b0;
    foreach (prior_queue[i])
      prior_queue[i].job = -1;
    if (fe_pos > 0 && sample_jobs.size() > 0)
      sample_jobs[0].enters = 1'b0;
  endtask

  task automatic core_reset(int cycles);
    @(posedge core_clk);
    #(0.3 * core_period);
    core_reset_fell_ns = $realtime;
    core_rst_n = 1'b0;
    note_core_reset();
    core_cycles(cycles);
    #(0.4 * core_period);
    core_rst_n = 1'b1;
    wait_core_ready();
    check_epoch("after a core reset");
  endtask

  task automatic fabric_reset(int cycles);
    @(posedge fabric_clk);
    #(0.3 * fabric_period);
    fabric_rst_n = 1'b0;
    fabric_cycles(cycles);
    #(0.4 * fabric_period);
    fabric_rst_n = 1'b1;
    for (int i = 0; i < 8; i++)
      stage_shadow[i] = 32'd0;
    current_config = -1;
  endtask

  // bus master, pipelined as AHB-Lite allows
  always @(posedge fabric_clk) begin
    irq_now = ahb_irq === 1'b1;
    fabric_cycle++;
    if (ahb_hreadyout === 1'b1) begin
      if (ahb_data_valid) begin
        if (ahb_hresp === 1'b1 && !ahb_error_first)
          fail($sformatf("ERROR response to %h without its first cycle", ahb_data_op.addr));
        if (ahb_hresp !== 1'b1 && ahb_error_first)
          fail($sformatf("ERROR response to %h ended with OKAY", ahb_data_op.addr));
        ahb_result_data[ahb_completed] = ahb_hrdata;
        ahb_result_error[ahb_completed] = ahb_hresp === 1'b1;
        ahb_result_waits[ahb_completed] = ahb_data_waits;
        ahb_result_cycle[ahb_completed] = fabric_cycle;
        ahb_completed++;
      end
      ahb_data_valid = ahb_address_valid;
      ahb_data_op = ahb_address_op;
      ahb_data_waits = 0;
      ahb_error_first = 1'b0;
      ahb_address_valid = 1'b0;
      if (ahb_data_valid)
        ahb_hwdata <= ahb_data_op.wdata;
    end else if (ahb_data_valid) begin
      if (ahb_error_first && fabric_rst_n)
        fail($sformatf("ERROR response to %h longer than two cycles", ahb_data_op.addr));
      ahb_data_waits++;
      ahb_error_first = ahb_hresp === 1'b1 && fabric_rst_n;
    end
    if (!ahb_address_valid && ahb_queue.size() > 0) begin
      ahb_address_op = ahb_queue.pop_front();
      ahb_address_valid = 1'b1;
      ahb_hsel <= 1'b1;
      ahb_htrans <= 2'b10;
      ahb_haddr <= ahb_address_op.addr;
      ahb_hwrite <= ahb_address_op.write;
      ahb_hsize <= ahb_address_op.size;
    end else if (!ahb_address_valid) begin
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
    end
  end

  function automatic int ahb_push(bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size = 3'd2);
    ahb_op_t op;
    op.write = write;
    op.addr = addr;
    op.size = size;
    op.wdata = wdata;
    ahb_queue.push_back(op);
    return ahb_pushed++;
  endfunction

  task automatic ahb_wait(int id);
    int waited = 0;
    while (ahb_completed <= id) begin
      @(posedge fabric_clk);
      waited++;
      if (waited == 2000) begin
        fail($sformatf("AHB access %0d not answered in 2000 fabric cycles", id));
        finish_run();
      end
    end
  endtask

  task automatic ahb_access(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                            output bit error, output int waits, input logic [2:0] size = 3'd2);
    int id;
    id = ahb_push(write, addr, wdata, size);
    ahb_wait(id);
    rdata = ahb_result_data[id];
    error = ahb_result_error[id];
    waits = ahb_result_waits[id];
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    int waits;
    ahb_access(1'b1, addr, data, rdata, error, waits);
    if (error)
      fail($sformatf("write of %h to %h ended with ERROR", data, addr));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    bit error;
    int waits;
    ahb_access(1'b0, addr, 32'd0, data, error, waits);
    if (error)
      fail($sformatf("read of %h ended with ERROR", addr));
    if (waits != 1)
      fail($sformatf("read of %h took %0d wait states, expected 1", addr, waits));
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] value);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value)
      fail($sformatf("register %h reads %h, expected %h", addr, data, value));
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
  endtask

  task automatic wait_status(int bit_index, bit value, string what, int limit = 200);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      read_status(status);
      if (status[bit_index] === value)
        return;
      fabric_cycles(4);
    end
    fail($sformatf("STATUS[%0d] did not become %0b: %s", bit_index, value, what));
  endtask

  // events of the last vectors may still be crossing when the bit is first seen, so let them land
  task automatic clear_status(int bit_index);
    fabric_cycles(32);
    reg_write(ADDR_STATUS, 32'd1 << bit_index);
    wait_status(bit_index, 1'b0, "sticky bit cleared by W1C", 2);
  endtask

  task automatic expect_irq(bit value, string what);
    for (int i = 0; i < 8; i++) begin
      if (irq_now == value)
        return;
      @(posedge fabric_clk);
    end
    fail($sformatf("ahb_irq is %0b, expected %0b: %s", irq_now, value, what));
  endtask

  task automatic wait_core_ready();
    wait_status(BIT_READY, 1'b1, "core ready after reset", 400);
  endtask

  // the status handshake may trail the core ready bit, so give it time before taking the epoch
  task automatic check_epoch(string what);
    logic [31:0] status;
    fabric_cycles(32);
    read_status(status);
    if (epoch < 0)
      epoch = int'(status[9:8]);
    else if (int'(status[9:8]) != epoch)
      fail($sformatf("STATUS epoch %0d, expected %0d %s", status[9:8], epoch, what));
  endtask

  task automatic check_bank_status(string what);
    logic [31:0] status;
    for (int i = 0; i < 200; i++) begin
      read_status(status);
      if (!status[BIT_PENDING] && int'(status[BIT_ACTIVE]) == active_bank())
        return;
      fabric_cycles(4);
    end
    fail($sformatf("STATUS active bank %0d pending %0b, expected bank %0d settled %s", status[BIT_ACTIVE], status[BIT_PENDING], active_bank(), what));
  endtask

  task automatic power_up();
    #0.1;
    core_reset_fell_ns = $realtime;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #20.3;
    fabric_rst_n = 1'b1;
    #6.1;
    core_rst_n = 1'b1;
    wait_core_ready();
    check_epoch("after power-up");
    if (epoch != 1)
      fail($sformatf("epoch %0d after power-on, expected 1", epoch));
  endtask

  task automatic configure(int block, bit enable = 1'b1, int levels = block);
    int ids[$];
    for (int i = 0; i < 7; i++)
      ids.push_back(ahb_push(1'b1, ADDR_THRESH0 + 12'(4 * i),
                             {19'd0, edge_thresholds ? thresholds[levels][i] : meta_mem[block][13 * i +: 13]}));
    ids.push_back(ahb_push(1'b1, ADDR_CTRL, {29'd0, meta_mem[block][93:92], enable}));
    for (int i = 0; i < 7; i++)
      current_levels[13 * i +: 13] = edge_thresholds ? thresholds[levels][i] : meta_mem[block][13 * i +: 13];
    foreach (ids[i]) begin
      ahb_wait(ids[i]);
      if (ahb_result_error[ids[i]])
        fail("configuration write ended with ERROR");
    end
    // no register tells when the configuration has reached the core, so allow 64 fabric cycles
    fabric_cycles(64);
    current_config = block;
  endtask

  task automatic stage_word(logic [255:0] word);
    int ids[$];
    for (int i = 0; i < 8; i++)
      if (stage_shadow[i] !== word[32 * i +: 32]) begin
        ids.push_back(ahb_push(1'b1, ADDR_STAGE0 + 12'(4 * i), word[32 * i +: 32]));
        stage_shadow[i] = word[32 * i +: 32];
      end
    foreach (ids[i]) begin
      ahb_wait(ids[i]);
      if (ahb_result_error[ids[i]])
        fail("STAGE write ended with ERROR");
    end
  endtask

  task automatic commit(int address, output bit error, output int waits);
    logic [31:0] rdata;
    ahb_access(1'b1, ADDR_COEF_COMMIT, 32'(address), rdata, error, waits);
  endtask

  task automatic write_bank(int bank);
    bit error;
    int waits;
    if (active_bank() == bank)
      fail($sformatf("bench error: bank %0d is active and cannot be written", bank));
    for (int address = 0; address < 64; address++) begin
      stage_word(coef_word(bank, address));
      commit(address, error, waits);
      if (error)
        fail($sformatf("COEF_COMMIT of word %0d ended with ERROR", address));
    end
  endtask

  task automatic swap(int bank, output bit error);
    logic [31:0] rdata;
    int waits;
    ahb_access(1'b1, ADDR_SWAP, 32'(bank), rdata, error, waits);
  endtask

  task automatic swap_now(int bank);
    bit error;
    swap(bank, error);
    if (error)
      fail($sformatf("SWAP to bank %0d ended with ERROR", bank));
    bank_switch_pass.push_back(passes_started);
    bank_switch_value.push_back(bank);
  endtask

  // physical bank k always holds the file bankk.hex
  task automatic load_banks(bit both);
    logic [31:0] status;
    int first;
    read_status(status);
    initial_bank = int'(status[BIT_ACTIVE]);
    first = 1 - initial_bank;
    write_bank(first);
    swap_now(first);
    check_bank_status("after a swap with no block in flight");
    if (both)
      write_bank(1 - first);
  endtask

  // a swap must land in the bit_one of a pass, so the pass that it splits is known
  task automatic swap_mid_pass(int bank);
    int index;
    wait (pass_open && open_count >= 64 && open_count < 160);
    index = passes_started;
    swap_now(bank);
    if (!pass_open || passes_started != index || open_count >= 240)
      fail("SWAP was not answered within the pass that it was issued in");
  endtask

  task automatic wait_jobs_sent();
    wait (jobs_done == jobs_pushed);
  endtask

  task automatic wait_blocks(int count);
    wait (blocks_done >= count);
  endtask

  task automatic wait_priors_sent();
    wait (prior_queue.size() == 0);
    core_cycles(2);
  endtask

  task automatic run_blocks(int order[]);
    foreach (order[i]) begin
      if (current_config != order[i])
        configure(order[i]);
      void'(push_job(order[i], 0, 256, 255, 1'b1));
      wait_jobs_sent();
    end
  endtask

  task automatic take_due(int job, int pass, output due_t due);
    forever begin
      foreach (due_queue[i])
        if (due_queue[i].job == job && due_queue[i].pass == pass) begin
          due = due_queue[i];
          due_queue.delete(i);
          return;
        end
      @(posedge core_clk);
    end
  endtask

  task automatic serve_due();
    due_t due;
    auto_priors = 1'b1;
    while (due_queue.size() > 0) begin
      due = due_queue.pop_front();
      push_priors(due.tag, due.job, due.pass, -1, 1'b1);
    end
  endtask

  // entries are 3 * job + pass, in the order in which passes reach the port
  task automatic check_pass_order(int first, int expected[]);
    foreach (expected[i])
      if (first + i >= pass_log.size() || pass_log[first + i] != expected[i]) begin
        fail($sformatf("pass %0d to start was job %0d pass %0d, expected job %0d pass %0d", first + i,
                       first + i < pass_log.size() ? pass_log[first + i] / 3 : -1,
                       first + i < pass_log.size() ? pass_log[first + i] % 3 : -1, expected[i] / 3, expected[i] % 3));
        return;
      end
  endtask

  task automatic check_idle_end(int blocks);
    wait_priors_sent();
    core_cycles(50);
    if (blocks_done != blocks)
      fail($sformatf("%0d blocks completed, expected %0d", blocks_done, blocks));
    if (pass_open)
      fail($sformatf("pass %0d of tag %02h left open after %0d vectors", open_pass, open_tag, open_count));
    if (loop_order.size() != 0)
      fail($sformatf("%0d complete blocks never came out of the extrinsic port", loop_order.size()));
    if (sample_jobs.size() != 0)
      fail("sample jobs left unsent");
  endtask

  // tests
  task automatic test_workload();
    watchdog_ns = 150000.0;
    edge_thresholds = 1'b0;
    power_up();
    load_banks(1'b1);

    fill_armed = 1'b1;
    configure(0);
    void'(push_job(0, 0, 256, 255, 1'b1));
    wait_blocks(1);
    fill_armed = 1'b0;
    if (fill_count != 3)
      fail($sformatf("fill measured on %0d passes, expected 3", fill_count));

    rate_armed = 1'b1;
    run_blocks('{1, 2, 3, 4, 5, 6, 7, 0});
    wait_blocks(9);
    rate_armed = 1'b0;
    check_idle_end(9);
    for (int job = 1; job < 9; job += 2)
      check_pass_order(3 + 6 * (job - 1) / 2, '{3 * job, 3 * job + 3, 3 * job + 1, 3 * job + 4, 3 * job + 2, 3 * job + 5});
    check_epoch("at the end of the run");

    $display("FIGURE cycles_per_vector %0.2f", real'(rate_last - rate_first + 1) / (8.0 * 256.0));
    $display("FIGURE fill_cycles %0d", fill_max);
    $display("FIGURE load_start_ns %0.1f", rate_first_ns);
    $display("FIGURE load_end_ns %0.1f", rate_last_ns);
  endtask

  task automatic test_idle();
    real start_ns;
    watchdog_ns = 40000.0;
    power_up();
    load_banks(1'b0);
    configure(2);
    void'(push_job(2, 0, 256, 255, 1'b1));
    wait_blocks(1);
    check_idle_end(1);

    start_ns = $realtime;
    idle_watch = 1'b1;
    #3000;
    idle_watch = 1'b0;
    $display("FIGURE idle_start_ns %0.1f", start_ns);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
  endtask

  task automatic test_regs();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] stage_pattern [0:7];
    logic [12:0] thresh_pattern [0:6];
    logic [11:0] illegal [] = '{12'h002, 12'h034, 12'h030, 12'h03c, 12'h048, 12'h07c, 12'h0a0, 12'h0c0, 12'h100, 12'h800, 12'hffc};
    int ids[$];
    bit error;
    int waits;
    watchdog_ns = 30000.0;
    power_up();

    // reset values
    reg_expect(ADDR_ID, ID_VALUE);
    reg_expect(ADDR_CTRL, 32'd0);
    reg_expect(ADDR_IRQ_MASK, 32'd0);
    for (int i = 0; i < 7; i++)
      reg_expect(ADDR_THRESH0 + 12'(4 * i), 32'd0);
    for (int i = 0; i < 8; i++)
      reg_expect(ADDR_STAGE0 + 12'(4 * i), 32'd0);
    reg_expect(ADDR_SWAP, 32'd0);
    reg_expect(ADDR_COEF_COMMIT, 32'd0);
    read_status(status);
    if (status[2:0] !== 3'b000 || status[BIT_PENDING] !== 1'b0 || status[BIT_READY] !== 1'b1 || (status & STATUS_RESERVED) !== 32'd0)
      fail($sformatf("STATUS after reset reads %h", status));
    expect_irq(1'b0, "after reset");
    ready_low_watch = 1'b1;
    ready_rose = 1'b0;
    core_cycles(100);
    ready_low_watch = 1'b0;
    if (ready_rose)
      fail("smp_ready high while the enable bit is 0");

    // read and write
    ahb_access(1'b1, ADDR_CTRL, 32'hffff_ffff, data, error, waits);
    if (error || waits != 0)
      fail($sformatf("write to CTRL: error %0b, %0d wait states, expected none", error, waits));
    reg_expect(ADDR_CTRL, 32'h7);
    reg_write(ADDR_CTRL, 32'd0);
    reg_expect(ADDR_CTRL, 32'd0);
    reg_write(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE);
    reg_write(ADDR_IRQ_MASK, 32'hffff_ffff);
    reg_expect(ADDR_IRQ_MASK, 32'h7);
    reg_write(ADDR_IRQ_MASK, 32'd0);
    for (int i = 0; i < 7; i++) begin
      thresh_pattern[i] = 13'(32'h1a5b + 32'h0313 * i);
      reg_write(ADDR_THRESH0 + 12'(4 * i), {19'h7ffff, thresh_pattern[i]});
    end
    for (int i = 0; i < 8; i++) begin
      stage_pattern[i] = random32();
      reg_write(ADDR_STAGE0 + 12'(4 * i), stage_pattern[i]);
    end
    for (int i = 0; i < 7; i++)
      reg_expect(ADDR_THRESH0 + 12'(4 * i), {19'd0, thresh_pattern[i]});
    for (int i = 0; i < 8; i++)
      reg_expect(ADDR_STAGE0 + 12'(4 * i), stage_pattern[i]);
    reg_write(ADDR_STATUS, 32'hffff_ffff);
    read_status(data);
    if ((data & ~32'h0000_0370) !== 32'd0 || data[BIT_READY] !== 1'b1)
      fail($sformatf("STATUS after writing ones reads %h", data));

    // illegal sizes and addresses
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb_access(1'b1, ADDR_CTRL, 32'h1, data, error, waits, 3'(size));
      if (!error)
        fail($sformatf("write with hsize %0d ended with OKAY", size));
      ahb_access(1'b0, ADDR_CTRL, 32'h0, data, error, waits, 3'(size));
      if (!error)
        fail($sformatf("read with hsize %0d ended with OKAY", size));
    end
    foreach (illegal[i]) begin
      ahb_access(1'b1, illegal[i], 32'hffff_ffff, data, error, waits);
      if (!error)
        fail($sformatf("write to unlisted address %h ended with OKAY", illegal[i]));
      ahb_access(1'b0, illegal[i], 32'h0, data, error, waits);
      if (!error)
        fail($sformatf("read of unlisted address %h ended with OKAY", illegal[i]));
    end
    reg_expect(ADDR_CTRL, 32'd0);
    reg_expect(ADDR_IRQ_MASK, 32'd0);
    for (int i = 0; i < 7; i++)
      reg_expect(ADDR_THRESH0 + 12'(4 * i), {19'd0, thresh_pattern[i]});
    for (int i = 0; i < 8; i++)
      reg_expect(ADDR_STAGE0 + 12'(4 * i), stage_pattern[i]);

    // back-to-back transfers
    ids.push_back(ahb_push(1'b1, ADDR_CTRL, 32'h6));
    ids.push_back(ahb_push(1'b0, ADDR_CTRL, 32'h0));
    ids.push_back(ahb_push(1'b1, ADDR_IRQ_MASK, 32'h5));
    ids.push_back(ahb_push(1'b0, ADDR_IRQ_MASK, 32'h0));
    ids.push_back(ahb_push(1'b0, 12'h030, 32'h0));
    ids.push_back(ahb_push(1'b0, ADDR_ID, 32'h0));
    ids.push_back(ahb_push(1'b1, ADDR_STAGE0, 32'h0));
    ahb_wait(ids[6]);
    if (ahb_result_error[ids[0]] || ahb_result_error[ids[2]] || ahb_result_error[ids[6]])
      fail("back-to-back write ended with ERROR");
    if (ahb_result_error[ids[1]] || ahb_result_data[ids[1]] !== 32'h6)
      fail($sformatf("CTRL read right after its write returned %h", ahb_result_data[ids[1]]));
    if (ahb_result_error[ids[3]] || ahb_result_data[ids[3]] !== 32'h5)
      fail($sformatf("IRQ_MASK read right after its write returned %h", ahb_result_data[ids[3]]));
    if (!ahb_result_error[ids[4]])
      fail("back-to-back read of an unlisted address ended with OKAY");
    if (ahb_result_error[ids[5]] || ahb_result_data[ids[5]] !== ID_VALUE)
      fail($sformatf("ID read right after an ERROR returned %h", ahb_result_data[ids[5]]));
    stage_shadow[0] = 32'd0;
    for (int i = 1; i < 8; i++)
      stage_shadow[i] = stage_pattern[i];
    reg_write(ADDR_IRQ_MASK, 32'd0);

    // sticky bit, mask and interrupt
    reg_write(ADDR_CTRL, 32'h1);
    fabric_cycles(64);
    void'(push_job(0, 0, 10, 9, 1'b0));
    wait_jobs_sent();
    wait_status(BIT_SMP_FRAMING, 1'b1, "sample framing after an early smp_last");
    expect_irq(1'b0, "sticky bit set with its mask clear");
    reg_write(ADDR_IRQ_MASK, 32'h6);
    expect_irq(1'b0, "sticky bit set with another mask bit set");
    reg_write(ADDR_IRQ_MASK, 32'h1);
    expect_irq(1'b1, "sticky bit and mask set");
    reg_write(ADDR_STATUS, 32'h6);
    read_status(data);
    if (data[BIT_SMP_FRAMING] !== 1'b1)
      fail("W1C of other bits cleared the sample framing bit");
    reg_write(ADDR_STATUS, 32'h0);
    read_status(data);
    if (data[BIT_SMP_FRAMING] !== 1'b1)
      fail("writing 0 to STATUS cleared the sample framing bit");
    clear_status(BIT_SMP_FRAMING);
    expect_irq(1'b0, "sticky bit cleared");
    reg_write(ADDR_IRQ_MASK, 32'd0);

    // commands that need the core
    commit(3, error, waits);
    if (error)
      fail("COEF_COMMIT ended with ERROR with the core idle");
    read_status(status);
    swap_now(1 - int'(status[BIT_ACTIVE]));
    check_bank_status("after a swap with no block in flight");

    // the core cannot answer while its clock is stopped
    @(negedge core_clk);
    core_clock_stop = 1'b1;
    commit(4, error, waits);
    if (!error)
      fail("COEF_COMMIT ended with OKAY while the core clock was stopped");
    else if (waits < 65 || waits > 70)
      fail($sformatf("COEF_COMMIT timed out after %0d wait states, expected 64 and the first ERROR cycle", waits));
    core_clock_stop = 1'b0;
    fabric_cycles(20);
    commit(4, error, waits);
    if (error)
      fail("COEF_COMMIT after a time-out ended with ERROR");

    // a swap that timed out is not withdrawn and still takes effect
    @(negedge core_clk);
    core_clock_stop = 1'b1;
    swap(1 - active_bank(), error);
    if (!error)
      fail("SWAP ended with OKAY while the core clock was stopped");
    core_clock_stop = 1'b0;
    bank_switch_pass.push_back(passes_started);
    bank_switch_value.push_back(1 - active_bank());
    check_bank_status("after a swap that timed out");
  endtask

  task automatic test_stalls();
    watchdog_ns = 80000.0;
    power_up();
    load_banks(1'b0);
    ext_stall_mode = 1;
    fe_gap = 30;
    pri_gap = 30;
    run_blocks('{4, 5, 6});
    wait_blocks(3);
    ext_stall_mode = 0;
    check_idle_end(3);
  endtask

  task automatic test_modcfg();
    int order[6] = '{3, 0, 5, 7, 6, 1};
    int job[6];
    bit reached = 1'b0;
    watchdog_ns = 90000.0;
    power_up();
    load_banks(1'b0);

    // change the settings while the previous block is still being written
    configure(order[0]);
    for (int i = 0; i < 3; i++) begin
      job[i] = push_job(order[i], 0, 256, 255, 1'b1);
      wait (jobs_done > job[i] || (jobs_done == job[i] && fe_pos > 0));
      if (i < 2)
        configure(order[i + 1]);
      wait_jobs_sent();
    end

    // and while every sample slot is full
    for (int i = 3; i < 6; i++) begin
      core_cycles(4);
      if (smp_ready_now)
        fail($sformatf("a sample slot was free before block %0d, so the full-buffer case was not reached", i));
      configure(order[i]);
      job[i] = push_job(order[i], 0, 256, 255, 1'b1);
      wait_jobs_sent();
    end
    wait_blocks(6);
    check_idle_end(6);

    for (int i = 3; i < 6; i++)
      if (mod_of(order[i]) != mod_of(order[i - 3]) && job_first_cycle[job[i]] < pass_end_cycle[3 * job[i - 3] + 2])
        reached = 1'b1;
    if (!reached)
      fail("no new block started while pass 2 of a block with another modulation was still coming out");

    variance_edge_block();
    variance_limit_block();
  endtask

  // Sign-bit LLRs at 0 and every other LLR at +31 give a normalized variance above 8191, which
  // must saturate and pick set 0, so passes 1 and 2 repeat the LLRs of pass 0.
  task automatic variance_limit_block();
    logic [47:0] stream;
    int sum;
    int job;
    for (int d = 0; d < 2; d++)
      stream[18 * d +: 18] = {6'sd31, 6'sd31, 6'd0};
    stream[47:36] = {6'sd31, 6'sd31};
    for (int n = 0; n < 512; n++)
      edge_priors[n] = {4{stream}};
    sum = 0;
    for (int k = 0; k < 4; k++)
      for (int d = 0; d < 2; d++)
        sum += 256 * dimension_variance(stream, 3, d);
    if (((longint'(sum >> 10) * 49932) >> 16) <= 8191)
      fail($sformatf("bench error: prior variance sum %0d does not saturate", sum));

    configure(2);
    job = push_job(2, 0, 256, 255, 1'b1);
    edge_job[job] = 1'b1;
    checked_as[3 * job + 1] = 0;
    checked_as[3 * job + 2] = 0;
    wait_jobs_sent();
    wait_blocks(8);
    check_idle_end(8);
  endtask

  // With the sign-bit LLRs at 0 every mean is 0, so passes 1 and 2 give the LLRs of pass 0 for
  // the set that they pick, while the other LLRs set the variance. The variance of pass 1 sits 4
  // below a step of the normalized variance and that of pass 2 exactly on one, so any error in
  // the sum moves one of them to another set. Pass 0 picks set 0, for which the vectors hold no
  // LLRs, so only its framing is checked.
  task automatic variance_edge_block();
    int sum [2];
    int variance [2];
    int job;
    logic [47:0] stream;
    for (int pass = 1; pass <= 2; pass++)
      for (int n = 0; n < 256; n++)
        for (int k = 0; k < 4; k++) begin
          for (int d = 0; d < 2; d++) begin
            int index = 8 * n + 2 * k + d;
            logic [5:0] bit_one;
            logic [5:0] bit_two;
            {bit_one, bit_two} = {6'd0, 6'd0};
            if (index < 957)
              {bit_one, bit_two} = {-6'sd31, 6'sd25};
            else if (index == 957)
              {bit_one, bit_two} = pass == 1 ? {-6'sd6, -6'sd5} : {-6'sd12, 6'sd19};
            stream[18 * d +: 18] = {bit_two, bit_one, 6'd0};
          end
          stream[47:36] = 12'(random32());
          edge_priors[(pass - 1) * 256 + n][48 * k +: 48] = stream;
        end
    for (int pass = 0; pass < 2; pass++) begin
      sum[pass] = 0;
      for (int n = 0; n < 256; n++)
        for (int k = 0; k < 4; k++)
          for (int d = 0; d < 2; d++)
            sum[pass] += dimension_variance(edge_priors[256 * pass + n][48 * k +: 48], 3, d);
      variance[pass] = int'((longint'(sum[pass] >> 10) * 49932) >> 16);
    end
    if (variance[0] != variance[1] || int'((longint'((sum[0] + 4) >> 10) * 49932) >> 16) != variance[0] + 1
        || int'((longint'((sum[1] - 4) >> 10) * 49932) >> 16) != variance[1] - 1)
      fail($sformatf("bench error: prior variance sums %0d and %0d are not at a step", sum[0], sum[1]));
    thresholds[8][0] = 13'(variance[0] + 1);
    for (int i = 1; i < 7; i++)
      thresholds[8][i] = 13'(variance[0]);

    configure(5, 1'b1, 8);
    job = push_job(5, 0, 256, 255, 1'b1);
    edge_job[job] = 1'b1;
    checked_as[3 * job] = -1;
    checked_as[3 * job + 1] = 0;
    checked_as[3 * job + 2] = 0;
    wait_jobs_sent();
    wait_blocks(7);
    check_idle_end(7);
  endtask

  task automatic test_swap();
    logic [31:0] status;
    bit error;
    int waits;
    int first_bank;
    bit pending_seen = 1'b0;
    watchdog_ns = 90000.0;
    power_up();
    load_banks(1'b1);
    first_bank = active_bank();
    fork
      run_blocks('{1, 2, 5});
    join_none

    // swap in the bit_one of the first pass, then collide with it
    wait (passes_started == 1);
    swap_mid_pass(1 - first_bank);
    read_status(status);
    if (status[BIT_PENDING] !== 1'b1 || int'(status[BIT_ACTIVE]) != first_bank)
      fail($sformatf("STATUS read right after an OKAY swap shows bank %0d pending %0b", status[BIT_ACTIVE], status[BIT_PENDING]));
    stage_word({8{32'hdead_beef}});
    commit(0, error, waits);
    if (!error)
      fail("COEF_COMMIT while a swap was pending ended with OKAY");
    swap(first_bank, error);
    if (!error)
      fail("second SWAP while a swap was pending ended with OKAY");
    while (passes_done == 0) begin
      read_status(status);
      if (status[BIT_PENDING] === 1'b1 && int'(status[BIT_ACTIVE]) == first_bank && passes_done == 0)
        pending_seen = 1'b1;
      fabric_cycles(8);
    end
    if (!pending_seen)
      fail("STATUS never showed the swap as pending during its pass");
    check_bank_status("after the pass boundary");
    swap(1 - first_bank, error);
    if (error)
      fail("SWAP to the bank already active ended with ERROR");
    read_status(status);
    if (status[BIT_PENDING] !== 1'b0 || int'(status[BIT_ACTIVE]) != 1 - first_bank)
      fail($sformatf("SWAP to the active bank changed STATUS to bank %0d pending %0b", status[BIT_ACTIVE], status[BIT_PENDING]));

    // a commit during traffic goes to the shadow bank only
    stage_word({8{32'h0bad_f00d}});
    commit(5, error, waits);
    if (error)
      fail("COEF_COMMIT to the shadow bank during traffic ended with ERROR");
    stage_word(coef_word(first_bank, 5));
    commit(5, error, waits);
    if (error)
      fail("COEF_COMMIT to the shadow bank during traffic ended with ERROR");

    // swap back, which also shows that the refused commit wrote nothing
    wait (passes_started == 4);
    swap_mid_pass(first_bank);
    wait_blocks(3);
    check_bank_status("after the second swap");
    check_idle_end(3);
  endtask

  task automatic test_tags();
    due_t due_a;
    due_t due_b;
    int job_a;
    int job_b;
    watchdog_ns = 80000.0;
    power_up();
    load_banks(1'b0);
    reg_write(ADDR_IRQ_MASK, 32'h4);
    auto_priors = 1'b0;
    configure(0);
    job_a = push_job(0, 0, 256, 255, 1'b1);
    wait_jobs_sent();
    configure(1);
    job_b = push_job(1, 0, 256, 255, 1'b1);
    wait_jobs_sent();

    // a whole block of priors with another epoch
    take_due(job_a, 1, due_a);
    push_garbage(due_a.tag ^ 128, 256);
    wait_priors_sent();
    wait_status(BIT_TAG_DROP, 1'b1, "priors of another epoch");
    expect_irq(1'b1, "tag drop with its mask set");
    clear_status(BIT_TAG_DROP);
    expect_irq(1'b0, "tag drop cleared");

    // single mistagged vectors inside a good block
    for (int n = 0; n < 256; n++) begin
      if (n == 10)
        push_prior(random_llr(), 64 * epoch + 63, 1'b0, 1'b0);
      if (n == 100)
        push_prior(random_llr(), due_a.tag + 1, 1'b0, 1'b0);
      if (n == 200)
        push_prior(random_llr(), due_a.tag ^ 64, 1'b0, 1'b0);
      push_prior(prior_mem[(2 * job_block[job_a]) * 256 + n], due_a.tag, n == 255, n == 255);
    end
    wait_priors_sent();
    wait_status(BIT_TAG_DROP, 1'b1, "mistagged vectors inside a block");
    clear_status(BIT_TAG_DROP);

    // both loop blocks waiting, priors interleaved vector by vector
    take_due(job_b, 1, due_b);
    push_priors(due_b.tag, job_b, 1, -1, 1'b1);
    take_due(job_a, 2, due_a);
    take_due(job_b, 2, due_b);
    for (int n = 0; n < 256; n++) begin
      push_prior(prior_mem[(2 * job_block[job_a] + 1) * 256 + n], due_a.tag, n == 255, n == 255);
      push_prior(prior_mem[(2 * job_block[job_b] + 1) * 256 + n], due_b.tag, n == 255, n == 255);
    end
    wait_priors_sent();
    wait_blocks(1);
    wait_status(BIT_TAG_DROP, 1'b0, "no drop with both blocks waiting", 2);

    // priors for a block that has left the loop
    configure(2);
    void'(push_job(2, 0, 256, 255, 1'b1));
    push_garbage(due_a.tag, 4);
    wait_priors_sent();
    wait_status(BIT_TAG_DROP, 1'b1, "priors of a block that left the loop");
    clear_status(BIT_TAG_DROP);
    serve_due();
    wait_blocks(3);
    check_idle_end(3);
    check_pass_order(0, '{3 * job_a, 3 * job_b, 3 * job_a + 1, 3 * job_b + 1, 3 * job_a + 2, 3 * job_b + 2});
  endtask

  task automatic test_framing();
    due_t due;
    int job_a;
    int job_c;
    watchdog_ns = 90000.0;
    power_up();
    load_banks(1'b0);
    reg_write(ADDR_IRQ_MASK, 32'h3);
    auto_priors = 1'b0;
    configure(0);

    // early smp_last
    void'(push_job(0, 0, 100, 99, 1'b0));
    wait_jobs_sent();
    wait_status(BIT_SMP_FRAMING, 1'b1, "early smp_last");
    expect_irq(1'b1, "sample framing with its mask set");
    clear_status(BIT_SMP_FRAMING);
    expect_irq(1'b0, "sample framing cleared");
    job_a = push_job(0, 0, 256, 255, 1'b1);
    wait_jobs_sent();

    // missing smp_last, then vectors dropped up to the next smp_last
    configure(2);
    void'(push_job(2, 0, 256, -1, 1'b0));
    void'(push_job(2, 0, 30, 29, 1'b0));
    wait_jobs_sent();
    wait_status(BIT_SMP_FRAMING, 1'b1, "vector 255 without smp_last");
    clear_status(BIT_SMP_FRAMING);
    job_c = push_job(2, 0, 256, 255, 1'b1);
    wait_jobs_sent();

    // early pri_last, with and without pri_last on the 256th vector
    take_due(job_a, 1, due);
    push_priors(due.tag, job_a, 1, 99, 1'b1);
    wait_priors_sent();
    wait_status(BIT_PRI_FRAMING, 1'b1, "early pri_last");
    expect_irq(1'b1, "prior framing with its mask set");
    reg_write(ADDR_IRQ_MASK, 32'h1);
    expect_irq(1'b0, "prior framing with its mask cleared");
    clear_status(BIT_PRI_FRAMING);
    take_due(job_c, 1, due);
    push_priors(due.tag, job_c, 1, 99, 1'b0);
    wait_priors_sent();
    wait_status(BIT_PRI_FRAMING, 1'b1, "early pri_last and none on the 256th vector");
    clear_status(BIT_PRI_FRAMING);
    serve_due();
    wait_blocks(2);
    check_idle_end(2);

    // a core reset restarts the block count, which also ends the dropping
    void'(push_job(3, 0, 256, -1, 1'b0));
    wait_jobs_sent();
    wait_status(BIT_SMP_FRAMING, 1'b1, "vector 255 without smp_last before a core reset");
    clear_status(BIT_SMP_FRAMING);
    core_reset(20);
    run_blocks('{3});
    wait_blocks(3);
    check_idle_end(3);
    wait_status(BIT_SMP_FRAMING, 1'b0, "whole block after the core reset", 2);
    wait_status(BIT_TAG_DROP, 1'b0, "no prior dropped", 2);
  endtask

  task automatic test_reset_edge();
    watchdog_ns = 60000.0;
    power_up();
    load_banks(1'b0);
    run_blocks('{0, 1});

    // fill the extrinsic FIFO, then keep every stream port moving
    wait (pass_open && open_count >= 60);
    ext_force_low = 1'b1;
    core_cycles(100);
    void'(push_job(2, 0, 256, 255, 1'b1));
    push_garbage(64 * ((epoch + 2) % 4) + 63, 300);
    wait (fe_pos >= 4 && priors_sent >= 4);
    reset_on_busy = 1'b1;
    ext_force_low = 1'b0;
    fork
      begin
        core_cycles(300);
        if (!busy_hit)
          fail("no clock edge with all three stream ports transferring");
      end
    join_none
    wait (busy_hit);
    #(0.3 * core_period);
    core_reset_fell_ns = $realtime;
    core_rst_n = 1'b0;
    note_core_reset();
    core_cycles(12);
    #(0.4 * core_period);
    core_rst_n = 1'b1;

    // the rest of block 2 is discarded, then blocks realign
    wait_core_ready();
    check_epoch("after the core reset");
    wait_jobs_sent();
    run_blocks('{3, 4});
    wait_blocks(2);
    check_idle_end(2);
    wait_status(BIT_SMP_FRAMING, 1'b1, "partial block after the core reset", 2);
  endtask

  task automatic test_core_reset();
    logic [31:0] status;
    bit error;
    int waits;
    int id;
    int bank;
    int first_bank;
    int job;
    watchdog_ns = 250000.0;
    power_up();
    load_banks(1'b1);
    first_bank = active_bank();
    bank = 1 - first_bank;

    // core reset in mid-traffic with a commit waiting for the core
    run_blocks('{0, 1});
    configure(2);
    job = push_job(2, 0, 256, 255, 1'b1);
    wait (jobs_done == job && fe_pos >= 60);
    stage_word(coef_word(bank, 9));
    id = ahb_push(1'b1, ADDR_COEF_COMMIT, 32'd9);
    wait (ahb_data_valid && ahb_completed == id);
    @(posedge core_clk);
    #(0.3 * core_period);
    if (!(jobs_done == job && fe_pos > 0 && pass_open))
      fail("core reset missed the bit_one of a block or of a pass");
    core_reset_fell_ns = $realtime;
    core_rst_n = 1'b0;
    note_core_reset();
    ahb_wait(id);
    fabric_cycles(10);
    ahb_access(1'b1, ADDR_SWAP, 32'(bank), status, error, waits);
    if (!error || waits > 4)
      fail($sformatf("SWAP during a core reset: error %0b after %0d wait states, expected ERROR at once", error, waits));
    core_cycles(40);

    // an access that needs the core in the first cycle after the release
    #(0.4 * core_period);
    core_rst_n = 1'b1;
    fork
      begin
        ready_low_watch = 1'b1;
        ready_rose = 1'b0;
        core_cycles(10);
        ready_low_watch = 1'b0;
        if (ready_rose)
          fail("smp_ready rose within 10 cycles of the core reset release");
      end
    join_none
    swap(bank, error);
    if (!error)
      fail("SWAP in the first cycle after a core reset ended with OKAY");
    wait_core_ready();
    check_epoch("after the first core reset");
    check_bank_status("after a swap in the first cycle after a core reset");
    wait_jobs_sent();
    wait_status(BIT_SMP_FRAMING, 1'b1, "partial block after the core reset");
    clear_status(BIT_SMP_FRAMING);
    run_blocks('{3, 4});

    // stale priors and a pending swap: reset while the decoder is halfway through a block
    wait (priors_sent >= 100 && prior_queue.size() > 100);
    swap_now(1 - active_bank());
    if (!pass_open)
      fail("swap before the second core reset was not made in mid-pass");

    // the configuration that this write sends is still crossing when the reset comes
    reg_write(ADDR_CTRL, {29'd0, meta_mem[current_config][93:92], 1'b1});
    @(posedge core_clk);
    #(0.3 * core_period);
    core_reset_fell_ns = $realtime;
    core_rst_n = 1'b0;
    note_core_reset();
    core_cycles(20);
    #(0.4 * core_period);
    core_rst_n = 1'b1;
    wait_core_ready();
    check_epoch("after the second core reset");
    wait_priors_sent();
    wait_status(BIT_TAG_DROP, 1'b1, "priors from before the core reset");
    clear_status(BIT_TAG_DROP);
    check_bank_status("after the second core reset");

    // a short core reset inside a fabric reset counts as a power-on of both domains
    if (active_bank() == 0) begin
      swap_now(1);
      check_bank_status("after a swap with no block in flight");
    end
    #(0.3 * fabric_period);
    fabric_rst_n = 1'b0;
    fabric_cycles(5);
    #(0.2 * core_period);
    core_reset_fell_ns = $realtime;
    core_rst_n = 1'b0;
    note_core_reset();
    epoch = 1;
    bank_switch_pass.push_back(passes_started);
    bank_switch_value.push_back(0);
    core_cycles(3);
    core_rst_n = 1'b1;
    fabric_cycles(20);
    #(0.4 * fabric_period);
    fabric_rst_n = 1'b1;
    for (int i = 0; i < 8; i++)
      stage_shadow[i] = 32'd0;
    current_config = -1;
    ready_low_watch = 1'b1;
    ready_rose = 1'b0;
    wait_core_ready();
    check_epoch("after a core reset inside a fabric reset");
    check_bank_status("after a core reset inside a fabric reset");
    reg_expect(ADDR_CTRL, 32'd0);
    void'(push_job(5, 0, 256, 255, 1'b1));
    #2000;
    ready_low_watch = 1'b0;
    if (ready_rose)
      fail("smp_ready rose with the enable bit at its reset value after the fabric reset");
    configure(5);
    wait_jobs_sent();
    wait_blocks(1);
    check_idle_end(1);

    refused_command_resets();
  endtask

  // a pass 0 that a low ext_ready stops at a slot boundary keeps the swap pending
  task automatic hold_pending_swap(int block);
    logic [31:0] status;
    int first = active_bank();
    void'(push_job(block, 0, 256, 255, 1'b1));
    wait_jobs_sent();
    wait (ext_valid === 1'b1);
    swap_now(1 - first);
    read_status(status);
    if (status[9:4] !== {2'(epoch), 3'b011, 1'(first)})
      fail($sformatf("STATUS %h after a swap in a held pass, expected bank %0d active, swap pending, epoch %0d", status, first, epoch));
  endtask

  // every reset applies the pending swap and empties the loop, so each delay sets up its own block,
  // pass and swap. The first four OKAY answers of each command are reported and the rest only
  // counted, which keeps the run under the bench's error limit.
  task automatic refused_command_resets();
    logic [255:0] word = {8{32'h6b1d_93e4}};
    string names [2] = '{"COEF_COMMIT of word 5", "second SWAP"};
    int misses [2] = '{0, 0};
    int first_miss [2] = '{-1, -1};
    int id;
    int first;
    int done;
    real delay;

    configure(3);
    if (word === bank0_mem[5] || word === bank1_mem[5])
      fail("bench error: the refused word equals word 5 of a bank");
    stage_word(word);
    ext_force_low = 1'b1;

    // core reset swept over the first 12 fabric cycles of the refused command
    for (int step = 0; step < 160; step++)
      for (int command = 0; command < 2; command++) begin
        if (command == 1 && step % 4 != 0)
          continue;
        delay = 0.25 * step;
        first = active_bank();
        hold_pending_swap(3);
        id = ahb_push(1'b1, command == 0 ? ADDR_COEF_COMMIT : ADDR_SWAP, command == 0 ? 32'd5 : 32'(first));
        wait (ahb_data_valid && ahb_completed == id);
        #(delay);
        core_reset_fell_ns = $realtime;
        core_rst_n = 1'b0;
        note_core_reset();
        core_cycles(9);
        #(0.4 * core_period);
        core_rst_n = 1'b1;
        ahb_wait(id);
        if (!ahb_result_error[id]) begin
          misses[command]++;
          if (first_miss[command] < 0)
            first_miss[command] = step;
          if (misses[command] <= 4)
            fail($sformatf("%s refused for a pending swap ended with OKAY after %0d wait states, core reset %0.2f ns after its address phase",
                           names[command], ahb_result_waits[id], delay));
        end
      end

    ext_force_low = 1'b0;
    for (int command = 0; command < 2; command++)
      if (misses[command] > 0)
        fail($sformatf("%s ended with OKAY at %0d reset delays, the first at %0.2f ns", names[command], misses[command],
                       0.25 * first_miss[command]));
    wait_core_ready();
    check_epoch("after the reset sweep");
    check_bank_status("after the reset sweep");

    // word 5 of both banks as loaded
    done = blocks_done;
    run_blocks('{3});
    wait_blocks(done + 1);
    swap_now(1 - active_bank());
    check_bank_status("after a swap with no block in flight");
    void'(push_job(3, 0, 256, 255, 1'b1));
    wait_blocks(done + 2);
    check_idle_end(done + 2);
  endtask

  task automatic test_fabric_reset();
    logic [31:0] status;
    bit error;
    int waits;
    int id;
    int first_bank;
    int bank;
    watchdog_ns = 100000.0;
    power_up();
    load_banks(1'b1);
    first_bank = active_bank();
    bank = 1 - first_bank;
    reg_write(ADDR_IRQ_MASK, 32'h7);
    run_blocks('{1, 0});

    // fabric reset with a commit waiting for the core, in mid-pass
    wait (pass_open && open_count >= 50);
    stage_word(coef_word(bank, 7));
    id = ahb_push(1'b1, ADDR_COEF_COMMIT, 32'd7);
    wait (ahb_data_valid && ahb_completed == id);
    @(posedge fabric_clk);
    #(0.3 * fabric_period);
    fabric_rst_n = 1'b0;
    fabric_cycles(2);
    id = ahb_push(1'b1, ADDR_IRQ_MASK, 32'h7);
    fabric_cycles(6);
    #(0.4 * fabric_period);
    fabric_rst_n = 1'b1;
    ahb_wait(id);
    if (!ahb_result_error[id - 1])
      fail("COEF_COMMIT cut off by a fabric reset ended with OKAY");
    if (ahb_result_error[id])
      fail("write held on the bus through the fabric reset ended with ERROR");
    for (int i = 0; i < 8; i++)
      stage_shadow[i] = 32'd0;
    current_config = -1;

    // defaults in the fabric domain, the core keeps its settings
    wait_core_ready();
    check_epoch("after a fabric reset alone");
    check_bank_status("after a fabric reset alone");
    reg_expect(ADDR_IRQ_MASK, 32'h7);
    reg_expect(ADDR_CTRL, 32'd0);
    reg_expect(ADDR_THRESH0, 32'd0);
    reg_expect(ADDR_STAGE0, 32'd0);
    read_status(status);
    if (status[2:0] !== 3'b000)
      fail($sformatf("sticky bits %b after a fabric reset", status[2:0]));
    void'(push_job(0, 0, 256, 255, 1'b1));
    wait_jobs_sent();

    // a second fabric reset, with a write in the first cycle after its release
    #(0.3 * fabric_period);
    fabric_rst_n = 1'b0;
    fabric_cycles(4);
    #(0.4 * fabric_period);
    fabric_rst_n = 1'b1;
    id = ahb_push(1'b1, ADDR_IRQ_MASK, 32'h5);
    ahb_wait(id);
    if (ahb_result_error[id])
      fail("write in the first cycle after a fabric reset ended with ERROR");
    reg_expect(ADDR_IRQ_MASK, 32'h5);
    wait_core_ready();
    check_epoch("after a second fabric reset");
    check_bank_status("after a second fabric reset");

    // retry the cut-off commit, then prove the shadow bank intact by using it
    configure(0);
    stage_word(coef_word(bank, 7));
    commit(7, error, waits);
    if (error)
      fail("COEF_COMMIT after the fabric reset ended with ERROR");
    swap_mid_pass(bank);
    wait_blocks(3);
    check_idle_end(3);
    check_bank_status("before the core reset");

    // a core reset afterwards must keep the active bank
    #(0.3 * core_period);
    core_reset_fell_ns = $realtime;
    core_rst_n = 1'b0;
    note_core_reset();
    core_cycles(20);
    #(0.4 * core_period);
    core_rst_n = 1'b1;
    wait_core_ready();
    check_epoch("after a core reset that followed a fabric reset");
    check_bank_status("after a core reset that followed a fabric reset");
    run_blocks('{0});
    wait_blocks(4);
    check_idle_end(4);

    // the replay after a core reset carries the bank that the fabric took from the status
    fabric_reset(4);
    wait_core_ready();
    check_bank_status("after a fabric reset with no block in flight");
    core_reset(20);
    check_bank_status("after a core reset that followed a fabric reset with no swap between");

    // core resets back to back and after up to three configuration writes
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < i; j++) begin
        reg_write(ADDR_THRESH0 + 12'(4 * j), 32'(100 * i));
        fabric_cycles(16);
      end
      core_reset(20 + 3 * i);
      check_bank_status($sformatf("after %0d configuration writes and a core reset", i));
    end

    // a swap pending through a fabric reset takes effect at the next core reset
    run_blocks('{2});
    wait (pass_open && open_count >= 32);
    swap_now(1 - active_bank());
    fabric_reset(4);
    for (int i = 0; i < 100; i++) begin
      read_status(status);
      if (status[BIT_PENDING] === 1'b1)
        break;
      fabric_cycles(4);
    end
    if (status[BIT_PENDING] !== 1'b1 || !pass_open)
      fail("the swap was not seen pending in mid-pass after the fabric reset");
    core_reset(20);
    check_bank_status("after a core reset with a swap pending since before a fabric reset");
    run_blocks('{1});
    wait_blocks(5);
    check_idle_end(5);
  endtask

  // variance readings
  function automatic logic [31:0] reading_word(int count, int pass, int set, int variance);
    return {8'(count), 2'd0, 2'(pass), 1'b0, 3'(set), 3'd0, 13'(variance)};
  endfunction

  function automatic string reading_text(logic [31:0] word);
    return $sformatf("%h: v %0d, set %0d, pass %0d, count %0d", word, word[12:0], word[18:16], word[21:20], word[31:24]);
  endfunction

  function automatic int edge_variance(int pass, int mod);
    int kb = mod == 0 ? 2 : mod == 1 ? 3 : 4;
    longint normal = kb == 2 ? 209715 : kb == 3 ? 49932 : 12336;
    longint sum = 0;
    longint value;
    for (int n = 0; n < 256; n++)
      for (int k = 0; k < 4; k++)
        for (int d = 0; d < 2; d++)
          sum += dimension_variance(edge_priors[(pass - 1) * 256 + n][48 * k +: 48], kb, d);
    value = ((sum >> 10) * normal) >> 16;
    return value > 8191 ? 8191 : int'(value);
  endfunction

  // entry 0 stands for the cleared holding register, entry k for the capture with count k
  function automatic void clear_captures();
    capture_word.delete();
    capture_ns.delete();
    capture_word.push_back(32'd0);
    capture_ns.push_back($realtime);
    shown_index = shown_word === 32'd0 ? 0 : -1;
  endfunction

  function automatic void note_capture(int job, int pass);
    int mod = mod_of(job_block[job]);
    int variance = edge_job.exists(job) ? edge_variance(pass, mod) : int'(variance_mem[3 * job_block[job] + pass]);
    capture_word.push_back(reading_word(capture_word.size(), pass, set_of(job_levels[job], variance), variance));
    capture_ns.push_back($realtime);
    capture_total++;
  endfunction

  // A read may return the reading shown or a later one. Only a fabric reset, or two captures within
  // one report's round trip, may leave a reading out. After a fabric reset only the latest will do.
  function automatic void check_variance(logic [31:0] value, string what);
    int found = -1;
    if (value === shown_word)
      return;
    if (reload_pending) begin
      if (value === capture_word[capture_word.size() - 1])
        found = capture_word.size() - 1;
    end else begin
      for (int k = shown_index + 1; k < capture_word.size() && found < 0; k++)
        if (value === capture_word[k])
          found = k;
    end
    if (found < 0) begin
      fail($sformatf("VARIANCE reads %s %s, which is no reading from %s on", reading_text(value), what, reading_text(shown_word)));
      return;
    end
    for (int k = shown_index + 1; k < found; k++) begin
      readings_skipped++;
      if (!reload_pending && capture_ns[k + 1] - capture_ns[k] > 24.0 * fabric_period)
        fail($sformatf("VARIANCE went from %s to %s %s, leaving out count %0d, which was captured %0.1f ns ahead of the next",
                       reading_text(shown_word), reading_text(value), what, k, capture_ns[k + 1] - capture_ns[k]));
    end
    shown_index = found;
    shown_word = value;
    reload_pending = 1'b0;
    readings_seen++;
    if (wrap_watch) begin
      if (value[31:24] == 8'd255)
        count_255_read = 1'b1;
      else if (value[31:24] == 8'd0 && count_255_read)
        count_0_read = 1'b1;
      if (value[31:24] >= 8'd253 || (count_255_read && value[31:24] <= 8'd3))
        $display("VARIANCE near the wrap at %t: %s", $realtime, reading_text(value));
    end
  endfunction

  task automatic read_variance(output logic [31:0] value, input string what);
    reg_read(ADDR_VARIANCE, value);
    check_variance(value, what);
  endtask

  // reads back to back from a random phase after each capture, so that some of them meet the update
  task automatic variance_bursts();
    int ids[$];
    logic [31:0] previous;
    forever begin
      wait (burst_on && capture_total > burst_done);
      burst_busy = 1'b1;
      burst_done = capture_total;
      for (int round = 0; round < 4 && shown_word !== capture_word[capture_word.size() - 1]; round++) begin
        fabric_cycles(random_below(3));
        ids.delete();
        for (int i = 0; i < 24; i++)
          ids.push_back(ahb_push(1'b0, ADDR_VARIANCE, 32'd0));
        ahb_wait(ids[ids.size() - 1]);
        foreach (ids[i]) begin
          previous = shown_word;
          if (ahb_result_error[ids[i]] || ahb_result_waits[ids[i]] != 1)
            fail($sformatf("read of VARIANCE in a burst: error %0b after %0d wait states", ahb_result_error[ids[i]], ahb_result_waits[ids[i]]));
          check_variance(ahb_result_data[ids[i]], "in a burst of reads");
          if (shown_word !== previous) begin
            burst_updates++;
            if (i > 0 && ahb_result_cycle[ids[i]] - ahb_result_cycle[ids[i - 1]] == 2)
              straddles++;
          end
        end
      end
      if (shown_word !== capture_word[capture_word.size() - 1])
        fail($sformatf("reading %s not shown within four bursts of reads", reading_text(capture_word[capture_word.size() - 1])));
      burst_busy = 1'b0;
    end
  endtask

  // the last capture must have arrived within 64 fabric cycles
  task automatic expect_reading(string what);
    logic [31:0] value;
    bit bursts = burst_on;
    burst_on = 1'b0;
    wait (!burst_busy);
    while ($realtime < capture_ns[capture_ns.size() - 1] + 64.0 * fabric_period)
      fabric_cycles(1);
    read_variance(value, what);
    if (value !== capture_word[capture_word.size() - 1])
      fail($sformatf("VARIANCE reads %s %s, expected %s", reading_text(value), what, reading_text(capture_word[capture_word.size() - 1])));
    burst_on = bursts;
  endtask

  task automatic quiet_bus();
    burst_on = 1'b0;
    wait (!burst_busy && ahb_queue.size() == 0 && ahb_completed == ahb_pushed);
  endtask

  task automatic load_readings();
    variance_mem[23] = '1;
    $readmemh("tests/cases/readings/variances.hex", variance_mem);
    if (variance_mem[23] === '1) begin
      fail("variance readings in tests/cases/readings are missing or short");
      finish_run();
    end
    for (int block = 0; block < 8; block++)
      for (int pass = 0; pass < 3; pass++)
        if (int'(variance_mem[3 * block + pass]) != (pass == 0 ? 4096 : prior_variance(block, pass)))
          fail($sformatf("block %0d pass %0d: variances.hex has %0d, the priors give %0d", block, pass,
                         variance_mem[3 * block + pass], pass == 0 ? 4096 : prior_variance(block, pass)));
    readings_on = 1'b1;
    shown_word = 32'd0;
    clear_captures();
  endtask

  // sign-bit LLRs at 0 and the rest at +31 saturate v at 8191 in 64-QAM, which picks set 0
  function automatic void saturating_priors();
    logic [47:0] stream;
    for (int d = 0; d < 2; d++)
      stream[18 * d +: 18] = {6'sd31, 6'sd31, 6'd0};
    stream[47:36] = {6'sd31, 6'sd31};
    for (int n = 0; n < 512; n++)
      edge_priors[n] = {4{stream}};
    if (edge_variance(1, 1) != 8191)
      fail($sformatf("bench error: saturating priors give v %0d", edge_variance(1, 1)));
  endfunction

  function automatic int push_saturated_job();
    int job;
    job = push_job(2, 0, 256, 255, 1'b1);
    edge_job[job] = 1'b1;
    checked_as[3 * job + 1] = 0;
    checked_as[3 * job + 2] = 0;
    return job;
  endfunction

  task automatic variance_start();
    logic [31:0] data;
    bit error;
    int waits;
    power_up();
    load_readings();
    read_variance(data, "after power-up");
    if (data !== 32'd0)
      fail($sformatf("VARIANCE reads %h after power-up", data));
    ahb_access(1'b1, ADDR_VARIANCE, 32'hffff_ffff, data, error, waits);
    if (error)
      fail("write to VARIANCE ended with ERROR");
    read_variance(data, "after a write to it");
    if (data !== 32'd0)
      fail($sformatf("VARIANCE reads %h after a write of ones", data));
    load_banks(1'b1);
    fork
      variance_bursts();
    join_none
  endtask

  task automatic variance_end();
    quiet_bus();
    $display("variance readings: %0d captured, %0d seen, %0d left out, %0d of %0d updates met by back-to-back reads",
             capture_total, readings_seen, readings_skipped, straddles, burst_updates);
    if (burst_updates > 0 && straddles == 0)
      fail("no update of VARIANCE fell between two back-to-back reads");
  endtask

  // one block of each modulation, with no other access near the updates, so that every update
  // falls between two back-to-back reads
  task automatic variance_fields();
    int first = blocks_done;
    int updates = burst_updates;
    int met = straddles;
    burst_on = 1'b1;
    run_blocks('{6, 2, 7});
    wait_blocks(first + 3);
    check_idle_end(first + 3);
    expect_reading("after blocks of 16-, 64- and 256-QAM");
    if (burst_updates - updates != 6 || straddles - met != 6)
      fail($sformatf("%0d of %0d updates fell between back-to-back reads, expected 6 of 6", straddles - met, burst_updates - updates));
  endtask

  // two copies of a block whose passes 1 and 2 each give v 8191 and set 0, so the count alone moves
  task automatic variance_repeat();
    int first = blocks_done;
    int start = capture_word.size();
    burst_on = 1'b1;
    saturating_priors();
    if (current_config != 2)
      configure(2);
    void'(push_saturated_job());
    void'(push_saturated_job());
    wait_jobs_sent();
    wait_blocks(first + 2);
    check_idle_end(first + 2);
    expect_reading("after two equal readings in a row");
    if (capture_word.size() != start + 4 || capture_word[start][23:0] !== capture_word[start + 1][23:0]
        || capture_word[start + 2][23:0] !== capture_word[start + 3][23:0])
      fail("bench error: the two copies did not give equal readings in a row");
  endtask

  // prior framing and tag drops next to the captures of pass 1
  task automatic variance_status();
    int first = blocks_done;
    int job_a;
    int job_b;
    due_t due;
    logic [31:0] status;
    burst_on = 1'b1;
    auto_priors = 1'b0;
    configure(0);
    job_a = push_job(0, 0, 256, 255, 1'b1);
    wait_jobs_sent();
    configure(5);
    job_b = push_job(5, 0, 256, 255, 1'b1);
    wait_jobs_sent();

    // the 256th prior without pri_last sets the framing bit as it is written
    take_due(job_a, 1, due);
    push_priors(due.tag, job_a, 1, -1, 1'b0);
    wait_priors_sent();
    wait_status(BIT_PRI_FRAMING, 1'b1, "256th prior without pri_last");
    expect_reading("after a 256th prior without pri_last");
    read_status(status);
    if (status[2:0] !== 3'b010)
      fail($sformatf("sticky bits %b after a 256th prior without pri_last, expected 010", status[2:0]));
    clear_status(BIT_PRI_FRAMING);

    // a vector of another epoch just before the 256th and a surplus one just after it
    take_due(job_b, 1, due);
    for (int n = 0; n < 256; n++) begin
      if (n == 255)
        push_prior(random_llr(), due.tag ^ 64, 1'b0, 1'b0);
      push_prior(prior_mem[2 * job_block[job_b] * 256 + n], due.tag, n == 255, n == 255, job_b, 1);
    end
    push_prior(random_llr(), due.tag, 1'b0, 1'b0);
    wait_priors_sent();
    wait_status(BIT_TAG_DROP, 1'b1, "tag drops around the 256th prior");
    expect_reading("after tag drops around the 256th prior");
    read_status(status);
    if (status[2:0] !== 3'b100)
      fail($sformatf("sticky bits %b after tag drops around the 256th prior, expected 100", status[2:0]));
    clear_status(BIT_TAG_DROP);

    serve_due();
    wait_blocks(first + 2);
    check_idle_end(first + 2);
    expect_reading("after the status events");
    read_status(status);
    if (status[2:0] !== 3'b000)
      fail($sformatf("sticky bits %b after the status events were cleared", status[2:0]));
    check_bank_status("after status events next to captures");
    check_epoch("after status events next to captures");
  endtask

  // A swap waits for the end of the other block's pass 0 while pass 1 fixes its set. Then the priors of
  // both passes 2 are interleaved behind a tag drop, so two captures meet a report in flight.
  task automatic variance_swap();
    int first = blocks_done;
    int passes = pass_log.size();
    int job_a;
    int job_b;
    due_t due_a;
    due_t due_b;
    logic [31:0] status;
    burst_on = 1'b1;
    auto_priors = 1'b0;
    configure(4);
    job_a = push_job(4, 0, 256, 255, 1'b1);
    wait_jobs_sent();
    configure(1);
    job_b = push_job(1, 0, 256, 255, 1'b1);
    wait_jobs_sent();

    take_due(job_a, 1, due_a);
    wait (pass_open && open_job == job_b && open_pass == 0);
    swap_now(1 - active_bank());
    push_priors(due_a.tag, job_a, 1, -1, 1'b1);
    wait_priors_sent();
    expect_reading("captured while a swap was pending");
    read_status(status);
    if (status[BIT_PENDING] !== 1'b1 || !(pass_open && open_job == job_b && open_pass == 0))
      fail("the set of pass 1 was not fixed while the swap waited for the end of the other block's pass 0");
    check_bank_status("after a swap that was pending while a set was fixed");

    take_due(job_b, 1, due_b);
    push_priors(due_b.tag, job_b, 1, -1, 1'b1);
    take_due(job_a, 2, due_a);
    take_due(job_b, 2, due_b);
    for (int n = 0; n < 256; n++) begin
      if (n == 255)
        push_prior(random_llr(), due_a.tag ^ 64, 1'b0, 1'b0);
      push_prior(prior_mem[(2 * job_block[job_a] + 1) * 256 + n], due_a.tag, n == 255, n == 255, job_a, 2);
      push_prior(prior_mem[(2 * job_block[job_b] + 1) * 256 + n], due_b.tag, n == 255, n == 255, job_b, 2);
    end
    wait_priors_sent();
    wait_status(BIT_TAG_DROP, 1'b1, "tag drop ahead of the interleaved 256th priors");
    clear_status(BIT_TAG_DROP);
    serve_due();
    wait_blocks(first + 2);
    check_idle_end(first + 2);
    expect_reading("after passes 2 of two blocks with interleaved priors");
    check_pass_order(passes, '{3 * job_a, 3 * job_b, 3 * job_a + 1, 3 * job_b + 1, 3 * job_a + 2, 3 * job_b + 2});
  endtask

  // VARIANCE reads 0 from a fabric reset until the report after it, which brings back the latest
  // reading. With core_stop 1 the core clock stops once the core has seen the reset, with 2 before
  // the reset, and in both cases it runs again after 16 reads that must give 0. With in_flight the
  // reset comes 3 fabric cycles after the next capture, while its report is on its way.
  task automatic fabric_reset_reading(int held_captures, int core_stop, bit in_flight, string what);
    logic [31:0] data;
    int held;
    int id;
    quiet_bus();
    held = capture_total;
    if (in_flight) begin
      wait (capture_total > held);
      fabric_cycles(3);
    end
    if (core_stop == 2) begin
      @(negedge core_clk);
      core_clock_stop = 1'b1;
    end
    @(posedge fabric_clk);
    #(0.3 * fabric_period);
    fabric_rst_n = 1'b0;
    shown_word = 32'd0;
    reload_pending = 1'b1;
    fabric_cycles(4);
    if (core_stop == 1) begin
      @(negedge core_clk);
      core_clock_stop = 1'b1;
    end
    wait (capture_total >= held + held_captures);
    fabric_cycles(30);
    #(0.4 * fabric_period);
    fabric_rst_n = 1'b1;
    for (int i = 0; i < 8; i++)
      stage_shadow[i] = 32'd0;
    current_config = -1;

    // A read in the first cycle after the release waits for the slave to leave its reset. The
    // report may have been taken by then, so the reloaded reading is as good as 0.
    id = ahb_push(1'b0, ADDR_VARIANCE, 32'd0);
    ahb_wait(id);
    data = ahb_result_data[id];
    if (ahb_result_error[id])
      fail($sformatf("read of VARIANCE in the first cycle after %s ended with ERROR", what));
    check_variance(data, $sformatf("in the first cycle after %s", what));
    $display("VARIANCE in the first cycle after %s: %s", what, reading_text(data));

    // with the core clock stopped no report can come, so the cleared register must show
    if (core_stop != 0) begin
      for (int i = 0; i < 16; i++) begin
        if (data !== 32'd0)
          fail($sformatf("VARIANCE reads %s after %s, expected 0", reading_text(data), what));
        read_variance(data, $sformatf("after %s", what));
      end
      core_clock_stop = 1'b0;
    end

    for (int i = 0; i < 100 && reload_pending; i++)
      read_variance(data, $sformatf("after %s", what));
    if (reload_pending)
      fail($sformatf("VARIANCE still reads 0 100 reads after %s", what));
    else if (data !== capture_word[capture_word.size() - 1])
      fail($sformatf("VARIANCE reads %s after %s, expected the latest reading %s", reading_text(data), what, reading_text(capture_word[capture_word.size() - 1])));
    if (capture_total != held + held_captures)
      fail($sformatf("bench error: %0d captures fell inside %s, expected %0d", capture_total - held, what, held_captures));
  endtask

  task automatic variance_fabric_reset();
    int first = blocks_done;
    int start = capture_total;
    burst_on = 1'b1;
    run_blocks('{5, 0});
    wait (capture_total > start);
    expect_reading("before a fabric reset");
    fabric_reset_reading(0, 0, 1'b0, "a fabric reset with no capture inside");
    fabric_reset_reading(0, 1, 1'b0, "a fabric reset with the core clock stopped across its release");
    fabric_reset_reading(2, 0, 1'b0, "a fabric reset with two captures inside");
    fabric_reset_reading(1, 0, 1'b1, "a fabric reset with a report in flight");
    wait_blocks(first + 2);
    check_idle_end(first + 2);
    expect_reading("after four fabric resets");
    check_bank_status("after four fabric resets");
    check_epoch("after four fabric resets");
  endtask

  // a fabric reset that the core never sees, because its clock is stopped throughout
  task automatic variance_fabric_unseen();
    int start = capture_total;
    burst_on = 1'b1;
    run_blocks('{5, 0});
    wait (capture_total > start);
    expect_reading("before a fabric reset");
    fabric_reset_reading(0, 2, 1'b0, "a fabric reset with the core clock stopped throughout");
    check_bank_status("after a fabric reset with the core clock stopped throughout");
  endtask

  // VARIANCE and its count survive a core reset alone, and a core reset inside a fabric reset clears them
  task automatic variance_core_reset();
    int first = blocks_done;
    int start = capture_total;
    int job;
    int id;
    logic [31:0] kept;
    logic [31:0] data;
    burst_on = 1'b1;
    run_blocks('{1, 4});
    wait (capture_total >= start + 3 && prior_queue.size() == 0);
    expect_reading("before a core reset");
    kept = shown_word;
    configure(3);
    job = push_job(3, 0, 256, 255, 1'b1);
    wait (jobs_done == job && fe_pos >= 60);
    quiet_bus();
    if (!pass_open || capture_total != start + 3)
      fail("the core reset did not fall in mid-pass after three readings");

    @(posedge core_clk);
    #(0.3 * core_period);
    core_reset_fell_ns = $realtime;
    core_rst_n = 1'b0;
    note_core_reset();
    core_cycles(20);
    read_variance(data, "during a core reset");
    if (data !== kept)
      fail($sformatf("VARIANCE reads %s during a core reset, expected %s", reading_text(data), reading_text(kept)));
    core_cycles(20);
    #(0.4 * core_period);
    core_rst_n = 1'b1;

    // a read in the first cycle after the release
    id = ahb_push(1'b0, ADDR_VARIANCE, 32'd0);
    ahb_wait(id);
    if (ahb_result_error[id] || ahb_result_data[id] !== kept)
      fail($sformatf("read of VARIANCE in the first cycle after a core reset: error %0b, %s, expected %s",
                     ahb_result_error[id], reading_text(ahb_result_data[id]), reading_text(kept)));

    wait_core_ready();
    check_epoch("after a core reset alone");
    read_variance(data, "after the report that followed a core reset");
    if (data !== kept)
      fail($sformatf("VARIANCE reads %s after the report that followed a core reset, expected %s", reading_text(data), reading_text(kept)));
    wait_jobs_sent();
    wait_status(BIT_SMP_FRAMING, 1'b1, "partial block after the core reset");
    clear_status(BIT_SMP_FRAMING);

    burst_on = 1'b1;
    run_blocks('{3});
    wait_blocks(first + 1);
    check_idle_end(first + 1);
    expect_reading("after the first block that followed a core reset");
    if (shown_word[31:24] !== kept[31:24] + 8'd2)
      fail($sformatf("count %0d after the two turbo passes that followed a core reset, expected %0d", shown_word[31:24], kept[31:24] + 8'd2));

    // a core reset inside a fabric reset counts as power-on
    quiet_bus();
    @(posedge fabric_clk);
    #(0.3 * fabric_period);
    fabric_rst_n = 1'b0;
    shown_word = 32'd0;
    fabric_cycles(5);
    #(0.2 * core_period);
    core_reset_fell_ns = $realtime;
    core_rst_n = 1'b0;
    note_core_reset();
    clear_captures();
    epoch = 1;
    bank_switch_pass.push_back(passes_started);
    bank_switch_value.push_back(0);
    core_cycles(3);
    core_rst_n = 1'b1;
    fabric_cycles(20);
    #(0.4 * fabric_period);
    fabric_rst_n = 1'b1;
    for (int i = 0; i < 8; i++)
      stage_shadow[i] = 32'd0;
    current_config = -1;
    wait_core_ready();
    check_epoch("after a core reset inside a fabric reset");
    check_bank_status("after a core reset inside a fabric reset");
    read_variance(data, "after a core reset inside a fabric reset");
    if (data !== 32'd0)
      fail($sformatf("VARIANCE reads %s after a core reset inside a fabric reset, expected 0", reading_text(data)));

    burst_on = 1'b1;
    run_blocks('{0});
    wait_blocks(first + 2);
    check_idle_end(first + 2);
    expect_reading("after the first block that followed a power-on reset");
    if (shown_word[31:24] !== 8'd2)
      fail($sformatf("count %0d after the two turbo passes that followed a power-on reset, expected 2", shown_word[31:24]));
  endtask

  // blocks 0 to 7 in turn until the count has wrapped and reached 4
  task automatic variance_wrap();
    int first = blocks_done;
    int blocks = (260 - (capture_word.size() - 1) + 1) / 2;
    int order[] = new[blocks];
    foreach (order[i])
      order[i] = i % 8;
    wrap_watch = 1'b1;
    count_255_read = 1'b0;
    count_0_read = 1'b0;
    burst_on = 1'b1;
    run_blocks(order);
    wait_blocks(first + blocks);
    check_idle_end(first + blocks);
    expect_reading("after the count wrapped");
    wrap_watch = 1'b0;
    if (!count_255_read || !count_0_read)
      fail($sformatf("no read of count 255 followed by one of count 0 in %0d blocks (255 read %0b, 0 read %0b)",
                     blocks, count_255_read, count_0_read));
  endtask

  // the sign-off runs every part in one power-up, since the bench is limited to twelve runs
  task automatic test_variance();
    bit all = test == "variance";
    watchdog_ns = all ? 1300000.0 : test == "varWrap" ? 1200000.0 : 80000.0;
    variance_start();
    if (all || test == "varFields")
      variance_fields();
    if (all || test == "varRepeat")
      variance_repeat();
    if (all || test == "varStatus")
      variance_status();
    if (all || test == "varSwap")
      variance_swap();
    if (all || test == "varFabricReset")
      variance_fabric_reset();
    if (all || test == "varCoreReset")
      variance_core_reset();
    if (all || test == "varWrap")
      variance_wrap();
    if (test == "varFabricUnseen")
      variance_fabric_unseen();
    variance_end();
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", core_period));
    for (int i = 0; i < 256; i++) begin
      tag_job[i] = -1;
      tag_pass[i] = 0;
    end
    for (int i = 0; i < 8; i++)
      stage_shadow[i] = 32'd0;
    load_cases();

    fork
      forever begin
        #(core_period / 2.0);
        if (!core_clock_stop || core_clk)
          core_clk = ~core_clk;
      end
      forever #(fabric_period / 2.0) fabric_clk = ~fabric_clk;
      begin
        #1;
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test, watchdog_ns));
        finish_run();
      end
    join_none

    case (test)
      "workload": test_workload();
      "idle": test_idle();
      "regs": test_regs();
      "stalls": test_stalls();
      "modcfg": test_modcfg();
      "swap": test_swap();
      "tags": test_tags();
      "framing": test_framing();
      "resetEdge": test_reset_edge();
      "coreReset": test_core_reset();
      "fabricReset": test_fabric_reset();
      "variance", "varFields", "varRepeat", "varStatus", "varSwap", "varFabricReset", "varCoreReset",
      "varWrap", "varFabricUnseen":
        test_variance();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
