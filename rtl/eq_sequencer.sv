module eq_sequencer
  import eq_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [1:0]   cfg_epoch,
  input  logic         active_bank,
  input  logic         swap_pending,
  output logic         swap_apply,

  input  logic         done_valid,
  input  logic [1:0]   done_slot,
  input  logic [5:0]   slot_mod,
  input  logic [272:0] slot_thresh,
  output logic         release_valid,
  output logic [1:0]   release_slot,
  output logic         smp_rd_en,
  output logic [1:0]   smp_rd_slot,
  output logic [7:0]   smp_rd_addr,

  input  logic         pri_done_valid,
  input  logic         pri_done_slot,
  input  logic         pri_v_valid,
  input  logic         pri_v_slot,
  input  logic [12:0]  pri_done_v,
  input  logic [3:0]   fifo_free,
  output logic [1:0]   wait_valid,
  output logic [15:0]  wait_tag,
  output logic [3:0]   wait_mod,
  output logic         pri_rd_en,
  output logic         pri_rd_second,
  output logic         pri_rd_slot,
  output logic [7:0]   pri_rd_addr,
  output logic         map_valid,
  output logic [1:0]   map_mod,

  input  logic         x_valid,

  output logic         coef_rd_en,
  output logic [5:0]   coef_rd_addr,
  output logic         coef_rd_bank,
  output logic         coef_sel,
  output logic         coef_load,

  output logic         step_valid,
  output logic [3:0]   step,
  output logic         step_first,
  output logic         step_rebuild,
  output logic         step_filter,
  output logic         step_mean_zero,
  output logic         step_last,
  output logic [7:0]   step_tag,
  output logic [1:0]   step_pass,
  output logic [1:0]   step_mod,

  output logic         engine_busy,

  input  logic         power_on,
  output logic [12:0]  hold_variance,
  output logic [2:0]   hold_set,
  output logic [1:0]   hold_pass,
  output logic [7:0]   hold_count
);

  localparam int CYCLES = cycles_per_vector();
  localparam int REBUILD = rebuild_cycles();
  localparam int SET_WORDS = set_words();
  localparam int DELAY = MEAN_ADVANCE - 1;
  localparam logic [3:0] GAP_FIRST = 4'(prologue_spacing(0) - 1);
  localparam logic [3:0] GAP_SECOND = 4'(prologue_spacing(1) - 1);
  localparam logic [3:0] GAP_VECTOR = 4'(CYCLES - 1);

  localparam logic [1:0] READY = 2'd0;
  localparam logic [1:0] RUNNING = 2'd1;
  localparam logic [1:0] WAITING = 2'd2;

  function automatic logic [2:0] set_of(input logic [12:0] variance, input logic [90:0] thresholds);
    logic [2:0] count;
    count = '0;
    for (int i = 0; i < 7; i++) begin
      if (variance < thresholds[13 * i +: 13])
        count = count + 3'd1;
    end
    return count;
  endfunction

  // loop slots
  logic [1:0] occupied;
  logic [1:0] state [2];
  logic [1:0] next_pass [2];
  // packed, because each entry is written on its own gated clock
  logic [1:0][1:0] sample_slot;
  logic [1:0][7:0] tag;
  logic [2:0] set [2];
  logic [1:0] set_known;
  logic       older;
  logic [5:0] number;
  logic       pending_valid;
  logic [1:0] pending_slot;

  logic [1:0] ready;
  logic [1:0] set_ready;
  logic [2:0] arriving_set;

  assign arriving_set = set_of(pri_done_v, slot_thresh[91 * sample_slot[pri_v_slot] +: 91]);

  for (genvar loop = 0; loop < 2; loop++) begin : loop_status
    assign ready[loop] = occupied[loop] && state[loop] == READY;
    assign set_ready[loop] = set_known[loop] || (pri_v_valid && pri_v_slot == loop);
    assign wait_valid[loop] = occupied[loop] && state[loop] == WAITING;
    assign wait_tag[8 * loop +: 8] = tag[loop];
    assign wait_mod[2 * loop +: 2] = slot_mod[2 * sample_slot[loop] +: 2];
  end

  // pass choice, the block that has been ready longer goes first
  logic       choice;
  logic       start_pass;
  logic       pass_active;
  logic       pass_loop;
  logic [8:0] next_index;
  logic [3:0] gap;
  logic [2:0] in_flight;
  logic [1:0] swap_hold;
  logic       swap_idle;

  // a turbo pass may start in the cycle that its priors complete. its set follows later,
  // before the first filter word is read, except with 10 lanes, where every word is a set word.
  logic [1:0] startable;

  for (genvar loop = 0; loop < 2; loop++) begin : start_status
    assign startable[loop] = ready[loop] ||
                             (pri_done_valid && pri_done_slot == loop && wait_valid[loop]);
  end

  always_comb begin
    if (ready == 2'b11)
      choice = older;
    else if (ready != 2'b00)
      choice = ready[1];
    else
      choice = pri_done_slot;
  end

  assign start_pass = !pass_active && gap == 4'd0 && !swap_pending && swap_hold == 2'd0 &&
                      startable != 2'b00 && (!packed_layout() || set_ready[choice]);

  // slot decision, one vector (or prologue rebuild) of the running pass
  logic       decide;
  logic       decide_loop;
  logic [8:0] decide_index;
  logic [2:0] decide_set;
  logic       decide_set_known;
  logic       credit;

  assign decide_loop = start_pass ? choice : pass_loop;
  assign decide_index = start_pass ? 9'd0 : next_index;
  assign credit = fifo_free > {1'b0, in_flight};
  assign decide = start_pass || (pass_active && gap == 4'd0 && (decide_index < 9'd2 || credit));

  // the set of a turbo pass can arrive after the pass has started, because the prologue
  // reads only channel words. the pass keeps its own copy once it is known.
  logic [2:0] pass_set;
  logic       pass_set_known;
  logic       set_arriving;

  assign set_arriving = pri_v_valid && pri_v_slot == decide_loop;

  always_comb begin
    if (start_pass) begin
      decide_set_known = set_ready[choice];
      decide_set = set_known[choice] ? set[choice] : arriving_set;
    end else begin
      decide_set_known = pass_set_known || set_arriving;
      decide_set = pass_set_known ? pass_set : arriving_set;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_set_known <= 1'b0;
    end else if (decide) begin
      pass_set_known <= decide_set_known;
      pass_set <= decide_set;
    end else if (pass_active && set_arriving && !pass_set_known) begin
      pass_set_known <= 1'b1;
      pass_set <= arriving_set;
    end
  end

  // pass registers
  logic [1:0] pass_sample;
  logic [7:0] pass_tag;
  logic [1:0] pass_number;
  logic [1:0] pass_mod;
  logic       pass_bank;

  logic [1:0] decide_sample;
  logic [7:0] decide_tag;
  logic [1:0] decide_pass;
  logic [1:0] decide_mod;
  logic       decide_bank;

  assign decide_sample = start_pass ? sample_slot[choice] : pass_sample;
  assign decide_tag = start_pass ? tag[choice] : pass_tag;
  assign decide_pass = start_pass ? next_pass[choice] : pass_number;
  assign decide_mod = start_pass ? slot_mod[2 * sample_slot[choice] +: 2] : pass_mod;
  assign decide_bank = start_pass ? active_bank : pass_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_active <= 1'b0;
      pass_loop <= 1'b0;
      gap <= '0;
    end else begin
      if (start_pass) begin
        pass_active <= 1'b1;
        pass_loop <= choice;
      end else if (decide && next_index == 9'd257) begin
        pass_active <= 1'b0;
      end
      if (decide) begin
        if (decide_index == 9'd0)
          gap <= GAP_FIRST;
        else if (decide_index == 9'd1)
          gap <= GAP_SECOND;
        else
          gap <= GAP_VECTOR;
      end else if (gap != 4'd0) begin
        gap <= gap - 4'd1;
      end
    end
  end

  logic index_enable;
  logic index_clk;

  assign index_enable = decide | rst;

  eq_clock_gate index_gate (
    .clk     (clk),
    .enable  (index_enable),
    .scan_en (scan_en),
    .gclk    (index_clk)
  );

  always_ff @(posedge index_clk) begin
    if (rst)
      next_index <= '0;
    else
      next_index <= decide_index + 9'd1;
  end

  logic pass_clk;

  eq_clock_gate pass_gate (
    .clk     (clk),
    .enable  (start_pass),
    .scan_en (scan_en),
    .gclk    (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    pass_sample <= decide_sample;
    pass_tag <= decide_tag;
    pass_number <= decide_pass;
    pass_mod <= decide_mod;
    pass_bank <= decide_bank;
  end

  // vectors between decision and the extrinsic FIFO
  always_ff @(posedge clk) begin
    if (rst)
      in_flight <= '0;
    else
      in_flight <= in_flight + 3'(decide && decide_index >= 9'd2) - 3'(x_valid);
  end

  // prior read for m(n+2), which the read-side mapper delivers as the vector starts
  logic       read_start;
  logic [1:0] reads_left;
  logic [1:0] mean_mod;

  assign read_start = decide && decide_pass != 2'd0 && decide_index <= 9'd255;

  assign pri_rd_second = reads_left == 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      pri_rd_en <= 1'b0;
      reads_left <= '0;
      map_valid <= 1'b0;
    end else begin
      if (read_start) begin
        pri_rd_en <= 1'b1;
        reads_left <= 2'(MEAN_READS - 1);
      end else if (reads_left != 2'd0) begin
        reads_left <= reads_left - 2'd1;
      end else begin
        pri_rd_en <= 1'b0;
      end
      map_valid <= pri_rd_en;
    end
  end

  logic read_clk;

  eq_clock_gate read_gate (
    .clk     (clk),
    .enable  (read_start),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    pri_rd_slot <= decide_loop;
    pri_rd_addr <= decide_index[7:0];
    mean_mod <= decide_mod;
  end

  always_ff @(posedge clk)
    map_mod <= mean_mod;

  // decision to start of the vector
  localparam int RECORD_BITS = 30;
  localparam int TAG_AT = 9;
  localparam int PASS_AT = 17;
  localparam int MOD_AT = 19;
  localparam int SAMPLE_AT = 21;
  localparam int LOOP_AT = 23;
  localparam int BANK_AT = 24;
  localparam int SET_AT = 25;
  localparam int SET_KNOWN_AT = 28;
  localparam int SHORT_AT = 29;

  logic [RECORD_BITS-1:0] record_in;
  logic [RECORD_BITS-1:0] record [DELAY];
  logic [DELAY-1:0]       record_valid;
  logic                   decide_short;

  assign record_in = {decide_short, decide_set_known, decide_set, decide_bank, decide_loop, decide_sample, decide_mod,
                      decide_pass, decide_tag, decide_index};

  always_ff @(posedge clk) begin
    record[0] <= record_in;
    for (int stage = 1; stage < DELAY; stage++)
      record[stage] <= record[stage - 1];
  end

  always_ff @(posedge clk) begin
    if (rst)
      record_valid <= '0;
    else
      record_valid <= {record_valid[DELAY-2:0], decide};
  end

  // a pass 0 that starts on an idle engine has no means to wait for, so its records skip the
  // delay line and its fill is shorter. behind another pass it keeps the full delay, because
  // its first read would otherwise meet the last vector of that pass.
  logic short_start;
  logic pass_short;

  assign short_start = decide_pass == 2'd0 && record_valid == '0 && !step_valid;
  assign decide_short = start_pass ? short_start : pass_short;

  always_ff @(posedge pass_clk)
    pass_short <= short_start;

  // coefficient reads, one word per cycle of a vector
  logic [RECORD_BITS-1:0] current;
  logic [RECORD_BITS-1:0] next_record;
  logic                   next_valid;
  logic [3:0]             next_step;
  logic [8:0]             current_index;
  logic [3:0]             current_length;
  logic [8:0]             next_index_field;
  logic [2:0]             next_set;
  logic [5:0]             next_address;

  assign current_index = current[8:0];
  assign current_length = (current_index < 9'd2) ? 4'(REBUILD) : 4'(CYCLES);

  logic arriving;

  logic arriving_short;

  assign arriving_short = record_valid[0] && record[0][SHORT_AT];
  assign arriving = arriving_short || (record_valid[DELAY-1] && !record[DELAY-1][SHORT_AT]);

  always_comb begin
    next_record = current;
    next_valid = 1'b0;
    next_step = '0;
    if (arriving) begin
      next_record = arriving_short ? record[0] : record[DELAY-1];
      next_valid = 1'b1;
    end else if (step_valid && step != current_length - 4'd1) begin
      next_valid = 1'b1;
      next_step = step + 4'd1;
    end
  end

  assign next_index_field = next_record[8:0];
  assign next_set = next_record[SET_KNOWN_AT] ? next_record[SET_AT +: 3] : pass_set;

  always_comb begin
    if (packed_layout())
      next_address = 6'({next_set, 3'b000}) + 6'(next_step);
    else if (next_step < 4'(REBUILD))
      next_address = 6'(next_step);
    else
      next_address = 6'(channel_words()) + 6'(next_set) * 6'(SET_WORDS) + 6'(next_step) - 6'(REBUILD);
  end

  // channel words meet only zero means in pass 0 and only discarded rebuilds after the last
  // vector, so they are not read there. with 10 lanes every word also carries set words.
  logic next_mean_zero;
  logic next_read;

  assign next_mean_zero = next_record[PASS_AT +: 2] == 2'd0 || next_index_field > 9'd255;
  assign next_read = next_valid && (packed_layout() || next_step >= 4'(REBUILD) || !next_mean_zero);

  // the set of a pass that started on its priors must have arrived by its first set word.
  always_ff @(posedge clk) begin
    if (!rst && next_valid && next_step >= 4'(REBUILD))
      assert (next_record[SET_KNOWN_AT] || pass_set_known);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
      coef_rd_en <= 1'b0;
      coef_load <= 1'b0;
      smp_rd_en <= 1'b0;
    end else begin
      step_valid <= next_valid;
      coef_rd_en <= next_read;
      coef_load <= coef_rd_en;
      smp_rd_en <= next_valid && next_step == 4'd3 && next_index_field <= 9'd255;
    end
  end

  always_ff @(posedge clk) begin
    current <= next_record;
    step <= next_step;
    coef_rd_addr <= next_address;
    coef_rd_bank <= next_record[BANK_AT];
    coef_sel <= coef_rd_bank;
    smp_rd_slot <= next_record[SAMPLE_AT +: 2];
    smp_rd_addr <= next_index_field[7:0];
  end

  assign step_first = current_index == 9'd0;
  assign step_rebuild = current_index <= 9'd255;
  assign step_filter = current_index >= 9'd2;
  assign step_mean_zero = current[PASS_AT +: 2] == 2'd0 || current_index > 9'd255;
  assign step_last = current_index == 9'd257;
  assign step_tag = current[TAG_AT +: 8];
  assign step_pass = current[PASS_AT +: 2];
  assign step_mod = current[MOD_AT +: 2];

  // the pass has read its last vector once the sample read of y(255) is at the macros.
  logic last_read;
  logic last_loop;
  logic [1:0] last_pass;

  assign last_read = smp_rd_en && current_index == 9'd255;
  assign last_loop = current[LOOP_AT];
  assign last_pass = current[PASS_AT +: 2];

  // block entry
  logic       entry_valid;
  logic [1:0] entry_sample;
  logic       entry_loop;

  assign entry_sample = pending_valid ? pending_slot : done_slot;
  assign entry_loop = occupied[0];
  assign entry_valid = (pending_valid || done_valid) && occupied != 2'b11;

  // readiness order
  logic [1:0] becomes_ready;

  always_comb begin
    becomes_ready = '0;
    if (entry_valid)
      becomes_ready[entry_loop] = 1'b1;
    if (pri_done_valid && wait_valid[pri_done_slot])
      becomes_ready[pri_done_slot] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      occupied <= '0;
      set_known <= '0;
      older <= 1'b0;
      number <= '0;
      pending_valid <= 1'b0;
      release_valid <= 1'b0;
      for (int loop = 0; loop < 2; loop++)
        state[loop] <= READY;
    end else begin
      release_valid <= 1'b0;

      if (done_valid && !entry_valid) begin
        pending_valid <= 1'b1;
        pending_slot <= done_slot;
      end else if (done_valid && pending_valid) begin
        pending_slot <= done_slot;
      end else if (entry_valid) begin
        pending_valid <= 1'b0;
      end

      if (entry_valid) begin
        occupied[entry_loop] <= 1'b1;
        state[entry_loop] <= READY;
        next_pass[entry_loop] <= 2'd0;
        set[entry_loop] <= set_of(13'd4096, slot_thresh[91 * entry_sample +: 91]);
        set_known[entry_loop] <= 1'b1;
        number <= number + 6'd1;
      end

      if (pri_done_valid && wait_valid[pri_done_slot])
        state[pri_done_slot] <= READY;

      if (start_pass)
        state[choice] <= RUNNING;

      if (pri_v_valid) begin
        set[pri_v_slot] <= arriving_set;
        set_known[pri_v_slot] <= 1'b1;
      end

      if (last_read) begin
        if (last_pass == 2'd2) begin
          occupied[last_loop] <= 1'b0;
          release_valid <= 1'b1;
        end else begin
          state[last_loop] <= WAITING;
          next_pass[last_loop] <= last_pass + 2'd1;
          set_known[last_loop] <= 1'b0;
        end
      end

      if (becomes_ready == 2'b11)
        older <= !entry_loop;
      else if (becomes_ready[0])
        older <= ready[1] && !(start_pass && choice) ? 1'b1 : 1'b0;
      else if (becomes_ready[1])
        older <= ready[0] && !(start_pass && !choice) ? 1'b0 : 1'b1;
    end
  end

  for (genvar loop = 0; loop < 2; loop++) begin : entry
    logic entry_enable;
    logic entry_clk;

    assign entry_enable = ~rst & entry_valid & (entry_loop == 1'(loop));

    eq_clock_gate entry_gate (
      .clk     (clk),
      .enable  (entry_enable),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      sample_slot[loop] <= entry_sample;
      tag[loop] <= {cfg_epoch, number};
    end
  end

  always_ff @(posedge clk) begin
    if (last_read)
      release_slot <= sample_slot[last_loop];
  end

  // variance reading of the latest turbo pass whose set is fixed
  // the reading and its count survive a core reset alone, like the active bank and the epoch, so that
  // software never sees the count go back
  // power_on is the reset of this group, so it alone opens the gate during a core reset
  logic reading_enable;
  logic reading_clk;

  assign reading_enable = power_on | (~rst & pri_v_valid);

  eq_clock_gate reading_gate (
    .clk     (clk),
    .enable  (reading_enable),
    .scan_en (scan_en),
    .gclk    (reading_clk)
  );

  always_ff @(posedge reading_clk) begin
    if (rst) begin
      hold_variance <= '0;
      hold_set <= '0;
      hold_pass <= '0;
      hold_count <= '0;
    end else begin
      hold_variance <= pri_done_v;
      hold_set <= arriving_set;
      hold_pass <= next_pass[pri_v_slot];
      hold_count <= hold_count + 8'd1;
    end
  end

  // bank swap between passes
  assign swap_idle = !pass_active && record_valid == '0 && !step_valid && !start_pass;

  always_ff @(posedge clk) begin
    if (rst) begin
      swap_apply <= 1'b0;
      swap_hold <= '0;
    end else begin
      swap_apply <= swap_pending && swap_idle && swap_hold == 2'd0 && !swap_apply;
      if (swap_apply)
        swap_hold <= 2'd3;
      else if (swap_hold != 2'd0)
        swap_hold <= swap_hold - 2'd1;
    end
  end

  // unit clock enables
  logic [1:0] drain;

  always_ff @(posedge clk) begin
    if (rst)
      drain <= '0;
    else if (x_valid)
      drain <= 2'd3;
    else if (drain != 2'd0)
      drain <= drain - 2'd1;
  end

  assign engine_busy = pass_active || record_valid != '0 || step_valid || in_flight != 3'd0 ||
                       drain != 2'd0;

endmodule
