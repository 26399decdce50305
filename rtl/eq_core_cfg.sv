module eq_core_cfg (
  input  logic         clk,
  input  logic         rst,
  input  logic         fabric_rst,
  input  logic         scan_en,

  input  logic         cmd_req,
  input  logic [1:0]   cmd_type,
  input  logic         cmd_enable,
  input  logic [1:0]   cmd_mod,
  input  logic [90:0]  cmd_thresh,
  input  logic [1:0]   cmd_epoch,
  input  logic         cmd_bank,
  input  logic [5:0]   cmd_addr,
  input  logic [255:0] cmd_word,
  output logic         cmd_ack,
  output logic         cmd_error,

  output logic         sts_req,
  output logic         sts_bank,
  output logic         sts_pending,
  output logic [1:0]   sts_epoch,
  output logic [2:0]   sts_events,
  output logic [12:0]  sts_variance,
  output logic [2:0]   sts_set,
  output logic [1:0]   sts_pass,
  output logic [7:0]   sts_count,
  input  logic         sts_ack,

  output logic         cfg_needed,
  output logic         core_hold,
  output logic         power_on,

  input  logic         swap_apply,
  input  logic [2:0]   evt,
  input  logic [12:0]  hold_variance,
  input  logic [2:0]   hold_set,
  input  logic [1:0]   hold_pass,
  input  logic [7:0]   hold_count,

  output logic         cfg_valid,
  output logic         cfg_enable,
  output logic [1:0]   cfg_mod,
  output logic [90:0]  cfg_thresh,
  output logic [1:0]   cfg_epoch,
  output logic         active_bank,
  output logic         swap_pending,

  output logic         coef_we,
  output logic [5:0]   coef_addr,
  output logic [255:0] coef_wdata,
  output logic         coef_gate
);

  localparam logic [1:0] CMD_CONFIG = 2'd0;
  localparam logic [1:0] CMD_REPLAY = 2'd1;
  localparam logic [1:0] CMD_SWAP   = 2'd2;
  localparam logic [1:0] CMD_COMMIT = 2'd3;

  typedef enum logic [1:0] {
    CMD_IDLE,
    CMD_WRITE,
    CMD_REPORT,
    CMD_DONE
  } cmd_state_t;

  typedef enum logic [1:0] {
    STS_IDLE,
    STS_SEND,
    STS_RELEASE
  } sts_state_t;

  // fabric signals seen in this domain
  logic req_sync;
  logic sts_ack_sync;
  logic fabric_rst_sync;

  eq_sync2 u_sync_req (
    .clk (clk),
    .rst (1'b0),
    .d   (cmd_req),
    .q   (req_sync)
  );

  eq_sync2 u_sync_sts_ack (
    .clk (clk),
    .rst (1'b0),
    .d   (sts_ack),
    .q   (sts_ack_sync)
  );

  eq_sync2 u_sync_fabric_rst (
    .clk (clk),
    .rst (1'b0),
    .d   (fabric_rst),
    .q   (fabric_rst_sync)
  );

  cmd_state_t cmd_state;
  sts_state_t sts_state;

  logic       sent_bank;
  logic       sent_pending;
  logic [1:0] sent_epoch;
  logic [7:0] sent_count;
  logic       reading_new;
  logic       resend;
  logic [2:0] events;
  logic       status_changed;

  assign status_changed = {active_bank, swap_pending, cfg_epoch} !=
                          {sent_bank, sent_pending, sent_epoch};
  assign reading_new = hold_count != sent_count;
  assign power_on = rst && fabric_rst_sync;
  assign cfg_valid = !cfg_needed;

  // the word reaches the banks straight from the fabric copy, which is held until the
  // acknowledge and is written only through the bank clock gate that the synchronized request
  // opens. this saves a 256-bit register on the free-running core clock
  assign coef_wdata = cmd_word;

  // reset handling toward the fabric
  always_ff @(posedge clk) begin
    if (rst || fabric_rst_sync)
      core_hold <= 1'b1;
    else if (cmd_state == CMD_IDLE && sts_state == STS_IDLE && !sts_ack_sync)
      core_hold <= 1'b0;
  end

  // bank and epoch survive a core reset alone, so that the fabric can reload them from the
  // status if its own reset follows before the replay. only a reset of both domains clears them
  always_ff @(posedge clk) begin
    if (rst) begin
      if (fabric_rst_sync) begin
        active_bank <= 1'b0;
        cfg_epoch <= '0;
      end else begin
        // no pass runs after a reset, so a pending swap takes effect at once
        active_bank <= active_bank ^ swap_pending;
      end
      swap_pending <= 1'b0;
    end else begin
      if (swap_apply && swap_pending) begin
        active_bank <= !active_bank;
        swap_pending <= 1'b0;
      end

      if (cmd_state == CMD_IDLE && req_sync && !core_hold) begin
        if (cmd_type == CMD_REPLAY && cfg_needed) begin
          active_bank <= cmd_bank;
          swap_pending <= 1'b0;
        end

        if (cmd_type == CMD_REPLAY || (cmd_type == CMD_CONFIG && !cfg_needed))
          cfg_epoch <= cmd_epoch;

        if (cmd_type == CMD_SWAP && !cfg_needed && !swap_pending && cmd_bank != active_bank)
          swap_pending <= 1'b1;
      end
    end
  end

  // the command result is decided when the core takes a command and held until it takes the
  // next, so that it stays valid for as long as the fabric can still see the acknowledge. a core
  // reset alone clears the acknowledge but not the result; only a reset of both domains, with no
  // command in flight, clears it
  always_ff @(posedge clk) begin
    if (power_on)
      cmd_error <= 1'b0;
    else if (cmd_state == CMD_IDLE && req_sync && !core_hold && !rst)
      cmd_error <= (cmd_type == CMD_SWAP || cmd_type == CMD_COMMIT) && (cfg_needed || swap_pending);
  end

  // commands from the fabric
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_state <= CMD_IDLE;
      cmd_ack <= 1'b0;
      cfg_needed <= 1'b1;
      coef_we <= 1'b0;
      coef_gate <= 1'b0;
    end else begin
      case (cmd_state)
        CMD_IDLE: begin
          if (req_sync && !core_hold) begin
            case (cmd_type)
              CMD_CONFIG: begin
                cmd_ack <= 1'b1;
                cmd_state <= CMD_DONE;
              end

              CMD_REPLAY: begin
                cfg_needed <= 1'b0;
                cmd_ack <= 1'b1;
                cmd_state <= CMD_DONE;
              end

              CMD_SWAP: begin
                if (cfg_needed || swap_pending) begin
                  cmd_ack <= 1'b1;
                  cmd_state <= CMD_DONE;
                end else if (cmd_bank == active_bank) begin
                  cmd_ack <= 1'b1;
                  cmd_state <= CMD_DONE;
                end else begin
                  cmd_state <= CMD_REPORT;
                end
              end

              CMD_COMMIT: begin
                if (cfg_needed || swap_pending) begin
                  cmd_ack <= 1'b1;
                  cmd_state <= CMD_DONE;
                end else begin
                  coef_we <= 1'b1;
                  coef_gate <= 1'b1;
                  coef_addr <= cmd_addr;
                  cmd_state <= CMD_WRITE;
                end
              end
            endcase
          end
        end

        CMD_WRITE: begin
          coef_we <= 1'b0;
          coef_gate <= 1'b0;
          cmd_ack <= 1'b1;
          cmd_state <= CMD_DONE;
        end

        // a swap is acknowledged only once the fabric holds a status that shows it pending,
        // so that a STATUS read right after the SWAP write sees it
        CMD_REPORT: begin
          if (!req_sync) begin
            cmd_state <= CMD_IDLE;
          end else if (sts_state == STS_IDLE && !status_changed && !resend) begin
            cmd_ack <= 1'b1;
            cmd_state <= CMD_DONE;
          end
        end

        default: begin
          if (!req_sync) begin
            cmd_ack <= 1'b0;
            cmd_state <= CMD_IDLE;
          end
        end
      endcase
    end
  end

  // configuration, from a replay or from a configuration that needs no replay
  logic config_enable;
  logic config_clk;

  assign config_enable = rst | (cmd_state == CMD_IDLE && req_sync && !core_hold &&
                                (cmd_type == CMD_REPLAY || (cmd_type == CMD_CONFIG && !cfg_needed)));

  eq_clock_gate config_gate (
    .clk     (clk),
    .enable  (config_enable),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      cfg_enable <= 1'b0;
      cfg_mod <= '0;
      cfg_thresh <= '0;
    end else begin
      cfg_enable <= cmd_enable;
      cfg_mod <= cmd_mod;
      cfg_thresh <= cmd_thresh;
    end
  end

  // status to the fabric
  logic report_start;
  logic report_enable;
  logic report_clk;
  logic sent_enable;
  logic sent_clk;

  assign report_start = sts_state == STS_IDLE && !core_hold && !fabric_rst_sync && !sts_ack_sync &&
                        (status_changed || reading_new || resend || events != '0);
  assign report_enable = report_start & ~rst;
  assign sent_enable = report_start | rst;

  eq_clock_gate report_gate (
    .clk     (clk),
    .enable  (report_enable),
    .scan_en (scan_en),
    .gclk    (report_clk)
  );

  eq_clock_gate sent_gate (
    .clk     (clk),
    .enable  (sent_enable),
    .scan_en (scan_en),
    .gclk    (sent_clk)
  );

  // the status word has no reset
  always_ff @(posedge report_clk) begin
    sts_bank <= active_bank;
    sts_pending <= swap_pending;
    sts_epoch <= cfg_epoch;
    sts_events <= events;
    sts_variance <= hold_variance;
    sts_set <= hold_set;
    sts_pass <= hold_pass;
    sts_count <= hold_count;
  end

  always_ff @(posedge sent_clk) begin
    if (rst) begin
      sent_bank <= 1'b0;
      sent_pending <= 1'b0;
      sent_epoch <= '0;
      sent_count <= '0;
    end else begin
      sent_bank <= active_bank;
      sent_pending <= swap_pending;
      sent_epoch <= cfg_epoch;
      sent_count <= hold_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sts_state <= STS_IDLE;
      sts_req <= 1'b0;
      resend <= 1'b1;
      events <= '0;
    end else begin
      events <= events | evt;

      if (fabric_rst_sync)
        resend <= 1'b1;

      case (sts_state)
        STS_IDLE: begin
          if (report_start) begin
            sts_req <= 1'b1;
            events <= evt;
            resend <= 1'b0;
            sts_state <= STS_SEND;
          end
        end

        // a request that a fabric reset cut off is withdrawn and its events kept for the next
        STS_SEND: begin
          if (core_hold) begin
            sts_req <= 1'b0;
            events <= events | evt | sts_events;
            resend <= 1'b1;
            sts_state <= STS_RELEASE;
          end else if (sts_ack_sync) begin
            sts_req <= 1'b0;
            sts_state <= STS_RELEASE;
          end
        end

        default: begin
          if (!sts_ack_sync)
            sts_state <= STS_IDLE;
        end
      endcase
    end
  end

endmodule
