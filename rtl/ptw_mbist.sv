// Memory BIST control

module ptw_mbist
  import ptw_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            test_mode,
  input  logic            tck,
  input  logic            trst_n,
  input  logic            mbist_start,
  output logic [41:0]     mbist_status,
  output logic            mbist_active,
  output logic            mbist_clear,
  output mbist_req_t      mbist_req_tcache,
  output mbist_req_t      mbist_req_gpsc,
  output mbist_req_t      mbist_req_ntlb,
  output mbist_req_t      mbist_req_hpsc,
  output mbist_req_t      mbist_req_queue,
  input  logic [7:0][63:0] rdata_tcache,
  input  logic [3:0][63:0] rdata_gpsc,
  input  logic [3:0][63:0] rdata_ntlb,
  input  logic [1:0][63:0] rdata_hpsc,
  input  logic [1:0][63:0] rdata_queue
);

  localparam int GROUPS = 5;
  localparam int TCACHE = 0;
  localparam int GPSC = 1;
  localparam int NTLB = 2;
  localparam int HPSC = 3;
  localparam int QUEUE = 4;

  // tck side
  logic        start_request;
  logic        start_ack_tck;
  logic [41:0] status_tck;

  // clk side
  logic             tap_reset;
  logic             clear_all;
  logic             core_reset;
  logic             tap_reset_local;
  logic             request_core;
  logic             request_seen;
  logic             acknowledge_delay;
  logic             start_ack;
  logic             start_now;
  logic             running;
  logic             engine_start;
  logic             finishing;
  logic             done;
  logic             status_running;
  logic [MACROS-1:0] pass;
  logic [MACROS-1:0] fail;
  logic [GROUPS-1:0] engine_busy;
  logic [GROUPS-1:0] engine_clock;
  logic [GROUPS-1:0] engine_ce;
  logic [GROUPS-1:0] engine_we;
  logic [GROUPS-1:0][7:0] engine_addr;
  logic [GROUPS-1:0] engine_data;

  // ---------------------------------------------------------------------------
  // tck domain

  // update the start request on the falling edge, as the TAP updates its registers, and hold it until
  // the core acknowledges it
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_request <= 1'b0;
    end else if (mbist_start) begin
      start_request <= 1'b1;
    end else if (start_ack_tck) begin
      start_request <= 1'b0;
    end
  end

  ptw_sync #(.WIDTH(1), .STAGES(2)) u_start_ack_sync (
    .clk (tck),
    .d   (start_ack),
    .q   (start_ack_tck)
  );

  // The results and the running bit settle a cycle before done rises, so the status crosses as a group
  // of plain synchronizers.
  ptw_sync #(.WIDTH(42), .STAGES(2)) u_status_sync (
    .clk (tck),
    .d   ({pass, fail, done, status_running}),
    .q   (status_tck)
  );

  // show a requested run as running with its result cleared
  assign mbist_status = start_request ? {40'b0, 1'b0, 1'b1} : status_tck;

  // ---------------------------------------------------------------------------
  // clk domain

  // trst_n also resets the control and the result in the core domain
  ptw_reset_sync u_tap_reset_sync (
    .clk       (clk),
    .rst_n     (trst_n),
    .test_mode (test_mode),
    .rst       (tap_reset)
  );

  // copy both resets to cut their load
  always_ff @(posedge clk) begin
    core_reset <= rst;
    tap_reset_local <= tap_reset;
  end

  assign clear_all = core_reset | tap_reset_local;

  ptw_sync #(.WIDTH(1), .STAGES(2)) u_start_sync (
    .clk (clk),
    .d   (start_request),
    .q   (request_core)
  );

  // start on the rising request, acknowledge two cycles after the run has begun
  always_ff @(posedge clk) begin
    request_seen <= request_core;
    acknowledge_delay <= request_seen;
    start_ack <= acknowledge_delay;
  end

  assign start_now = request_core & ~request_seen & ~running & ~clear_all;

  // Run control. The status shows running low a cycle before done rises, so the tck side never sees both
  // high at the end of a run.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      running <= 1'b0;
      status_running <= 1'b0;
      engine_start <= 1'b0;
      finishing <= 1'b0;
      done <= 1'b0;
      pass <= '0;
    end else if (tap_reset_local) begin
      // abort a run and still clear the valid bits, because the macros were overwritten
      status_running <= 1'b0;
      engine_start <= 1'b0;
      done <= 1'b0;
      pass <= '0;
      if (running & ~finishing) begin
        finishing <= 1'b1;
      end else begin
        finishing <= 1'b0;
        running <= 1'b0;
      end
    end else begin
      engine_start <= start_now;
      if (start_now) begin
        running <= 1'b1;
        status_running <= 1'b1;
        done <= 1'b0;
        pass <= '0;
      end else if (finishing) begin
        finishing <= 1'b0;
        running <= 1'b0;
        done <= 1'b1;
      end else if (running & ~engine_start & ~(|engine_busy)) begin
        finishing <= 1'b1;
        status_running <= 1'b0;
        pass <= ~fail;
      end
    end
  end

  // units clear their valid bits in the last cycle of the run
  assign mbist_active = running;
  assign mbist_clear = finishing;

  // clock the engines only while they start, run or clear
  for (genvar g = 0; g < GROUPS; g++) begin : gen_gate
    ptw_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (clear_all | engine_start | engine_busy[g]),
      .test_enable (scan_en),
      .gated_clk   (engine_clock[g])
    );
  end

  // one engine for each macro group
  ptw_mbist_engine #(.ADDRESS_BITS(8), .MACROS(8)) u_tcache_engine (
    .clk   (engine_clock[TCACHE]),
    .clear (clear_all),
    .start (engine_start),
    .rdata (rdata_tcache),
    .ce    (engine_ce[TCACHE]),
    .we    (engine_we[TCACHE]),
    .addr  (engine_addr[TCACHE]),
    .data  (engine_data[TCACHE]),
    .busy  (engine_busy[TCACHE]),
    .fail  (fail[7:0])
  );

  ptw_mbist_engine #(.ADDRESS_BITS(8), .MACROS(4)) u_gpsc_engine (
    .clk   (engine_clock[GPSC]),
    .clear (clear_all),
    .start (engine_start),
    .rdata (rdata_gpsc),
    .ce    (engine_ce[GPSC]),
    .we    (engine_we[GPSC]),
    .addr  (engine_addr[GPSC]),
    .data  (engine_data[GPSC]),
    .busy  (engine_busy[GPSC]),
    .fail  (fail[11:8])
  );

  ptw_mbist_engine #(.ADDRESS_BITS(8), .MACROS(4)) u_ntlb_engine (
    .clk   (engine_clock[NTLB]),
    .clear (clear_all),
    .start (engine_start),
    .rdata (rdata_ntlb),
    .ce    (engine_ce[NTLB]),
    .we    (engine_we[NTLB]),
    .addr  (engine_addr[NTLB]),
    .data  (engine_data[NTLB]),
    .busy  (engine_busy[NTLB]),
    .fail  (fail[15:12])
  );

  ptw_mbist_engine #(.ADDRESS_BITS(7), .MACROS(2)) u_hpsc_engine (
    .clk   (engine_clock[HPSC]),
    .clear (clear_all),
    .start (engine_start),
    .rdata (rdata_hpsc),
    .ce    (engine_ce[HPSC]),
    .we    (engine_we[HPSC]),
    .addr  (engine_addr[HPSC]),
    .data  (engine_data[HPSC]),
    .busy  (engine_busy[HPSC]),
    .fail  (fail[17:16])
  );

  ptw_mbist_engine #(.ADDRESS_BITS(7), .MACROS(2)) u_queue_engine (
    .clk   (engine_clock[QUEUE]),
    .clear (clear_all),
    .start (engine_start),
    .rdata (rdata_queue),
    .ce    (engine_ce[QUEUE]),
    .we    (engine_we[QUEUE]),
    .addr  (engine_addr[QUEUE]),
    .data  (engine_data[QUEUE]),
    .busy  (engine_busy[QUEUE]),
    .fail  (fail[19:18])
  );

  // requests to the wrappers; every group stays on the test path until the last engine ends
  mbist_req_t [GROUPS-1:0] request;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      request[g].active = running;
      request[g].ce = engine_ce[g];
      request[g].we = engine_we[g];
      request[g].addr = engine_addr[g];
      request[g].wdata = {64{engine_data[g]}};
    end
  end

  assign mbist_req_tcache = request[TCACHE];
  assign mbist_req_gpsc = request[GPSC];
  assign mbist_req_ntlb = request[NTLB];
  assign mbist_req_hpsc = request[HPSC];
  assign mbist_req_queue = request[QUEUE];

endmodule
