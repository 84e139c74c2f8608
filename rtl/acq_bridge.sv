// Fabric to core bridge

module acq_bridge (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        clk_fabric,
  // the fabric reset is also sampled by the core half on purpose
  /* verilator lint_off SYNCASYNCNET */
  input  logic        fabric_rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic        f_req,
  input  logic        f_write,
  input  logic [15:0] f_addr,
  input  logic [31:0] f_wdata,
  output logic        f_done,
  output logic        f_error,
  output logic [31:0] f_rdata,
  output logic        f_ready,

  output logic        req,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        done,
  input  logic        done_error,
  input  logic [31:0] done_rdata
);

  logic        core_up_fabric;
  logic        ack_sync;
  logic        ack_seen;
  logic        req_toggle;
  logic        waiting;
  logic        handshake_idle;
  logic        hold_write;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;

  logic        fabric_up_core;
  logic        req_sync;
  logic        req_seen;
  logic        ack_toggle;
  logic        busy;
  logic        response_error;
  logic [31:0] response_rdata;

  // Fabric half

  // see the core half come up, and its acknowledge
  acq_sync u_core_up_sync (
    .clk   (clk_fabric),
    .rst_n (fabric_rst_n),
    .d     (fabric_up_core),
    .q     (core_up_fabric)
  );

  acq_sync u_ack_sync (
    .clk   (clk_fabric),
    .rst_n (fabric_rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  // Delay the acknowledge one cycle more than the core state, so that when a core reset
  // clears both, the clear of this half always comes first and no acknowledge is faked.
  always_ff @(posedge clk_fabric or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      ack_seen <= 1'b0;
    end else begin
      ack_seen <= ack_sync;
    end
  end

  assign handshake_idle = (ack_seen == req_toggle);
  assign f_ready = core_up_fabric & handshake_idle;

  // send a request, wait for its answer, or end it when the core half goes down
  always_ff @(posedge clk_fabric or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      req_toggle <= 1'b0;
      waiting <= 1'b0;
      f_done <= 1'b0;
      f_error <= 1'b0;
    end else if (!core_up_fabric) begin
      req_toggle <= 1'b0;
      waiting <= 1'b0;
      f_done <= waiting | f_req;
      f_error <= 1'b1;
    end else if (waiting) begin
      waiting <= ~handshake_idle;
      f_done <= handshake_idle;
      f_error <= handshake_idle ? response_error : 1'b1;
    end else if (f_req) begin
      req_toggle <= req_toggle ^ handshake_idle;
      waiting <= handshake_idle;
      f_done <= ~handshake_idle;
      f_error <= 1'b1;
    end else begin
      f_done <= 1'b0;
    end
  end

  // hold the request for the core half
  always_ff @(posedge clk_fabric) begin
    if (f_req & ~waiting) begin
      hold_write <= f_write;
      hold_addr <= f_addr;
      hold_wdata <= f_wdata;
    end
  end

  // take the answer when the acknowledge arrives
  always_ff @(posedge clk_fabric) begin
    if (waiting & handshake_idle) begin
      f_rdata <= response_rdata;
    end
  end

  // Core half

  // see the fabric reset, and the request
  acq_sync u_fabric_up_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (fabric_rst_n),
    .q     (fabric_up_core)
  );

  acq_sync u_req_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  // Delay the request one cycle more than the fabric state, for the same reason as above.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      req_seen <= 1'b0;
    end else begin
      req_seen <= req_sync;
    end
  end

  // take a request, pass it on and acknowledge its answer
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ack_toggle <= 1'b0;
      busy <= 1'b0;
      req <= 1'b0;
    end else if (!fabric_up_core) begin
      ack_toggle <= 1'b0;
      busy <= 1'b0;
      req <= 1'b0;
    end else if (busy) begin
      ack_toggle <= ack_toggle ^ done;
      busy <= ~done;
      req <= 1'b0;
    end else begin
      busy <= (req_seen != ack_toggle);
      req <= (req_seen != ack_toggle);
    end
  end

  // copy the held request into the core domain
  always_ff @(posedge clk_core) begin
    if (~busy & (req_seen != ack_toggle)) begin
      req_write <= hold_write;
      req_addr <= hold_addr;
      req_wdata <= hold_wdata;
    end
  end

  // hold the answer for the fabric half
  always_ff @(posedge clk_core) begin
    if (busy & done) begin
      response_error <= done_error;
      response_rdata <= done_rdata;
    end
  end

endmodule
