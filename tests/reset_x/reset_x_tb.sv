`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 0.909;
  localparam real FABRIC_PERIOD = 3.333;
  localparam int CORE_CYCLES = 400;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;

  // block outputs, with every input idle at the instance
  logic         smp_ready;
  logic         pri_ready;
  logic         ext_valid;
  logic [191:0] ext_llr;
  logic [7:0]   ext_tag;
  logic [1:0]   ext_pass;
  logic         ext_last;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         ahb_irq;
  logic [15:0]  scan_out;

  plumbago_eq dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .smp_valid     (1'b0),
    .smp_ready     (smp_ready),
    .smp_data      (96'd0),
    .smp_last      (1'b0),
    .pri_valid     (1'b0),
    .pri_ready     (pri_ready),
    .pri_llr       (192'd0),
    .pri_tag       (8'd0),
    .pri_last      (1'b0),
    .ext_valid     (ext_valid),
    .ext_ready     (1'b1),
    .ext_llr       (ext_llr),
    .ext_tag       (ext_tag),
    .ext_pass      (ext_pass),
    .ext_last      (ext_last),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_irq       (ahb_irq),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  int failures = 0;
  bit judging = 1'b0;

  // ext_llr and ahb_hrdata are data buses and are not judged
  task automatic judge(string name, logic [15:0] value);
    if (^value === 1'bx) begin
      failures++;
      if (failures <= 20)
        $display("RESET_X FAIL %0.3f ns %s = %b", $realtime, name, value);
    end
  endtask

  always @(negedge core_clk) begin
    if (judging) begin
      judge("smp_ready", smp_ready);
      judge("pri_ready", pri_ready);
      judge("ext_valid", ext_valid);
      judge("ext_tag", ext_tag);
      judge("ext_pass", ext_pass);
      judge("ext_last", ext_last);
      judge("scan_out", scan_out);
    end
  end

  always @(negedge fabric_clk) begin
    if (judging) begin
      judge("ahb_hreadyout", ahb_hreadyout);
      judge("ahb_hresp", ahb_hresp);
      judge("ahb_irq", ahb_irq);
    end
  end

  // registers that take their reset through a group clock gate, which must open for it
  task automatic judge_register(string name, logic [271:0] value);
    if (^value === 1'bx) begin
      failures++;
      if (failures <= 20)
        $display("RESET_X FAIL %0.3f ns %s unknown", $realtime, name);
    end
  endtask

  always @(negedge fabric_clk) begin
    if (judging) begin
      judge_register("regs.ahb_hrdata", dut.regs.ahb_hrdata);
      judge_register("regs.status", {dut.regs.sts_loaded, dut.regs.status_bank, dut.regs.status_pending,
                                     dut.regs.status_epoch, dut.regs.status_variance, dut.regs.status_set,
                                     dut.regs.status_pass, dut.regs.status_count});
      for (int i = 0; i < 7; i++)
        judge_register($sformatf("regs.thresh[%0d]", i), dut.regs.thresh[i]);
      for (int i = 0; i < 8; i++)
        judge_register($sformatf("regs.stage[%0d]", i), dut.regs.stage[i]);
    end
  end

  always @(negedge core_clk) begin
    if (judging) begin
      judge_register("core_cfg.config", {dut.core_cfg.cfg_enable, dut.core_cfg.cfg_mod, dut.core_cfg.cfg_thresh});
      judge_register("core_cfg.sent", {dut.core_cfg.sent_bank, dut.core_cfg.sent_pending, dut.core_cfg.sent_epoch,
                                       dut.core_cfg.sent_count});
      judge_register("sequencer.next_index", dut.sequencer.next_index);
      judge_register("sequencer.hold", {dut.sequencer.hold_variance, dut.sequencer.hold_set, dut.sequencer.hold_pass,
                                        dut.sequencer.hold_count});
      judge_register("sample_if.slot_mod", dut.sample_if.slot_mod);
      judge_register("sample_if.slot_thresh", dut.sample_if.slot_thresh);
      judge_register("llr_if.count", {dut.llr_if.count[1], dut.llr_if.count[0]});
      judge_register("llr_if.sum", {dut.llr_if.sum[1], dut.llr_if.sum[0]});
      judge_register("llr_if.variance", {dut.llr_if.pri_v_slot, dut.llr_if.pri_done_v});
    end
  end

  // the engine's clock gates must pass the reset to its units and close once the engine is idle
  int gate_failures = 0;
  bit reset_seen = 1'b0;

  always @(negedge core_clk) begin
    if (dut.core_rst === 1'b1 && core_rst_n === 1'b1) begin
      reset_seen = 1'b1;
      if (dut.engine_enable !== 1'b1) begin
        gate_failures++;
        if (gate_failures <= 5)
          $display("RESET_X FAIL %0.3f ns engine clock gate closed during the core reset", $realtime);
      end
    end
    if (judging && dut.engine_enable !== 1'b0) begin
      gate_failures++;
      if (gate_failures <= 5)
        $display("RESET_X FAIL %0.3f ns engine clock gate open while idle", $realtime);
    end
  end

  // every group gate of a register with a reset must be open while its domain's reset is held
  task automatic gate_open(string name, logic enable, string domain);
    if (enable !== 1'b1) begin
      gate_failures++;
      if (gate_failures <= 5)
        $display("RESET_X FAIL %0.3f ns %s clock gate closed during the %s reset", $realtime, name, domain);
    end
  endtask

  bit fabric_reset_seen = 1'b0;

  always @(negedge core_clk) begin
    if (dut.core_rst === 1'b1 && core_rst_n === 1'b1) begin
      gate_open("core_cfg.config_gate", dut.core_cfg.config_enable, "core");
      gate_open("core_cfg.sent_gate", dut.core_cfg.sent_enable, "core");
      gate_open("sequencer.index_gate", dut.sequencer.index_enable, "core");
      gate_open("sample_if.copy[0].copy_gate", dut.sample_if.copy[0].copy_enable, "core");
      gate_open("sample_if.copy[1].copy_gate", dut.sample_if.copy[1].copy_enable, "core");
      gate_open("sample_if.copy[2].copy_gate", dut.sample_if.copy[2].copy_enable, "core");
      gate_open("llr_if.counter[0].count_gate", dut.llr_if.counter[0].count_enable, "core");
      gate_open("llr_if.counter[1].count_gate", dut.llr_if.counter[1].count_enable, "core");
      gate_open("llr_if.accumulator[0].sum_gate", dut.llr_if.accumulator[0].sum_enable, "core");
      gate_open("llr_if.accumulator[1].sum_gate", dut.llr_if.accumulator[1].sum_enable, "core");
      gate_open("llr_if.variance_gate", dut.llr_if.variance_enable, "core");
    end
    if (dut.power_on === 1'b1)
      gate_open("sequencer.reading_gate", dut.sequencer.reading_enable, "power-on");
  end

  always @(negedge fabric_clk) begin
    if (dut.fabric_rst === 1'b1 && fabric_rst_n === 1'b1) begin
      fabric_reset_seen = 1'b1;
      gate_open("regs.read_gate", dut.regs.read_enable, "fabric");
      gate_open("regs.status_gate", dut.regs.status_enable, "fabric");
      gate_open("regs.threshold[0].thresh_gate", dut.regs.threshold[0].thresh_enable, "fabric");
      gate_open("regs.threshold[1].thresh_gate", dut.regs.threshold[1].thresh_enable, "fabric");
      gate_open("regs.threshold[2].thresh_gate", dut.regs.threshold[2].thresh_enable, "fabric");
      gate_open("regs.threshold[3].thresh_gate", dut.regs.threshold[3].thresh_enable, "fabric");
      gate_open("regs.threshold[4].thresh_gate", dut.regs.threshold[4].thresh_enable, "fabric");
      gate_open("regs.threshold[5].thresh_gate", dut.regs.threshold[5].thresh_enable, "fabric");
      gate_open("regs.threshold[6].thresh_gate", dut.regs.threshold[6].thresh_enable, "fabric");
      gate_open("regs.staging[0].stage_gate", dut.regs.staging[0].stage_enable, "fabric");
      gate_open("regs.staging[1].stage_gate", dut.regs.staging[1].stage_enable, "fabric");
      gate_open("regs.staging[2].stage_gate", dut.regs.staging[2].stage_enable, "fabric");
      gate_open("regs.staging[3].stage_gate", dut.regs.staging[3].stage_enable, "fabric");
      gate_open("regs.staging[4].stage_gate", dut.regs.staging[4].stage_enable, "fabric");
      gate_open("regs.staging[5].stage_gate", dut.regs.staging[5].stage_enable, "fabric");
      gate_open("regs.staging[6].stage_gate", dut.regs.staging[6].stage_enable, "fabric");
      gate_open("regs.staging[7].stage_gate", dut.regs.staging[7].stage_enable, "fabric");
    end
  end

  // both resets overlap, then the fabric and the core are released in turn
  initial begin
    repeat (8) @(posedge fabric_clk);
    #0.2 fabric_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    #0.1 core_rst_n = 1'b1;

    // judging starts once the synchronizers and the 8-cycle core hold are over
    repeat (4) @(posedge fabric_clk);
    repeat (16) @(posedge core_clk);
    judging = 1'b1;
    repeat (CORE_CYCLES) @(posedge core_clk);
    judging = 1'b0;
    if (!reset_seen) begin
      gate_failures++;
      $display("RESET_X FAIL the internal core reset was never seen after the port reset");
    end
    if (!fabric_reset_seen) begin
      gate_failures++;
      $display("RESET_X FAIL the internal fabric reset was never seen after the port reset");
    end
    if (failures != 0)
      $display("RESET_X FAIL %0d unknown samples", failures);
    if (gate_failures != 0)
      $display("RESET_X FAIL %0d clock gate samples", gate_failures);
    if (failures == 0 && gate_failures == 0)
      $display("RESET_X PASS %0d core cycles after reset", CORE_CYCLES);
    $finish;
  end

endmodule
