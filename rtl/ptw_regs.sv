// Register block

module ptw_regs
  import ptw_pkg::*;
(
  input  logic          hclk,
  input  logic          hresetn,
  input  logic          ahb_sel,
  input  logic [11:0]   ahb_addr,
  input  logic [1:0]    ahb_trans,
  input  logic          ahb_write,
  input  logic [2:0]    ahb_size,
  input  logic [31:0]   ahb_wdata,
  input  logic          ahb_ready,
  output logic          ahb_readyout,
  output logic [31:0]   ahb_rdata,
  output logic          ahb_resp,
  output logic          fault_irq,

  input  logic          clk,
  input  logic          rst,
  input  logic [7:0]    walkers,
  input  logic [3:0]    metal_revision,
  output logic          ctx_write_valid,
  output ctx_write_t    ctx_write,
  output logic          inv_req_valid,
  output inv_cmd_t      inv_req,
  input  logic          inv_req_done,
  output logic          head_cmd_valid,
  output logic          head_cmd_abort,
  input  logic          head_cmd_done,
  input  logic          fault_valid,
  input  fault_record_t fault_record
);

  // register offsets
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h008;
  localparam logic [11:0] ADDRESS_ARG0 = 12'h010;
  localparam logic [11:0] ADDRESS_ARG1 = 12'h014;
  localparam logic [11:0] ADDRESS_ARG2 = 12'h018;
  localparam logic [11:0] ADDRESS_ARG3 = 12'h01C;
  localparam logic [11:0] ADDRESS_CMD = 12'h020;
  localparam logic [11:0] ADDRESS_FAULT_INFO = 12'h030;
  localparam logic [11:0] ADDRESS_FAULT_VA_LO = 12'h034;
  localparam logic [11:0] ADDRESS_FAULT_VA_HI = 12'h038;

  // opcodes
  localparam logic [2:0] OPCODE_SET_CONTEXT = 3'd1;
  localparam logic [2:0] OPCODE_INV_ALL = 3'd2;
  localparam logic [2:0] OPCODE_INV_VMID = 3'd3;
  localparam logic [2:0] OPCODE_INV_ASID = 3'd4;
  localparam logic [2:0] OPCODE_INV_PAGE = 3'd5;
  localparam logic [2:0] OPCODE_RETRY = 3'd6;
  localparam logic [2:0] OPCODE_ABORT = 3'd7;

  // transfer types that carry a transfer
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  localparam logic [15:0] ID_PART = 16'hD47A;
  localparam logic [3:0] ID_VERSION = 4'h2;

  // command as it crosses, ARG3 cut to the bits that commands use
  typedef struct packed {
    logic [2:0] opcode;
    logic [31:0] arg0;
    logic [31:0] arg1;
    logic [31:0] arg2;
    logic [12:0] arg3;
  } command_t;

  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_QUEUED,
    HOST_OPEN
  } host_state_t;

  typedef enum logic [1:0] {
    FAULT_IDLE,
    FAULT_PRESENT,
    FAULT_APPLY,
    FAULT_DROP
  } fault_state_t;

  // hclk side
  logic [3:0][31:0] arguments;
  logic             readyout_q;
  logic             resp_q;
  logic [31:0]      rdata_q;
  logic             command_wait;
  logic [3:0]       argument_write;
  host_state_t      host_state;
  command_t         command_held;
  logic             request_toggle;
  logic             host_clear;
  logic             fault_irq_q;
  logic             irq_enable_write;
  logic             fault_enable;
  logic             core_clear_host;
  logic             core_absorb_host;
  logic             host_clear_echo_host;
  logic             acknowledge_host;
  logic             pending_host;

  // clk side
  logic          core_reset;
  logic          request_core;
  logic          host_clear_core;
  logic          core_clear_echo_core;
  logic          fault_ack_core;
  logic          core_clear;
  logic [1:0]    settle;
  logic          absorb;
  logic          core_absorb;
  logic          taken_toggle;
  logic          acknowledge_toggle;
  logic          request_new;
  logic          command_start;
  logic          command_active;
  logic          command_launch;
  logic          command_done;
  command_t      command_core;
  logic          immediate_done;
  logic          inv_wait;
  logic          fault_command;
  logic          fault_done;
  fault_state_t  fault_state;
  logic          pending_core;
  fault_record_t record_core;

  // ---------------------------------------------------------------------------
  // hclk domain

  // synchronize the core state into hclk
  ptw_sync #(.WIDTH(1), .STAGES(2)) u_core_clear_sync (
    .clk (hclk),
    .d   (core_clear),
    .q   (core_clear_host)
  );

  ptw_sync #(.WIDTH(1), .STAGES(2)) u_core_absorb_sync (
    .clk (hclk),
    .d   (core_absorb),
    .q   (core_absorb_host)
  );

  ptw_sync #(.WIDTH(1), .STAGES(2)) u_host_clear_echo_sync (
    .clk (hclk),
    .d   (host_clear_core),
    .q   (host_clear_echo_host)
  );

  ptw_sync #(.WIDTH(1), .STAGES(2)) u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge_toggle),
    .q   (acknowledge_host)
  );

  ptw_sync #(.WIDTH(1), .STAGES(2)) u_pending_sync (
    .clk (hclk),
    .d   (pending_core),
    .q   (pending_host)
  );

  // address phase decode
  logic       transfer;
  logic       size_ok;
  logic       select_id;
  logic       select_status;
  logic       select_irq_enable;
  logic [3:0] select_argument;
  logic       select_cmd;
  logic       select_fault;
  logic       select_any;
  logic       access_error;
  logic       core_ready_host;
  logic       cmd_busy;

  assign transfer = ahb_sel & ahb_ready & ((ahb_trans == TRANS_NONSEQ) | (ahb_trans == TRANS_SEQ));
  assign size_ok = ahb_size == 3'b010;
  assign select_id = ahb_addr == ADDRESS_ID;
  assign select_status = ahb_addr == ADDRESS_STATUS;
  assign select_irq_enable = ahb_addr == ADDRESS_IRQ_ENABLE;
  assign select_argument[0] = ahb_addr == ADDRESS_ARG0;
  assign select_argument[1] = ahb_addr == ADDRESS_ARG1;
  assign select_argument[2] = ahb_addr == ADDRESS_ARG2;
  assign select_argument[3] = ahb_addr == ADDRESS_ARG3;
  assign select_cmd = ahb_addr == ADDRESS_CMD;
  assign select_fault = (ahb_addr == ADDRESS_FAULT_INFO) | (ahb_addr == ADDRESS_FAULT_VA_LO)
                      | (ahb_addr == ADDRESS_FAULT_VA_HI);
  assign select_any = select_id | select_status | select_irq_enable | (|select_argument) | select_cmd
                    | select_fault;
  assign core_ready_host = ~core_clear_host;
  assign cmd_busy = host_state != HOST_IDLE;

  // refuse what the address phase already shows to be wrong
  always_comb begin
    access_error = ~size_ok | ~select_any;
    if (ahb_write & (select_id | select_status | select_fault)) begin
      access_error = 1'b1;
    end
    if (~ahb_write & select_cmd) begin
      access_error = 1'b1;
    end
    if (~ahb_write & select_fault & ~core_ready_host) begin
      access_error = 1'b1;
    end
  end

  // Read data, with a write to the same argument in its data phase passed through. It is selected by the
  // word index alone and cleared outside the register window, to keep the path from ahb_addr short.
  logic [31:0] read_word;
  logic [31:0] read_data;
  logic        window;

  always_comb begin
    case (ahb_addr[5:2])
      ADDRESS_ID[5:2]: read_word = {ID_PART, ID_VERSION, metal_revision, walkers};
      ADDRESS_STATUS[5:2]: read_word = {29'b0, pending_host, cmd_busy, core_ready_host};
      ADDRESS_IRQ_ENABLE[5:2]: read_word = {31'b0, irq_enable_write ? ahb_wdata[0] : fault_enable};
      ADDRESS_ARG0[5:2]: read_word = argument_write[0] ? ahb_wdata : arguments[0];
      ADDRESS_ARG1[5:2]: read_word = argument_write[1] ? ahb_wdata : arguments[1];
      ADDRESS_ARG2[5:2]: read_word = argument_write[2] ? ahb_wdata : arguments[2];
      ADDRESS_ARG3[5:2]: read_word = argument_write[3] ? ahb_wdata : arguments[3];
      ADDRESS_FAULT_INFO[5:2]: read_word = {23'b0, 1'b1, 2'b0, record_core.stream, record_core.write,
                                            record_core.code};
      ADDRESS_FAULT_VA_LO[5:2]: read_word = record_core.gva[31:0];
      ADDRESS_FAULT_VA_HI[5:2]: read_word = {16'b0, record_core.gva[47:32]};
      default: read_word = '0;
    endcase
    // The record is held in the core domain and only read while the synchronized pending level is high.
    if (ahb_addr[5:4] == ADDRESS_FAULT_INFO[5:4] && !pending_host) begin
      read_word = '0;
    end
  end

  assign window = (ahb_addr[11:6] == 6'b0) & (ahb_addr[1:0] == 2'b00);
  assign read_data = window ? read_word : '0;

  // decide a command write in its data phase
  logic opcode_valid;
  logic command_error;
  logic command_accept;

  assign opcode_valid = (ahb_wdata[3:0] >= 4'd1) & (ahb_wdata[3:0] <= 4'd7);
  assign command_error = ~core_ready_host | cmd_busy | ~opcode_valid;
  assign command_accept = command_wait & ~host_clear & ~command_error;

  // AHB-Lite response
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      readyout_q <= 1'b1;
      resp_q <= 1'b0;
      rdata_q <= '0;
      command_wait <= 1'b0;
      argument_write <= '0;
    end else if (command_wait) begin
      // The opcode is only seen in the data phase, and the outputs are registered, so a command write
      // takes one wait state. After hresetn it waits longer, until the core has seen the reset, because a
      // request sent just before the reset may still be reading the held copy.
      if (~core_ready_host | ~host_clear) begin
        command_wait <= 1'b0;
        readyout_q <= ~command_error;
        resp_q <= command_error;
      end
    end else if (!readyout_q) begin
      readyout_q <= 1'b1;
    end else begin
      argument_write <= '0;
      readyout_q <= 1'b1;
      resp_q <= 1'b0;
      rdata_q <= (transfer & ~ahb_write) ? read_data : '0;
      if (transfer) begin
        if (access_error) begin
          readyout_q <= 1'b0;
          resp_q <= 1'b1;
        end else if (ahb_write & select_cmd) begin
          readyout_q <= 1'b0;
          command_wait <= 1'b1;
        end else if (ahb_write) begin
          argument_write <= select_argument;
        end
      end
    end
  end

  // data phase of an accepted write to IRQ_ENABLE
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      irq_enable_write <= 1'b0;
    end else begin
      irq_enable_write <= readyout_q & ~command_wait & transfer & size_ok & ahb_write & select_irq_enable;
    end
  end

  // fault interrupt enable
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      fault_enable <= 1'b1;
    end else if (irq_enable_write) begin
      fault_enable <= ahb_wdata[0];
    end
  end

  assign ahb_readyout = readyout_q;
  assign ahb_resp = resp_q;
  assign ahb_rdata = rdata_q;

  // argument registers
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      arguments <= '0;
    end else if (readyout_q) begin
      for (int i = 0; i < 4; i++) begin
        if (argument_write[i]) begin
          arguments[i] <= ahb_wdata;
        end
      end
    end
  end

  // Hold a copy of the command for the core. It is not reset by hresetn: a request sent just before the
  // reset can still be taken by the core, and it must then read the command that was written.
  always_ff @(posedge hclk) begin
    if (command_accept) begin
      command_held.opcode <= ahb_wdata[2:0];
      command_held.arg0 <= arguments[0];
      command_held.arg1 <= arguments[1];
      command_held.arg2 <= arguments[2];
      command_held.arg3 <= arguments[3][12:0];
    end
  end

  // Clear the handshake after hresetn until the core echoes it. The request toggle goes back to 0 at the
  // same edge; it crosses through two more stages than host_clear, so the core sees the clear first and
  // follows the toggle instead of taking it as a command.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      host_clear <= 1'b1;
    end else if (host_clear_echo_host) begin
      host_clear <= 1'b0;
    end
  end

  // send the command once both domains have left their clear state
  logic link_ready;

  assign link_ready = ~host_clear & ~host_clear_echo_host & ~core_absorb_host & ~core_clear_host
                      & (acknowledge_host == request_toggle);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      host_state <= HOST_IDLE;
      request_toggle <= 1'b0;
    end else if (core_clear_host) begin
      // The core reset cancels the command. The core follows the toggle until hclk has seen its reset.
      host_state <= HOST_IDLE;
    end else begin
      case (host_state)
        HOST_QUEUED: begin
          if (link_ready) begin
            request_toggle <= ~request_toggle;
            host_state <= HOST_OPEN;
          end
        end
        HOST_OPEN: begin
          if (acknowledge_host == request_toggle) begin
            host_state <= HOST_IDLE;
          end
        end
        default: begin
          if (command_accept) begin
            host_state <= HOST_QUEUED;
          end
        end
      endcase
    end
  end

  // fault interrupt register, also the acknowledge of the pending level
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      fault_irq_q <= 1'b0;
    end else begin
      fault_irq_q <= pending_host;
    end
  end

  // The enable acts at the port only, because fault_irq_q is also the acknowledge that the core waits for.
  assign fault_irq = fault_irq_q & fault_enable;

  // ---------------------------------------------------------------------------
  // clk domain

  // synchronize the hclk state into the core
  ptw_sync #(.WIDTH(1), .STAGES(4)) u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_core)
  );

  ptw_sync #(.WIDTH(1), .STAGES(2)) u_host_clear_sync (
    .clk (clk),
    .d   (host_clear),
    .q   (host_clear_core)
  );

  ptw_sync #(.WIDTH(1), .STAGES(2)) u_core_clear_echo_sync (
    .clk (clk),
    .d   (core_clear_host),
    .q   (core_clear_echo_core)
  );

  ptw_sync #(.WIDTH(1), .STAGES(2)) u_fault_ack_sync (
    .clk (clk),
    .d   (fault_irq_q),
    .q   (fault_ack_core)
  );

  // copy the core reset to cut its load
  always_ff @(posedge clk) begin
    core_reset <= rst;
  end

  // hold the core reset state until hclk echoes it
  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_clear <= 1'b1;
    end else if (core_clear_echo_core) begin
      core_clear <= 1'b0;
    end
  end

  // Follow the request toggle while either side clears, and for three cycles after, so that a toggle
  // still in its synchronizer when the clear ends is followed too and never starts a command.
  always_ff @(posedge clk) begin
    if (core_reset | core_clear | host_clear_core) begin
      settle <= 2'd3;
    end else if (settle != 2'd0) begin
      settle <= settle - 2'd1;
    end
  end

  assign absorb = core_reset | core_clear | host_clear_core | (settle != 2'd0);

  always_ff @(posedge clk) begin
    core_absorb <= absorb;
  end

  // take a new request only while idle and not clearing
  assign request_new = ~command_active & (request_core != taken_toggle);
  assign command_start = request_new & ~absorb;

  always_ff @(posedge clk) begin
    if (absorb) begin
      taken_toggle <= request_core;
      acknowledge_toggle <= request_core;
    end else begin
      if (command_start) begin
        taken_toggle <= request_core;
      end
      if (command_done) begin
        acknowledge_toggle <= taken_toggle;
      end
    end
  end

  // Copy the held command, which has been stable since before the toggle. The copy does not wait for
  // the clear to end, to keep the clear off this wide load; a command that is not started is not used.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      command_core <= '0;
    end else if (request_new) begin
      command_core <= command_held;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      command_active <= 1'b0;
      command_launch <= 1'b0;
    end else begin
      command_launch <= command_start;
      if (command_start) begin
        command_active <= 1'b1;
      end else if (command_done) begin
        command_active <= 1'b0;
      end
    end
  end

  // send the command to its unit
  logic opcode_inv;
  logic opcode_fault;

  assign opcode_inv = (command_core.opcode >= OPCODE_INV_ALL) & (command_core.opcode <= OPCODE_INV_PAGE);
  assign opcode_fault = (command_core.opcode == OPCODE_RETRY) | (command_core.opcode == OPCODE_ABORT);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ctx_write_valid <= 1'b0;
      inv_req_valid <= 1'b0;
      fault_command <= 1'b0;
      immediate_done <= 1'b0;
      inv_wait <= 1'b0;
    end else begin
      ctx_write_valid <= command_launch & (command_core.opcode == OPCODE_SET_CONTEXT);
      inv_req_valid <= command_launch & opcode_inv;
      fault_command <= command_launch & opcode_fault;
      immediate_done <= command_launch & ~opcode_inv & ~opcode_fault;
      if (command_launch & opcode_inv) begin
        inv_wait <= 1'b1;
      end else if (inv_req_done) begin
        inv_wait <= 1'b0;
      end
    end
  end

  assign command_done = immediate_done | (inv_wait & inv_req_done) | fault_done;

  // command outputs
  assign ctx_write.index = command_core.arg3[11:8];
  assign ctx_write.valid = command_core.arg3[12];
  assign ctx_write.vmid = command_core.arg0[15:0];
  assign ctx_write.asid = command_core.arg0[31:16];
  assign ctx_write.guest_root = {command_core.arg3[3:0], command_core.arg1};
  assign ctx_write.host_root = {command_core.arg3[7:4], command_core.arg2};

  always_comb begin
    case (command_core.opcode)
      OPCODE_INV_VMID: inv_req.kind = INV_VMID;
      OPCODE_INV_ASID: inv_req.kind = INV_ASID;
      OPCODE_INV_PAGE: inv_req.kind = INV_PAGE;
      default: inv_req.kind = INV_ALL;
    endcase
  end

  assign inv_req.vmid = command_core.arg0[15:0];
  assign inv_req.asid = command_core.arg0[31:16];
  assign inv_req.vpn = {command_core.arg3[3:0], command_core.arg1};

  // Present one fault at a time. After a retry or abort the pending level stays low and the record
  // unchanged until hclk shows the low level back; only then does the command complete and the next
  // fault get taken, so every fault is reported once with a stable record.
  logic fault_seen;

  assign fault_seen = (fault_state == FAULT_PRESENT) & fault_ack_core;

  // Take a new fault only once hclk shows no pending level, also after a core reset, which clears
  // pending_core two hclk cycles before hclk sees it fall. The record has no reset, so a read that
  // hclk takes in those cycles returns the record that it presented.
  logic fault_take;

  assign fault_take = (fault_state == FAULT_IDLE) & fault_valid & ~fault_ack_core;

  always_ff @(posedge clk) begin
    if (~core_reset & fault_take) begin
      record_core <= fault_record;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fault_state <= FAULT_IDLE;
      pending_core <= 1'b0;
      head_cmd_valid <= 1'b0;
      head_cmd_abort <= 1'b0;
    end else begin
      head_cmd_valid <= 1'b0;
      case (fault_state)
        FAULT_IDLE: begin
          if (fault_take) begin
            pending_core <= 1'b1;
            fault_state <= FAULT_PRESENT;
          end
        end
        FAULT_PRESENT: begin
          // apply the command only to a fault that hclk has shown
          if (fault_command & fault_ack_core) begin
            head_cmd_valid <= 1'b1;
            head_cmd_abort <= command_core.opcode == OPCODE_ABORT;
            fault_state <= FAULT_APPLY;
          end
        end
        FAULT_APPLY: begin
          if (head_cmd_done) begin
            pending_core <= 1'b0;
            fault_state <= FAULT_DROP;
          end
        end
        FAULT_DROP: begin
          if (!fault_ack_core) begin
            fault_state <= FAULT_IDLE;
          end
        end
      endcase
    end
  end

  // complete at once when no shown fault is there to act on
  assign fault_done = (fault_command & ~fault_seen) | ((fault_state == FAULT_DROP) & ~fault_ack_core);

endmodule
