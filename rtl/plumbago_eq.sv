module plumbago_eq
  import eq_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic [95:0]  smp_data,
  input  logic         smp_last,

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

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_irq,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // chains are stitched at synthesis
  assign scan_out = 16'd0;

  // core reset
  logic       core_rst_async_n;
  logic       core_rst;
  logic [2:0] core_rst_count;

  eq_reset_sync core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_async_n)
  );

  // the internal reset is held 8 cycles past the synchronizer so that gated units see reset edges
  always_ff @(posedge core_clk) begin
    if (!core_rst_async_n) begin
      core_rst_count <= 3'd0;
      core_rst <= 1'b1;
    end else begin
      if (core_rst_count != 3'd7)
        core_rst_count <= core_rst_count + 3'd1;
      core_rst <= (core_rst_count != 3'd7);
    end
  end

  // fabric reset
  logic fabric_rst_async_n;
  logic fabric_rst;

  eq_reset_sync fabric_reset_sync (
    .clk       (fabric_clk),
    .rst_in_n  (fabric_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (fabric_rst_async_n)
  );

  assign fabric_rst = ~fabric_rst_async_n;

  // register file and handshakes
  logic         cmd_req;
  logic [1:0]   cmd_type;
  logic         cmd_enable;
  logic [1:0]   cmd_mod;
  logic [90:0]  cmd_thresh;
  logic [1:0]   cmd_epoch;
  logic         cmd_bank;
  logic [5:0]   cmd_addr;
  logic [255:0] cmd_word;
  logic         cmd_ack;
  logic         cmd_error;
  logic         sts_req;
  logic         sts_bank;
  logic         sts_pending;
  logic [1:0]   sts_epoch;
  logic [2:0]   sts_events;
  logic [12:0]  sts_variance;
  logic [2:0]   sts_set;
  logic [1:0]   sts_pass;
  logic [7:0]   sts_count;
  logic         sts_ack;
  logic         cfg_needed;
  logic         core_hold;

  eq_ahb_regs regs (
    .clk           (fabric_clk),
    .rst           (fabric_rst),
    .rst_async_n   (fabric_rst_async_n),
    .scan_en       (scan_en),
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
    .cmd_req       (cmd_req),
    .cmd_type      (cmd_type),
    .cmd_enable    (cmd_enable),
    .cmd_mod       (cmd_mod),
    .cmd_thresh    (cmd_thresh),
    .cmd_epoch     (cmd_epoch),
    .cmd_bank      (cmd_bank),
    .cmd_addr      (cmd_addr),
    .cmd_word      (cmd_word),
    .cmd_ack       (cmd_ack),
    .cmd_error     (cmd_error),
    .sts_req       (sts_req),
    .sts_bank      (sts_bank),
    .sts_pending   (sts_pending),
    .sts_epoch     (sts_epoch),
    .sts_events    (sts_events),
    .sts_variance  (sts_variance),
    .sts_set       (sts_set),
    .sts_pass      (sts_pass),
    .sts_count     (sts_count),
    .sts_ack       (sts_ack),
    .cfg_needed    (cfg_needed),
    .core_hold     (core_hold),
    .core_rst      (core_rst)
  );

  logic         cfg_valid;
  logic         cfg_enable;
  logic [1:0]   cfg_mod;
  logic [90:0]  cfg_thresh;
  logic [1:0]   cfg_epoch;
  logic         active_bank;
  logic         swap_pending;
  logic         swap_apply;
  logic         coef_we;
  logic [5:0]   coef_addr;
  logic [255:0] coef_wdata;
  logic         coef_gate;
  logic         evt_smp_framing;
  logic         evt_pri_framing;
  logic         evt_tag_drop;
  logic [12:0]  hold_variance;
  logic [2:0]   hold_set;
  logic [1:0]   hold_pass;
  logic [7:0]   hold_count;
  logic         power_on;

  eq_core_cfg core_cfg (
    .clk          (core_clk),
    .rst          (core_rst),
    .fabric_rst   (fabric_rst),
    .scan_en      (scan_en),
    .cmd_req      (cmd_req),
    .cmd_type     (cmd_type),
    .cmd_enable   (cmd_enable),
    .cmd_mod      (cmd_mod),
    .cmd_thresh   (cmd_thresh),
    .cmd_epoch    (cmd_epoch),
    .cmd_bank     (cmd_bank),
    .cmd_addr     (cmd_addr),
    .cmd_word     (cmd_word),
    .cmd_ack      (cmd_ack),
    .cmd_error    (cmd_error),
    .sts_req      (sts_req),
    .sts_bank     (sts_bank),
    .sts_pending  (sts_pending),
    .sts_epoch    (sts_epoch),
    .sts_events   (sts_events),
    .sts_variance (sts_variance),
    .sts_set      (sts_set),
    .sts_pass     (sts_pass),
    .sts_count    (sts_count),
    .sts_ack      (sts_ack),
    .cfg_needed   (cfg_needed),
    .core_hold    (core_hold),
    .power_on     (power_on),
    .swap_apply   (swap_apply),
    .evt          ({evt_tag_drop, evt_pri_framing, evt_smp_framing}),
    .hold_variance (hold_variance),
    .hold_set     (hold_set),
    .hold_pass    (hold_pass),
    .hold_count   (hold_count),
    .cfg_valid    (cfg_valid),
    .cfg_enable   (cfg_enable),
    .cfg_mod      (cfg_mod),
    .cfg_thresh   (cfg_thresh),
    .cfg_epoch    (cfg_epoch),
    .active_bank  (active_bank),
    .swap_pending (swap_pending),
    .coef_we      (coef_we),
    .coef_addr    (coef_addr),
    .coef_wdata   (coef_wdata),
    .coef_gate    (coef_gate)
  );

  // sequencer
  logic         done_valid;
  logic [1:0]   done_slot;
  logic [5:0]   slot_mod;
  logic [272:0] slot_thresh;
  logic         release_valid;
  logic [1:0]   release_slot;
  logic         smp_rd_en;
  logic [1:0]   smp_rd_slot;
  logic [7:0]   smp_rd_addr;
  logic [95:0]  smp_rd_data;
  logic         pri_done_valid;
  logic         pri_done_slot;
  logic         pri_v_valid;
  logic         pri_v_slot;
  logic [12:0]  pri_done_v;
  logic [3:0]   fifo_free;
  logic [1:0]   wait_valid;
  logic [15:0]  wait_tag;
  logic [3:0]   wait_mod;
  logic         pri_rd_en;
  logic         pri_rd_second;
  logic         pri_rd_slot;
  logic [7:0]   pri_rd_addr;
  logic [191:0] pri_rd_data;
  logic         map_valid;
  logic [1:0]   map_mod;
  logic         x_valid;
  logic [191:0] x_llr;
  logic [7:0]   x_tag;
  logic [1:0]   x_pass;
  logic         x_last;
  logic         coef_rd_en;
  logic [5:0]   coef_rd_addr;
  logic         coef_rd_bank;
  logic         coef_sel;
  logic         coef_load;
  logic         step_valid;
  logic [3:0]   step;
  logic         step_first;
  logic         step_rebuild;
  logic         step_filter;
  logic         step_mean_zero;
  logic         step_last;
  logic [7:0]   step_tag;
  logic [1:0]   step_pass;
  logic [1:0]   step_mod;
  logic         engine_busy;

  eq_sequencer sequencer (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .cfg_epoch      (cfg_epoch),
    .active_bank    (active_bank),
    .swap_pending   (swap_pending),
    .swap_apply     (swap_apply),
    .done_valid     (done_valid),
    .done_slot      (done_slot),
    .slot_mod       (slot_mod),
    .slot_thresh    (slot_thresh),
    .release_valid  (release_valid),
    .release_slot   (release_slot),
    .smp_rd_en      (smp_rd_en),
    .smp_rd_slot    (smp_rd_slot),
    .smp_rd_addr    (smp_rd_addr),
    .pri_done_valid (pri_done_valid),
    .pri_done_slot  (pri_done_slot),
    .pri_v_valid    (pri_v_valid),
    .pri_v_slot     (pri_v_slot),
    .pri_done_v     (pri_done_v),
    .fifo_free      (fifo_free),
    .wait_valid     (wait_valid),
    .wait_tag       (wait_tag),
    .wait_mod       (wait_mod),
    .pri_rd_en      (pri_rd_en),
    .pri_rd_second  (pri_rd_second),
    .pri_rd_slot    (pri_rd_slot),
    .pri_rd_addr    (pri_rd_addr),
    .map_valid      (map_valid),
    .map_mod        (map_mod),
    .x_valid        (x_valid),
    .coef_rd_en     (coef_rd_en),
    .coef_rd_addr   (coef_rd_addr),
    .coef_rd_bank   (coef_rd_bank),
    .coef_sel       (coef_sel),
    .coef_load      (coef_load),
    .step_valid     (step_valid),
    .step           (step),
    .step_first     (step_first),
    .step_rebuild   (step_rebuild),
    .step_filter    (step_filter),
    .step_mean_zero (step_mean_zero),
    .step_last      (step_last),
    .step_tag       (step_tag),
    .step_pass      (step_pass),
    .step_mod       (step_mod),
    .engine_busy    (engine_busy),
    .power_on       (power_on),
    .hold_variance  (hold_variance),
    .hold_set       (hold_set),
    .hold_pass      (hold_pass),
    .hold_count     (hold_count)
  );

  // stream interfaces
  eq_sample_if sample_if (
    .clk             (core_clk),
    .rst             (core_rst),
    .rst_async_n     (core_rst_async_n),
    .scan_en         (scan_en),
    .smp_valid       (smp_valid),
    .smp_ready       (smp_ready),
    .smp_data        (smp_data),
    .smp_last        (smp_last),
    .cfg_valid       (cfg_valid),
    .cfg_enable      (cfg_enable),
    .cfg_mod         (cfg_mod),
    .cfg_thresh      (cfg_thresh),
    .release_valid   (release_valid),
    .release_slot    (release_slot),
    .rd_en           (smp_rd_en),
    .rd_slot         (smp_rd_slot),
    .rd_addr         (smp_rd_addr),
    .rd_data         (smp_rd_data),
    .done_valid      (done_valid),
    .done_slot       (done_slot),
    .slot_mod        (slot_mod),
    .slot_thresh     (slot_thresh),
    .evt_smp_framing (evt_smp_framing)
  );

  eq_llr_if llr_if (
    .clk             (core_clk),
    .rst             (core_rst),
    .rst_async_n     (core_rst_async_n),
    .scan_en         (scan_en),
    .pri_valid       (pri_valid),
    .pri_ready       (pri_ready),
    .pri_llr         (pri_llr),
    .pri_tag         (pri_tag),
    .pri_last        (pri_last),
    .ext_valid       (ext_valid),
    .ext_ready       (ext_ready),
    .ext_llr         (ext_llr),
    .ext_tag         (ext_tag),
    .ext_pass        (ext_pass),
    .ext_last        (ext_last),
    .wait_valid      (wait_valid),
    .wait_tag        (wait_tag),
    .wait_mod        (wait_mod),
    .pri_done_valid  (pri_done_valid),
    .pri_done_slot   (pri_done_slot),
    .pri_v_valid     (pri_v_valid),
    .pri_v_slot      (pri_v_slot),
    .pri_done_v      (pri_done_v),
    .rd_en           (pri_rd_en),
    .rd_second       (pri_rd_second),
    .rd_slot         (pri_rd_slot),
    .rd_addr         (pri_rd_addr),
    .rd_data         (pri_rd_data),
    .x_valid         (x_valid),
    .x_llr           (x_llr),
    .x_tag           (x_tag),
    .x_pass          (x_pass),
    .x_last          (x_last),
    .fifo_free       (fifo_free),
    .evt_pri_framing (evt_pri_framing),
    .evt_tag_drop    (evt_tag_drop)
  );

  // engine clock enables
  // the combine, mapper and demapper gates stand in their units beside the gates of their
  // register groups, which take core_clk itself
  logic engine_enable;
  logic bank_enable;
  logic bank_clk;

  assign engine_enable = engine_busy | core_rst;
  assign bank_enable = engine_busy | coef_gate | core_rst;

  eq_clock_gate bank_gate (
    .clk     (core_clk),
    .enable  (bank_enable),
    .scan_en (scan_en),
    .gclk    (bank_clk)
  );

  // coefficient banks
  // keep the bank select as the only logic between the macros and the lane coefficient
  // registers, because the word must reach the farthest lane in the cycle after its read
  logic [255:0] bank_data [2];
  logic [255:0] coef_word;

  for (genvar b = 0; b < 2; b++) begin : bank
    logic       read;
    logic       write;
    logic [5:0] addr;

    assign read = coef_rd_en & (coef_rd_bank == 1'(b));
    assign write = coef_we & (active_bank != 1'(b));
    assign addr = write ? coef_addr : coef_rd_addr;

    eq_sram_64x256 ram (
      .clk   (bank_clk),
      .ce    (read | write),
      .we    (write),
      .addr  (addr),
      .wdata (coef_wdata),
      .rdata (bank_data[b])
    );
  end

  assign coef_word = coef_sel ? bank_data[1] : bank_data[0];

  // lanes
  logic [LANES*28-1:0] operand;
  logic [LANES-1:0]    operand_load;
  logic [LANES*54-1:0] product;

  for (genvar l = 0; l < LANES; l++) begin : lane
    eq_lane unit (
      .clk          (core_clk),
      .unit_enable  (engine_enable),
      .coef_load    (coef_load),
      .operand_load (operand_load[l]),
      .scan_en      (scan_en),
      .coef         (coef_word[24*l +: 24]),
      .operand      (operand[28*l +: 28]),
      .product      (product[54*l +: 54])
    );
  end

  // read-side soft mapper
  logic [111:0] mean;

  eq_soft_mapper #(
    .VARIANCE          (1'b0),
    .STREAMS_PER_CYCLE (READ_STREAMS)
  ) read_mapper (
    .clk         (core_clk),
    .unit_enable (engine_enable),
    .scan_en     (scan_en),
    .rst         (core_rst),
    .in_valid    (map_valid),
    .in_mod      (map_mod),
    .in_llr      (pri_rd_data),
    .out_valid   (),
    .out_mean    (mean),
    .out_var     ()
  );

  // combine and demapper
  logic         z_valid;
  logic [1:0]   z_stream;
  logic [31:0]  z_data;
  logic [11:0]  z_gain;
  logic [7:0]   z_scale;
  logic [1:0]   z_mod;
  logic [7:0]   z_tag;
  logic [1:0]   z_pass;
  logic         z_last;

  eq_combine combine (
    .clk            (core_clk),
    .unit_enable    (engine_enable),
    .scan_en        (scan_en),
    .rst            (core_rst),
    .step_valid     (step_valid),
    .step           (step),
    .step_first     (step_first),
    .step_rebuild   (step_rebuild),
    .step_filter    (step_filter),
    .step_mean_zero (step_mean_zero),
    .step_last      (step_last),
    .step_tag       (step_tag),
    .step_pass      (step_pass),
    .step_mod       (step_mod),
    .coef_word      (coef_word),
    .mean_in        (mean),
    .sample_in      (smp_rd_data),
    .product        (product),
    .operand        (operand),
    .operand_load   (operand_load),
    .z_valid        (z_valid),
    .z_stream       (z_stream),
    .z_data         (z_data),
    .z_gain         (z_gain),
    .z_scale        (z_scale),
    .z_mod          (z_mod),
    .z_tag          (z_tag),
    .z_pass         (z_pass),
    .z_last         (z_last)
  );

  eq_demapper demapper (
    .clk         (core_clk),
    .unit_enable (engine_enable),
    .scan_en     (scan_en),
    .rst         (core_rst),
    .z_valid     (z_valid),
    .z_stream    (z_stream),
    .z_data      (z_data),
    .z_gain      (z_gain),
    .z_scale     (z_scale),
    .z_mod       (z_mod),
    .z_tag       (z_tag),
    .z_pass      (z_pass),
    .z_last      (z_last),
    .x_valid     (x_valid),
    .x_llr       (x_llr),
    .x_tag       (x_tag),
    .x_pass      (x_pass),
    .x_last      (x_last)
  );

endmodule
