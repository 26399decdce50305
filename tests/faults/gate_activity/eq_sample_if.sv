module eq_sample_if (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_async_n,
  input  logic         scan_en,

  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic [95:0]  smp_data,
  input  logic         smp_last,

  input  logic         cfg_valid,
  input  logic         cfg_enable,
  input  logic [1:0]   cfg_mod,
  input  logic [90:0]  cfg_thresh,

  input  logic         release_valid,
  input  logic [1:0]   release_slot,

  input  logic         rd_en,
  input  logic [1:0]   rd_slot,
  input  logic [7:0]   rd_addr,
  output logic [95:0]  rd_data,

  output logic         done_valid,
  output logic [1:0]   done_slot,
  output logic [5:0]   slot_mod,
  output logic [272:0] slot_thresh,
  output logic         evt_smp_framing
);

  logic        in_valid;
  logic [95:0] in_data;
  logic        in_last;

  logic [7:0]  count;
  logic        dropping;
  logic [1:0]  fill_slot;
  logic [2:0]  held;

  // edge registers
  always_ff @(posedge clk) begin
    if (rst)
      in_valid <= 1'b0;
    else
      in_valid <= smp_valid & smp_ready;
  end

  logic input_enable;
  logic input_clk;

  assign input_enable = smp_valid & smp_ready;

  eq_clock_gate input_gate (
    .clk     (clk),
    .enable  (input_enable | 1'b1),
    .scan_en (scan_en),
    .gclk    (input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_data <= smp_data;
    in_last <= smp_last;
  end

  // framing
  logic       at_end;
  logic       framed;
  logic       good;
  logic       bad;
  logic [1:0] first_free;
  logic [1:0] write_slot;

  assign at_end = (count == 8'd255);
  assign framed = (in_last == at_end);
  assign good = in_valid & ~dropping & framed;
  assign bad = in_valid & ~dropping & ~framed;

  always_comb begin
    if (!held[0])
      first_free = 2'd0;
    else if (!held[1])
      first_free = 2'd1;
    else
      first_free = 2'd2;
  end

  assign write_slot = (count == 8'd0) ? first_free : fill_slot;

  logic [7:0] count_next;
  logic       dropping_next;
  logic [2:0] held_next;
  logic [2:0] close_mask;
  logic [2:0] release_mask;

  always_comb begin
    count_next = count;
    dropping_next = dropping;
    if (in_valid) begin
      if (dropping) begin
        if (in_last)
          dropping_next = 1'b0;
      end else if (good) begin
        count_next = count + 8'd1;
      end else begin
        count_next = 8'd0;
        dropping_next = at_end;
      end
    end
  end

  always_comb begin
    close_mask = 3'b000;
    release_mask = 3'b000;
    if (good && at_end)
      close_mask[write_slot] = 1'b1;
    if (release_valid)
      release_mask[release_slot] = 1'b1;
  end

  assign held_next = (held & ~release_mask) | close_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 8'd0;
      dropping <= 1'b0;
      fill_slot <= 2'd0;
      held <= 3'b000;
      done_valid <= 1'b0;
      done_slot <= 2'd0;
      evt_smp_framing <= 1'b0;
    end else begin
      count <= count_next;
      dropping <= dropping_next;
      held <= held_next;
      if (good && count == 8'd0)
        fill_slot <= first_free;
      done_valid <= good & at_end;
      done_slot <= write_slot;
      evt_smp_framing <= bad;
    end
  end

  // configuration copy at the first vector
  for (genvar s = 0; s < 3; s++) begin : copy
    logic copy_enable;
    logic copy_clk;

    assign copy_enable = (good & (count == 8'd0) & (first_free == 2'(s))) | rst;

    eq_clock_gate copy_gate (
      .clk     (clk),
      .enable  (copy_enable),
      .scan_en (scan_en),
      .gclk    (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      if (rst) begin
        slot_mod[2*s +: 2] <= 2'd0;
        slot_thresh[91*s +: 91] <= '0;
      end else begin
        slot_mod[2*s +: 2] <= cfg_mod;
        slot_thresh[91*s +: 91] <= cfg_thresh;
      end
    end
  end

  // ready
  // the smp_valid and smp_last term drops ready in the cycle in which the last free slot
  // closes, because a vector taken at that edge would have no slot
  logic [1:0] free_count;
  logic       last_free;
  logic       closing;
  logic       ready_next;

  assign free_count = {1'b0, ~held_next[0]} + {1'b0, ~held_next[1]} + {1'b0, ~held_next[2]};
  assign last_free = (free_count == 2'd1) & (count_next == 8'd255) & ~dropping_next;
  assign closing = smp_valid & smp_ready & smp_last & last_free;
  assign ready_next = ~rst & cfg_valid & cfg_enable & (free_count != 2'd0) & ~closing;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n)
      smp_ready <= 1'b0;
    else
      smp_ready <= ready_next;
  end

  // sample macros, antennas 0 and 1 in the low macro of a slot
  logic [2:0]  read_slot_q;
  logic [63:0] low_data [3];
  logic [63:0] high_data [3];

  for (genvar s = 0; s < 3; s++) begin : slot
    logic       write;
    logic       ce;
    logic [7:0] addr;

    assign write = good & (write_slot == s);
    assign ce = write | (rd_en & (rd_slot == s));
    assign addr = write ? count : rd_addr;

    eq_sram_256x64 low (
      .clk   (clk),
      .ce    (ce),
      .we    (write),
      .addr  (addr),
      .wdata ({16'd0, in_data[47:0]}),
      .rdata (low_data[s])
    );

    eq_sram_256x64 high (
      .clk   (clk),
      .ce    (ce),
      .we    (write),
      .addr  (addr),
      .wdata ({16'd0, in_data[95:48]}),
      .rdata (high_data[s])
    );
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++)
      read_slot_q[s] <= rd_en & (rd_slot == 2'(s));
  end

  always_comb begin
    rd_data = '0;
    for (int s = 0; s < 3; s++) begin
      if (read_slot_q[s])
        rd_data = rd_data | {high_data[s][47:0], low_data[s][47:0]};
    end
  end

endmodule
