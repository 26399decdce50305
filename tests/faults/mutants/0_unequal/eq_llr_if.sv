module eq_llr_if
  import eq_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_async_n,
  input  logic         scan_en,

  input  logic         pri_valid,
  output logic         pri_ready,
  input  logic [191:0] pri_llr,
  input  logic [7:0]   pri_tag,
  input  logic         pri_last,

  output logic         ext_valid,
  input  logic         ext_ready,
  output logic [191:0] ext_llr,
  output logic [7:0]   ext_tag,
  output logic [1:0]   ext_pass,
  output logic         ext_last,

  input  logic [1:0]   wait_valid,
  input  logic [15:0]  wait_tag,
  input  logic [3:0]   wait_mod,

  output logic         pri_done_valid,
  output logic         pri_done_slot,
  output logic         pri_v_valid,
  output logic         pri_v_slot,
  output logic [12:0]  pri_done_v,

  input  logic         rd_en,
  input  logic         rd_second,
  input  logic         rd_slot,
  input  logic [7:0]   rd_addr,
  output logic [191:0] rd_data,

  input  logic         x_valid,
  input  logic [191:0] x_llr,
  input  logic [7:0]   x_tag,
  input  logic [1:0]   x_pass,
  input  logic         x_last,

  output logic [3:0]   fifo_free,
  output logic         evt_pri_framing,
  output logic         evt_tag_drop
);

  // prior edge registers
  logic         in_valid;
  logic [191:0] in_llr;
  logic [7:0]   in_tag;
  logic         in_last;

  // the write-side mapper takes two cycles a vector, so ready drops for one cycle after
  // every transfer
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n)
      pri_ready <= 1'b0;
    else
      pri_ready <= ~rst & ~(pri_valid & pri_ready);
  end

  always_ff @(posedge clk) begin
    if (rst)
      in_valid <= 1'b0;
    else
      in_valid <= pri_valid & pri_ready;
  end

  // the edge register loads whenever ready is high, so that pri_valid stays out of the enable
  // of its 200 flops. in_valid tells a transfer from an idle cycle, and the cycle after a
  // transfer keeps the vector because ready is then low.
  logic input_clk;

  eq_clock_gate input_gate (
    .clk     (clk),
    .enable  (pri_ready),
    .scan_en (scan_en),
    .gclk    (input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_llr <= pri_llr;
    in_tag <= pri_tag;
    in_last <= pri_last;
  end

  // tag check against the waiting slots
  // a slot stops matching after its 256th vector until its wait ends, so that a surplus vector
  // with the same tag is dropped instead of overwriting address 0
  // packed, because each entry is written on its own gated clock
  logic [1:0][7:0] count;
  logic [1:0] complete;
  logic [1:0] match;
  logic       hit;
  logic       slot;
  logic       at_end;

  for (genvar l = 0; l < 2; l++) begin : check
    assign match[l] = in_valid & wait_valid[l] & ~complete[l] & (in_tag == wait_tag[8*l +: 8]);
  end

  assign hit = |match;
  assign slot = match[1];
  assign at_end = (count[slot] == 8'd255);

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (rst || !wait_valid[l])
        complete[l] <= 1'b0;
      else if (match[l] && count[l] == 8'd255)
        complete[l] <= 1'b1;
    end
  end

  // the clear of a slot that is not waiting opens the gate only while the count is not yet 0,
  // so that the gate stays closed on an idle block
  for (genvar l = 0; l < 2; l++) begin : counter
    logic count_enable;
    logic count_clk;

    assign count_enable = match[l] | rst | (~wait_valid[l] & (count[l] != 8'd0));

    eq_clock_gate count_gate (
      .clk     (clk),
      .enable  (count_enable),
      .scan_en (scan_en),
      .gclk    (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (rst || !wait_valid[l])
        count[l] <= 8'd0;
      else
        count[l] <= count[l] + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pri_done_valid <= 1'b0;
      pri_done_slot <= 1'b0;
      evt_pri_framing <= 1'b0;
      evt_tag_drop <= 1'b0;
    end else begin
      pri_done_valid <= hit & at_end;
      pri_done_slot <= slot;
      evt_pri_framing <= hit & (in_last != at_end);
      evt_tag_drop <= in_valid & ~hit;
    end
  end

  // prior macros, 64 LLR bits each
  logic [1:0]   read_slot_q;
  logic [191:0] slot_data [2];

  // the read-side mapper takes bits 95:0 of the first read of a vector and bits 191:96 of the
  // second, so each read enables only the macros that hold its half
  for (genvar l = 0; l < 2; l++) begin : prior
    logic       write;
    logic       read;
    logic [7:0] addr;

    assign write = match[l];
    assign read = rd_en & (rd_slot == l);
    assign addr = write ? count[l] : rd_addr;

    for (genvar m = 0; m < 3; m++) begin : macro
      localparam bit IN_FIRST = 64 * m < 96;
      localparam bit IN_SECOND = 64 * m + 63 >= 96;

      logic ce;

      assign ce = write | (read & (rd_second ? IN_SECOND : IN_FIRST));

      eq_sram_256x64 ram (
        .clk   (clk),
        .ce    (ce),
        .we    (write),
        .addr  (addr),
        .wdata (in_llr[64*m +: 64]),
        .rdata (slot_data[l][64*m +: 64])
      );
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++)
      read_slot_q[l] <= rd_en & (rd_slot == 1'(l));
  end

  always_comb begin
    rd_data = '0;
    for (int l = 0; l < 2; l++) begin
      if (read_slot_q[l])
        rd_data = rd_data | slot_data[l];
    end
  end

  // write-side soft mapper
  localparam int SIDE_BITS = $clog2(MAPPER_LATENCY + 1);

  logic [SIDE_BITS-1:0] side_write;
  logic [SIDE_BITS-1:0] side_read;
  logic                 map_valid;
  logic [111:0]         map_mean;
  logic [17:0]          map_var;
  logic [1:0]           in_mod;
  logic                 mapper_busy;

  logic       second_half;
  logic [1:0] first_mod;

  always_ff @(posedge clk) begin
    if (rst)
      second_half <= 1'b0;
    else
      second_half <= hit;
  end

  always_ff @(posedge clk) begin
    if (hit)
      first_mod <= wait_mod[2*slot +: 2];
  end

  assign in_mod = second_half ? first_mod : wait_mod[2*slot +: 2];

  // the gate stays open one edge past the last output so that out_valid is cleared
  assign mapper_busy = hit | second_half | (side_write != side_read) | map_valid | rst;

  eq_soft_mapper #(
    .STREAMS_PER_CYCLE (WRITE_STREAMS)
  ) mapper (
    .clk         (clk),
    .unit_enable (mapper_busy),
    .scan_en     (scan_en),
    .rst         (rst),
    .in_valid    (hit | second_half),
    .in_mod      (in_mod),
    .in_llr      (in_llr),
    .out_valid   (map_valid),
    .out_mean    (map_mean),
    .out_var     (map_var)
  );

  // slot, last flag and modulation wait here for the variance of their vector
  logic [3:0] side_entry [2**SIDE_BITS];
  logic [3:0] side_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      side_write <= '0;
      side_read <= '0;
    end else begin
      if (hit)
        side_write <= side_write + 1'b1;
      if (map_valid)
        side_read <= side_read + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (hit)
      side_entry[side_write] <= {in_mod, at_end, slot};
  end

  assign side_head = side_entry[side_read];

  // the mapper output and its side entry are registered first, so that the side queue
  // read stays out of the accumulate add
  logic        var_valid;
  logic [17:0] var_value;
  logic [3:0]  var_head;

  always_ff @(posedge clk) begin
    if (rst)
      var_valid <= 1'b0;
    else
      var_valid <= map_valid;
    var_value <= map_var;
    var_head <= side_head;
  end

  // variance sum per slot
  // packed, because each entry is written on its own gated clock
  logic [1:0][25:0] sum;
  logic [25:0] sum_next;
  logic [25:0] total;
  logic        total_valid;
  logic        total_slot;
  logic [1:0]  total_mod;

  assign sum_next = sum[var_head[0]] + {8'd0, var_value};

  always_ff @(posedge clk) begin
    if (rst)
      total_valid <= 1'b0;
    else
      total_valid <= var_valid & var_head[1];
  end

  for (genvar l = 0; l < 2; l++) begin : accumulator
    logic sum_enable;
    logic sum_clk;

    assign sum_enable = (var_valid & (var_head[0] == 1'(l))) | rst;

    eq_clock_gate sum_gate (
      .clk     (clk),
      .enable  (sum_enable),
      .scan_en (scan_en),
      .gclk    (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      if (rst)
        sum[l] <= 26'd0;
      else
        sum[l] <= var_head[1] ? 26'd0 : sum_next;
    end
  end

  logic total_enable;
  logic total_clk;

  assign total_enable = var_valid & var_head[1];

  eq_clock_gate total_gate (
    .clk     (clk),
    .enable  (total_enable),
    .scan_en (scan_en),
    .gclk    (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total <= sum_next;
    total_slot <= var_head[0];
    total_mod <= var_head[3:2];
  end

  // normalized variance
  // N_kb is 3 * {0x11111, 0x4104, 0x1010}, so the product is a sum of shifted copies of
  // 3 * (S >> 10), added over two stages
  logic        triple_valid;
  logic        triple_slot;
  logic [1:0]  triple_mod;
  logic [17:0] triple;

  always_ff @(posedge clk) begin
    if (rst)
      triple_valid <= 1'b0;
    else
      triple_valid <= total_valid;
    triple <= {2'd0, total[25:10]} + {1'b0, total[25:10], 1'b0};
    triple_slot <= total_slot;
    triple_mod <= total_mod;
  end

  logic [34:0] term [5];

  always_comb begin
    for (int i = 0; i < 5; i++)
      term[i] = '0;
    case (triple_mod)
      2'd0: begin
        term[0] = {17'd0, triple};
        term[1] = {13'd0, triple, 4'd0};
        term[2] = {9'd0, triple, 8'd0};
        term[3] = {5'd0, triple, 12'd0};
        term[4] = {1'd0, triple, 16'd0};
      end
      2'd1: begin
        term[0] = {15'd0, triple, 2'd0};
        term[1] = {9'd0, triple, 8'd0};
        term[2] = {3'd0, triple, 14'd0};
      end
      default: begin
        term[0] = {13'd0, triple, 4'd0};
        term[1] = {5'd0, triple, 12'd0};
      end
    endcase
  end

  logic        part_valid;
  logic        part_slot;
  logic [34:0] part_low;
  logic [34:0] part_high;
  logic [34:0] product;

  always_ff @(posedge clk) begin
    if (rst)
      part_valid <= 1'b0;
    else
      part_valid <= triple_valid;
    part_low <= ((term[0] + term[1]) | 35'd65536) + term[2];
    part_high <= term[3] + term[4];
    part_slot <= triple_slot;
  end

  assign product = part_low + part_high;

  always_ff @(posedge clk) begin
    if (rst)
      pri_v_valid <= 1'b0;
    else
      pri_v_valid <= part_valid;
  end

  logic variance_enable;
  logic variance_clk;

  assign variance_enable = part_valid | rst;

  eq_clock_gate variance_gate (
    .clk     (clk),
    .enable  (variance_enable),
    .scan_en (scan_en),
    .gclk    (variance_clk)
  );

  always_ff @(posedge variance_clk) begin
    if (rst) begin
      pri_v_slot <= 1'b0;
      pri_done_v <= 13'd0;
    end else begin
      pri_v_slot <= part_slot;
      pri_done_v <= (product[34:29] != 6'd0) ? 13'd8191 : product[28:16];
    end
  end

  // extrinsic FIFO and output register
  // ext_ready goes straight into the load logic of the output register, because a registered
  // copy would repeat a vector that the decoder has already taken
  localparam int DEPTH = EXT_FIFO_DEPTH;
  localparam int PTR_BITS = $clog2(DEPTH);

  // packed, because each entry is written on its own gated clock
  logic [DEPTH-1:0][202:0] fifo_entry;
  logic [PTR_BITS-1:0] fifo_write;
  logic [PTR_BITS-1:0] fifo_read;
  logic [3:0]          fifo_count;
  logic                fifo_empty;
  logic                load;
  logic [202:0]        x_word;
  logic [202:0]        next_word;

  assign x_word = {x_last, x_pass, x_tag, x_llr};
  assign fifo_empty = (fifo_count == 4'd0);
  assign load = ~ext_valid | ext_ready;
  assign next_word = fifo_empty ? x_word : fifo_entry[fifo_read];

  // the pointer and count updates are formed for both values of load ahead of it, so that
  // ext_ready passes one select on its way to these flops
  logic [PTR_BITS-1:0] read_stay;
  logic [PTR_BITS-1:0] read_load;
  logic [PTR_BITS-1:0] write_stay;
  logic [PTR_BITS-1:0] write_load;
  logic [3:0]          count_stay;
  logic [3:0]          count_load;
  logic [3:0]          free_stay;
  logic [3:0]          free_load;
  logic [PTR_BITS-1:0] read_next;
  logic [PTR_BITS-1:0] write_next;
  logic [3:0]          count_next_sel;
  logic [3:0]          free_next;

  function automatic logic [PTR_BITS-1:0] advance(input logic [PTR_BITS-1:0] pointer);
    return (pointer == PTR_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // load low: nothing leaves; x_valid writes an entry
  assign read_stay  = fifo_read;
  assign write_stay = x_valid ? advance(fifo_write) : fifo_write;
  assign count_stay = fifo_count + {3'd0, x_valid};
  // load high: the head leaves if there is one; x_valid writes an entry unless it passes
  // straight through an empty FIFO
  assign read_load  = fifo_empty ? fifo_read : advance(fifo_read);
  assign write_load = (x_valid & ~fifo_empty) ? advance(fifo_write) : fifo_write;
  assign count_load = fifo_empty ? fifo_count : fifo_count + {3'd0, x_valid} - 4'd1;
  assign free_stay  = 4'(DEPTH) - count_stay;
  assign free_load  = 4'(DEPTH) - count_load;

  eq_late_select #(.WIDTH(2 * PTR_BITS + 8)) count_select (
    .sel       (load),
    .when_high ({read_load, write_load, count_load, free_load}),
    .when_low  ({read_stay, write_stay, count_stay, free_stay}),
    .out       ({read_next, write_next, count_next_sel, free_next})
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= 4'd0;
      fifo_free <= 4'(DEPTH);
    end else begin
      fifo_write <= write_next;
      fifo_read <= read_next;
      fifo_count <= count_next_sel;
      fifo_free <= free_next;
    end
  end

  // every vector is written at the write pointer, and only the pointer follows a push, so that
  // ext_ready stays out of the enable of the FIFO's 200 flops. a vector that passes straight
  // through leaves its copy in a free entry, which the next push overwrites.
  for (genvar e = 0; e < DEPTH; e++) begin : entry
    logic entry_enable;
    logic entry_clk;

    assign entry_enable = x_valid & (fifo_write == PTR_BITS'(e));

    eq_clock_gate entry_gate (
      .clk     (clk),
      .enable  (entry_enable),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk)
      fifo_entry[e] <= x_word;
  end

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n)
      ext_valid <= 1'b0;
    else if (rst)
      ext_valid <= 1'b0;
    else if (load)
      ext_valid <= ~fifo_empty | x_valid;
  end

  // both outcomes are formed without ext_ready, which then only selects between them in front
  // of the output flops. The flops hold the inverted word: the scan flops have only an inverted
  // output, so the ports are then driven without an inverter.
  logic         have_word;
  logic [202:0] word_now;
  logic [202:0] word_taken;
  logic [202:0] word_kept;
  logic [202:0] word_next;
  logic [202:0] word_held_n;

  assign have_word = x_valid | ~fifo_empty;
  assign word_now = {ext_last, ext_pass, ext_tag, ext_llr};
  assign word_taken = rst ? '0 : have_word ? next_word : word_now;
  assign word_kept = rst ? '0 : (have_word & ~ext_valid) ? next_word : word_now;

  eq_late_select #(.WIDTH(203)) output_select (
    .sel       (ext_ready),
    .when_high (word_taken),
    .when_low  (word_kept),
    .out       (word_next)
  );

  always_ff @(posedge clk) begin
    word_held_n <= ~word_next;
  end

  assign {ext_last, ext_pass, ext_tag, ext_llr} = ~word_held_n;

endmodule
