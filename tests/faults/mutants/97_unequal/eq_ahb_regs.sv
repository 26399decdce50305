module eq_ahb_regs (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_async_n,
  input  logic         scan_en,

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

  output logic         cmd_req,
  output logic [1:0]   cmd_type,
  output logic         cmd_enable,
  output logic [1:0]   cmd_mod,
  output logic [90:0]  cmd_thresh,
  output logic [1:0]   cmd_epoch,
  output logic         cmd_bank,
  output logic [5:0]   cmd_addr,
  output logic [255:0] cmd_word,
  input  logic         cmd_ack,
  input  logic         cmd_error,

  input  logic         sts_req,
  input  logic         sts_bank,
  input  logic         sts_pending,
  input  logic [1:0]   sts_epoch,
  input  logic [2:0]   sts_events,
  input  logic [12:0]  sts_variance,
  input  logic [2:0]   sts_set,
  input  logic [1:0]   sts_pass,
  input  logic [7:0]   sts_count,
  output logic         sts_ack,

  input  logic         cfg_needed,
  input  logic         core_hold,
  input  logic         core_rst
);

  localparam logic [1:0] CMD_CONFIG = 2'd0;
  localparam logic [1:0] CMD_REPLAY = 2'd1;
  localparam logic [1:0] CMD_SWAP   = 2'd2;
  localparam logic [1:0] CMD_COMMIT = 2'd3;

  localparam logic [31:0] ID_VALUE = 32'h504C4551;

  localparam logic [9:0] WORD_ID       = 10'h000;
  localparam logic [9:0] WORD_CTRL     = 10'h001;
  localparam logic [9:0] WORD_STATUS   = 10'h002;
  localparam logic [9:0] WORD_IRQ_MASK = 10'h003;
  localparam logic [9:0] WORD_THRESH0  = 10'h004;
  localparam logic [9:0] WORD_THRESH6  = 10'h00A;
  localparam logic [9:0] WORD_VARIANCE = 10'h00B;
  localparam logic [9:0] WORD_SWAP     = 10'h010;
  localparam logic [9:0] WORD_COMMIT   = 10'h011;
  localparam logic [9:0] WORD_STAGE0   = 10'h020;
  localparam logic [9:0] WORD_STAGE7   = 10'h027;

  localparam int TIMEOUT_CYCLES = 64;

  typedef enum logic [2:0] {
    BUS_WAKE,
    BUS_IDLE,
    BUS_READ,
    BUS_COMMAND,
    BUS_ERROR_FIRST,
    BUS_ERROR_SECOND
  } bus_state_t;

  // core signals seen in this domain
  logic ack_sync;
  logic sts_req_sync;
  logic needed_sync;
  logic hold_sync;
  logic core_rst_sync;

  eq_sync2 u_sync_ack (
    .clk (clk),
    .rst (1'b0),
    .d   (cmd_ack),
    .q   (ack_sync)
  );

  eq_sync2 u_sync_sts_req (
    .clk (clk),
    .rst (1'b0),
    .d   (sts_req),
    .q   (sts_req_sync)
  );

  eq_sync2 u_sync_needed (
    .clk (clk),
    .rst (1'b0),
    .d   (cfg_needed),
    .q   (needed_sync)
  );

  eq_sync2 u_sync_hold (
    .clk (clk),
    .rst (1'b0),
    .d   (core_hold),
    .q   (hold_sync)
  );

  eq_sync2 u_sync_core_rst (
    .clk (clk),
    .rst (1'b0),
    .d   (core_rst),
    .q   (core_rst_sync)
  );

  // register file
  logic         ctrl_enable;
  logic [1:0]   ctrl_mod;
  logic [2:0]   irq_mask;
  logic [2:0]   sticky;
  // packed, because each entry is written on its own gated clock
  logic [6:0][12:0] thresh;
  logic [7:0][31:0] stage;
  logic         status_bank;
  logic         status_pending;
  logic [1:0]   status_epoch;
  logic [12:0]  status_variance;
  logic [2:0]   status_set;
  logic [1:0]   status_pass;
  logic [7:0]   status_count;

  logic [1:0]   epoch;
  logic         target_bank;
  logic         cfg_dirty;
  logic         hold_seen;
  logic         sts_loaded;

  // bus state
  bus_state_t   bus_state;
  logic         write_pending;
  logic [9:0]   data_word;
  logic [6:0]   wait_count;
  logic         cmd_owned;
  logic         cmd_loaded;

  // address phase decode
  logic       access;
  logic [9:0] access_word;
  logic       access_listed;
  logic       access_legal;
  logic       access_command;

  assign access = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign access_word = ahb_haddr[11:2];

  always_comb begin
    access_listed = 1'b0;
    if (access_word <= WORD_VARIANCE)
      access_listed = 1'b1;
    if (access_word == WORD_SWAP || access_word == WORD_COMMIT)
      access_listed = 1'b1;
    if (access_word >= WORD_STAGE0 && access_word <= WORD_STAGE7)
      access_listed = 1'b1;
  end

  assign access_legal = access_listed && ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'd0;
  assign access_command = ahb_hwrite && (access_word == WORD_SWAP || access_word == WORD_COMMIT);

  // address phase outcome
  bus_state_t accept_state;
  logic       accept_ready;
  logic       accept_resp;
  logic       accept_write;
  logic       address_open;

  always_comb begin
    accept_state = BUS_IDLE;
    accept_ready = 1'b1;
    accept_resp = 1'b0;
    accept_write = 1'b0;
    if (access) begin
      if (!access_legal) begin
        accept_state = BUS_ERROR_FIRST;
        accept_ready = 1'b0;
        accept_resp = 1'b1;
      end else if (!ahb_hwrite) begin
        accept_state = BUS_READ;
        accept_ready = 1'b0;
      end else if (access_command) begin
        accept_state = BUS_COMMAND;
        accept_ready = 1'b0;
      end else begin
        accept_write = 1'b1;
      end
    end
  end

  // a high hready in the wake or first ERROR cycle means that no master waits on this slave,
  // so the ERROR is dropped and the address phase is taken as from idle
  assign address_open = bus_state == BUS_IDLE || bus_state == BUS_ERROR_SECOND ||
                        ((bus_state == BUS_WAKE || bus_state == BUS_ERROR_FIRST) && ahb_hready);

  // handshake scheduling
  logic [90:0] thresh_flat;
  logic        core_free;
  logic        hs_free;
  logic        start_replay;
  logic        start_config;
  logic        start_command;
  logic        command_done;
  logic        timeout;
  logic        sts_take;

  always_comb begin
    for (int i = 0; i < 7; i++)
      thresh_flat[13*i +: 13] = thresh[i];
  end

  // after a fabric reset the core's hold level must be seen high before its status is trusted,
  // because a short reset can end before the level has crossed
  assign core_free = hold_seen && !hold_sync && !core_rst_sync;
  assign hs_free = !cmd_req && !cmd_loaded && !ack_sync && core_free && sts_loaded;
  assign start_replay = hs_free && needed_sync;
  assign start_config = hs_free && !needed_sync && cfg_dirty;
  assign timeout = wait_count == 7'(TIMEOUT_CYCLES - 1);
  assign start_command = hs_free && !needed_sync && !cfg_dirty && bus_state == BUS_COMMAND &&
                         !cmd_owned && !timeout;
  assign command_done = cmd_req && ack_sync && cmd_owned && !core_rst_sync;
  assign sts_take = sts_req_sync && !sts_ack && core_free;

  // bus response
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      ahb_hreadyout <= 1'b0;
    end else if (rst) begin
      ahb_hreadyout <= 1'b0;
    end else if (address_open) begin
      ahb_hreadyout <= accept_ready;
    end else begin
      case (bus_state)
        BUS_WAKE:
          ahb_hreadyout <= 1'b0;
        BUS_COMMAND:
          ahb_hreadyout <= command_done && !cmd_error;
        default:
          ahb_hreadyout <= 1'b1;
      endcase
    end
  end

  // a master stalled by the reset may be in the data phase of an access that the reset cut
  // off, so every release starts with the two-cycle ERROR
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_state <= BUS_WAKE;
      ahb_hresp <= 1'b0;
      write_pending <= 1'b0;
    end else if (address_open) begin
      bus_state <= accept_state;
      ahb_hresp <= accept_resp;
      write_pending <= accept_write;
    end else begin
      write_pending <= 1'b0;
      case (bus_state)
        BUS_WAKE: begin
          ahb_hresp <= 1'b1;
          bus_state <= BUS_ERROR_FIRST;
        end

        BUS_COMMAND: begin
          if (command_done && !cmd_error) begin
            bus_state <= BUS_IDLE;
          end else if (command_done || core_rst_sync || timeout) begin
            ahb_hresp <= 1'b1;
            bus_state <= BUS_ERROR_FIRST;
          end
        end

        BUS_ERROR_FIRST:
          bus_state <= BUS_ERROR_SECOND;

        default:
          bus_state <= BUS_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      wait_count <= '0;
    else if (address_open)
      wait_count <= 7'd1;
    else if (bus_state == BUS_COMMAND)
      wait_count <= (wait_count + 7'd1) ^ 7'd1;
    else
      wait_count <= wait_count ^ 7'd1;
  end

  logic data_word_enable;
  logic data_word_clk;

  assign data_word_enable = ~rst & address_open & access;

  eq_clock_gate data_word_gate (
    .clk     (clk),
    .enable  (data_word_enable),
    .scan_en (scan_en),
    .gclk    (data_word_clk)
  );

  always_ff @(posedge data_word_clk)
    data_word <= access_word;

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (data_word)
      WORD_ID:
        read_value = ID_VALUE;
      WORD_CTRL:
        read_value[2:0] = {ctrl_mod, ctrl_enable};
      WORD_STATUS: begin
        read_value[2:0] = sticky;
        read_value[4] = status_bank;
        read_value[5] = status_pending;
        read_value[6] = !needed_sync && !core_rst_sync;
        read_value[9:8] = status_epoch;
      end
      WORD_IRQ_MASK:
        read_value[2:0] = irq_mask;
      WORD_VARIANCE: begin
        read_value[12:0] = status_variance;
        read_value[18:16] = status_set;
        read_value[21:20] = status_pass;
        read_value[31:24] = status_count;
      end
      default: begin
        if (data_word >= WORD_THRESH0 && data_word <= WORD_THRESH6)
          read_value[12:0] = thresh[3'(data_word - WORD_THRESH0)];
        if (data_word >= WORD_STAGE0 && data_word <= WORD_STAGE7)
          read_value = stage[data_word[2:0]];
      end
    endcase
  end

  logic read_enable;
  logic read_clk;

  assign read_enable = (bus_state == BUS_READ) | rst;

  eq_clock_gate read_gate (
    .clk     (clk),
    .enable  (read_enable),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst)
      ahb_hrdata <= '0;
    else
      ahb_hrdata <= read_value;
  end

  // control and staging registers
  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_enable <= 1'b0;
      ctrl_mod <= '0;
      irq_mask <= '0;
    end else if (write_pending) begin
      if (data_word == WORD_CTRL) begin
        ctrl_enable <= ahb_hwdata[0];
        ctrl_mod <= ahb_hwdata[2:1];
      end

      if (data_word == WORD_IRQ_MASK)
        irq_mask <= ahb_hwdata[2:0];
    end
  end

  for (genvar i = 0; i < 7; i++) begin : threshold
    logic thresh_enable;
    logic thresh_clk;

    assign thresh_enable = (write_pending & (data_word == WORD_THRESH0 + 10'(i))) | rst;

    eq_clock_gate thresh_gate (
      .clk     (clk),
      .enable  (thresh_enable),
      .scan_en (scan_en),
      .gclk    (thresh_clk)
    );

    always_ff @(posedge thresh_clk) begin
      if (rst)
        thresh[i] <= '0;
      else
        thresh[i] <= ahb_hwdata[12:0];
    end
  end

  for (genvar i = 0; i < 8; i++) begin : staging
    logic stage_enable;
    logic stage_clk;

    assign stage_enable = (write_pending & (data_word == WORD_STAGE0 + 10'(i))) | rst;

    eq_clock_gate stage_gate (
      .clk     (clk),
      .enable  (stage_enable),
      .scan_en (scan_en),
      .gclk    (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      if (rst)
        stage[i] <= '0;
      else
        stage[i] <= ahb_hwdata;
    end
  end

  // status from the core
  logic [2:0] sticky_clear;

  assign sticky_clear = (write_pending && data_word == WORD_STATUS) ? ahb_hwdata[2:0] : 3'b000;

  always_ff @(posedge clk) begin
    if (rst) begin
      sts_ack <= 1'b0;
      hold_seen <= 1'b0;
      sticky <= '0;
      ahb_irq <= 1'b0;
    end else begin
      if (hold_sync)
        hold_seen <= 1'b1;

      sticky <= sticky & ~sticky_clear;

      if (sts_take) begin
        sts_ack <= 1'b1;
        sticky <= (sticky & ~sticky_clear) | sts_events;
      end else if (!sts_req_sync || core_rst_sync) begin
        sts_ack <= 1'b0;
      end

      ahb_irq <= |(sticky & irq_mask);
    end
  end

  logic status_enable;
  logic status_clk;

  assign status_enable = sts_take | rst;

  eq_clock_gate status_gate (
    .clk     (clk),
    .enable  (status_enable),
    .scan_en (scan_en),
    .gclk    (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (rst) begin
      sts_loaded <= 1'b0;
      status_bank <= 1'b0;
      status_pending <= 1'b0;
      status_epoch <= '0;
      status_variance <= '0;
      status_set <= '0;
      status_pass <= '0;
      status_count <= '0;
    end else begin
      sts_loaded <= 1'b1;
      status_bank <= sts_bank;
      status_pending <= sts_pending;
      status_epoch <= sts_epoch;
      status_variance <= sts_variance;
      status_set <= sts_set;
      status_pass <= sts_pass;
      status_count <= sts_count;
    end
  end

  // command handshake to the core
  logic config_write;

  assign config_write = write_pending && (data_word == WORD_CTRL ||
                                          (data_word >= WORD_THRESH0 && data_word <= WORD_THRESH6));

  // the data of a command is loaded one cycle ahead of its request, so that it has settled for
  // a full fabric cycle plus the synchronizer delay when the core takes it
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_req <= 1'b0;
      cmd_loaded <= 1'b0;
      cmd_owned <= 1'b0;
      cfg_dirty <= 1'b0;
      epoch <= '0;
      target_bank <= 1'b0;
    end else begin
      if (sts_take && !sts_loaded) begin
        epoch <= sts_epoch;
        target_bank <= sts_pending ? !sts_bank : sts_bank;
      end

      if (bus_state != BUS_COMMAND || command_done)
        cmd_owned <= 1'b0;

      if (cmd_req) begin
        if (core_rst_sync) begin
          cmd_req <= 1'b0;
          if (cmd_type == CMD_CONFIG)
            cfg_dirty <= 1'b1;
        end else if (ack_sync) begin
          cmd_req <= 1'b0;
          if (cmd_type == CMD_SWAP && !cmd_error)
            target_bank <= cmd_bank;
        end
      end else if (cmd_loaded) begin
        cmd_loaded <= 1'b0;
        if (!core_rst_sync)
          cmd_req <= 1'b1;
        else if (cmd_type == CMD_CONFIG)
          cfg_dirty <= 1'b1;
      end else if (start_replay) begin
        cmd_loaded <= 1'b1;
        cmd_type <= CMD_REPLAY;
        epoch <= epoch + 2'd1;
        cmd_epoch <= epoch + 2'd1;
        cmd_bank <= target_bank;
        cfg_dirty <= 1'b0;
      end else if (start_config) begin
        cmd_loaded <= 1'b1;
        cmd_type <= CMD_CONFIG;
        cmd_epoch <= epoch;
        cfg_dirty <= 1'b0;
      end else if (start_command) begin
        cmd_loaded <= 1'b1;
        cmd_owned <= 1'b1;
        cmd_type <= data_word == WORD_SWAP ? CMD_SWAP : CMD_COMMIT;
        cmd_bank <= ahb_hwdata[0];
        cmd_addr <= ahb_hwdata[5:0];
      end

      if (config_write)
        cfg_dirty <= 1'b1;
    end
  end

  // the word is copied so that a STAGEi write after a timed-out commit cannot change the data
  // that the core has yet to take
  logic command_config_enable;
  logic command_config_clk;
  logic word_copy_clk;

  assign command_config_enable = start_replay | start_config;

  eq_clock_gate command_config_gate (
    .clk     (clk),
    .enable  (command_config_enable),
    .scan_en (scan_en),
    .gclk    (command_config_clk)
  );

  eq_clock_gate word_copy_gate (
    .clk     (clk),
    .enable  (start_command),
    .scan_en (scan_en),
    .gclk    (word_copy_clk)
  );

  always_ff @(posedge command_config_clk) begin
    cmd_enable <= ctrl_enable;
    cmd_mod <= ctrl_mod;
    cmd_thresh <= thresh_flat;
  end

  always_ff @(posedge word_copy_clk) begin
    for (int i = 0; i < 8; i++)
      cmd_word[32*i +: 32] <= stage[i];
  end

endmodule
