// ============================================================================
// acl_reg_port.sv    Register port and its side of both crossings
// ============================================================================

module acl_reg_port
  import acl_pkg::*;
  import acl_top_pkg::*;
(
  input  logic                          reg_clk,
  input  logic                          reg_rst_n,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          rp_req,
  input  logic                          rp_write,
  input  logic [7:0]                    rp_addr,
  input  logic [31:0]                   rp_wdata,
  output logic                          rp_ack,
  output logic [31:0]                   rp_rdata,
  output logic                          cmd_req,
  output logic [1:0]                    cmd_opcode,
  output logic [KEY_WIDTH-1:0]          staged_value,
  output logic [KEY_WIDTH-1:0]          staged_mask,
  output logic [ENTRY_WIDTH-1:0]        staged_rule,
  output logic [SLOT_FIELD-1:0]         staged_slot,
  input  logic                          cmd_ack,
  input  logic                          sts_req,
  input  status_t                       snapshot,
  output logic                          sts_ack
);

  // ---------------------------------------------------------------------------
  // Reset and synchronizers
  // ---------------------------------------------------------------------------

  logic reset_n;
  logic core_reset_n;
  logic cmd_ack_sync;
  logic sts_req_sync;

  acl_sync u_sync_reset (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (reset_n)
  );

  acl_sync u_sync_core_reset (
    .clk (reg_clk),
    .d   (rst_n),
    .q   (core_reset_n)
  );

  acl_sync u_sync_cmd_ack (
    .clk (reg_clk),
    .d   (cmd_ack),
    .q   (cmd_ack_sync)
  );

  acl_sync u_sync_sts_req (
    .clk (reg_clk),
    .d   (sts_req),
    .q   (sts_req_sync)
  );

  // The previous cycle's reset state has no reset of its own
  logic was_reset;
  logic first_reset_cycle;
  logic cut;

  always_ff @(posedge reg_clk) begin
    was_reset <= !reset_n;
  end

  assign first_reset_cycle = !reset_n & !was_reset;

  // ---------------------------------------------------------------------------
  // Access decode
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE,
    LAUNCH,
    WAIT_ACK,
    WAIT_STATUS
  } command_state_t;

  command_state_t state;
  logic           access;
  logic           write_access;
  logic           command_write;
  logic           status_write;

  assign access        = reset_n & rp_req & !rp_ack & !cut & state == IDLE;
  assign write_access  = access & rp_write;
  assign command_write = write_access & rp_addr == ADDR_COMMAND;
  assign status_write  = write_access & rp_addr == ADDR_STATUS;

  // ---------------------------------------------------------------------------
  // Staging registers
  // ---------------------------------------------------------------------------

  // VALUE0 to SLOT have no reset, so a register port reset leaves them as
  // they are and they stay stable under a command the core is taking.
  logic [STAGING_WORDS-1:0][31:0] staging;

  for (genvar w = 0; w < STAGING_WORDS; w++) begin : g_staging
    logic word_clk;
    logic word_enable;

    assign word_enable = write_access & rp_addr == 8'(w);

    acl_clock_gate u_gate (
      .clk         (reg_clk),
      .enable      (word_enable),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    if (w == WORD_RULE) begin : g_rule
      logic [ENTRY_WIDTH-1:0] word;

      always_ff @(posedge word_clk) begin
        word <= rp_wdata[ENTRY_WIDTH-1:0];
      end

      assign staging[w] = 32'(word);
    end
    else if (w == WORD_SLOT) begin : g_slot
      logic [SLOT_FIELD-1:0] word;

      always_ff @(posedge word_clk) begin
        word <= rp_wdata[SLOT_FIELD-1:0];
      end

      assign staging[w] = 32'(word);
    end
    else begin : g_data
      logic [31:0] word;

      always_ff @(posedge word_clk) begin
        word <= rp_wdata;
      end

      assign staging[w] = word;
    end
  end

  assign staged_value = staging[3:0];
  assign staged_mask  = staging[7:4];
  assign staged_rule  = staging[WORD_RULE][ENTRY_WIDTH-1:0];
  assign staged_slot  = staging[WORD_SLOT][SLOT_FIELD-1:0];

  // ---------------------------------------------------------------------------
  // Status crossing, register side
  // ---------------------------------------------------------------------------

  status_t mirror;
  logic    capture;
  logic    copy;
  logic    discard;
  logic    interrupted;

  // The snapshot is held by the core from the rise of sts_req until it sees
  // sts_ack, so it is stable whenever sts_req_sync is high.
  assign capture = reset_n & sts_req_sync & !sts_ack;
  assign copy    = capture & !discard;

  // A snapshot held through a register port reset can be older than the take
  // of a command that the reset cut short, because the core can take it up to
  // 3 clk cycles after cmd_req falls. The first capture after the reset is
  // therefore acknowledged but not copied, and the second was loaded after
  // the reset ended, more than one reg_clk cycle after cmd_req fell.
  always_ff @(posedge reg_clk) begin
    if (!reset_n)
      discard <= 1'b1;
    else if (capture)
      discard <= 1'b0;
  end

  always_ff @(posedge reg_clk) begin
    if (!reset_n)
      sts_ack <= 1'b0;
    else if (capture)
      sts_ack <= 1'b1;
    else if (!sts_req_sync)
      sts_ack <= 1'b0;
  end

  always_ff @(posedge reg_clk) begin
    if (!reset_n)
      mirror <= '0;
    else if (copy)
      mirror <= snapshot;
  end

  // ---------------------------------------------------------------------------
  // Command crossing, register side
  // ---------------------------------------------------------------------------

  logic fresh;
  logic seen;
  logic command_done;

  // A copy counts only when it comes after cmd_ack was seen. The first
  // such snapshot may have been loaded before the core took the command, the
  // second was loaded after the first was copied, so it shows the command.
  // cmd_req stays high until then: a snapshot with RESULT RESET, or cmd_ack
  // falling, means that a core reset cleared the command, and the core takes
  // it again after the reset, as it does a command relaunched below.
  always_ff @(posedge reg_clk) begin
    if (!reset_n)
      fresh <= 1'b0;
    else
      fresh <= copy & state == WAIT_STATUS;
  end

  // No COMMAND write is acknowledged once the core reset is seen here. The
  // command unit enters reset later than this synchronizer can take, so an
  // acknowledge never rests on a status that the reset has already cleared.
  assign command_done = state == WAIT_STATUS & cmd_ack_sync & fresh & mirror.result != RESULT_RESET & seen & core_reset_n;

  // The command state is also cleared while the core reset is seen here, so
  // that the core, which may leave its reset before this port's reset acts,
  // never takes a request that no COMMAND write raised. A COMMAND write held
  // through a core reset is not acknowledged, so it is decoded again and
  // launched once the core reset is over.
  always_ff @(posedge reg_clk) begin
    if (!reset_n || !core_reset_n) begin
      state   <= IDLE;
      cmd_req <= 1'b0;
      seen    <= 1'b0;
    end
    else begin
      case (state)
        IDLE: begin
          if (command_write)
            state <= LAUNCH;
        end
        LAUNCH: begin
          if (!cmd_req && !cmd_ack_sync) begin
            state   <= WAIT_ACK;
            cmd_req <= 1'b1;
          end
        end
        WAIT_ACK: begin
          seen <= 1'b0;
          if (cmd_ack_sync)
            state <= WAIT_STATUS;
        end
        default: begin
          if (!cmd_ack_sync) begin
            state <= WAIT_ACK;
          end
          else if (command_done) begin
            state   <= IDLE;
            cmd_req <= 1'b0;
          end
          else if (fresh) begin
            seen <= mirror.result != RESULT_RESET;
          end
        end
      endcase
    end
  end

  // The opcode register has no reset, like the staging words
  always_ff @(posedge reg_clk) begin
    if (state == LAUNCH && !cmd_req && !cmd_ack_sync)
      cmd_opcode <= rp_wdata[1:0];
  end

  // ---------------------------------------------------------------------------
  // Interrupted access
  // ---------------------------------------------------------------------------

  // An access requested from the first cycle of the reset to its last is
  // acknowledged without effect once the port is out of reset. One raised
  // later is performed as usual.
  always_ff @(posedge reg_clk) begin
    if (!reset_n)
      cut <= rp_req & (cut | first_reset_cycle);
    else if (rp_ack || !rp_req)
      cut <= 1'b0;
  end

  always_ff @(posedge reg_clk) begin
    if (!reset_n)
      interrupted <= 1'b0;
    else if (cut && rp_req && !rp_ack)
      interrupted <= 1'b1;
    else if (status_write && rp_wdata[INTERRUPTED])
      interrupted <= 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Read data and acknowledge
  // ---------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (rp_addr < 8'(STAGING_WORDS))
      read_value = staging[rp_addr[3:0]];
    else if (rp_addr == ADDR_STATUS)
      read_value = {1'b0, interrupted, 4'b0, mirror.index, mirror.count, 4'b0, mirror.active, mirror.result};
    else if (rp_addr == ADDR_ENTRY)
      read_value = {mirror.entry_valid, 1'b0, mirror.entry};
  end

  always_ff @(posedge reg_clk) begin
    if (!reset_n) begin
      rp_ack   <= 1'b0;
      rp_rdata <= '0;
    end
    else if (rp_ack) begin
      if (!rp_req) begin
        rp_ack   <= 1'b0;
        rp_rdata <= '0;
      end
    end
    else if (cut) begin
      rp_ack <= rp_req;
    end
    else if (access && !command_write) begin
      rp_ack   <= 1'b1;
      rp_rdata <= rp_write ? '0 : read_value;
    end
    else if (command_done) begin
      rp_ack <= 1'b1;
    end
  end

endmodule
