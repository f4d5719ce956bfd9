// ----------------------------------------------------------------------
// txas_reg_mgmt.sv
// Register port, management clock side
// ----------------------------------------------------------------------

module txas_reg_mgmt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n_async,

  // Register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Request to the core
  output logic        req_level,
  output logic        req_we,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,

  // Return from the core
  input  logic        ack_level,
  input  logic        busy_level,
  input  logic        ready_level,
  input  logic [31:0] core_rdata
);

  logic ack_sync;
  logic busy_sync;
  logic ready_first;
  logic ready_sync;
  logic start;
  logic finish;

  // ----------------------------------------------------------------------
  // Returned levels
  // ----------------------------------------------------------------------

  txas_sync #(
    .STAGES      (3),
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (ack_level),
    .data_out (ack_sync)
  );

  // Busy resets high, so after a reset the port waits for the real level
  txas_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_busy_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (busy_level),
    .data_out (busy_sync)
  );

  // The core reset pin clears this flop at once, and the plain stages
  // behind it make every flop below see ready fall at the same edge.
  always_ff @(posedge clk or negedge core_rst_n_async) begin
    if (!core_rst_n_async) begin
      ready_first <= 1'b0;
    end else begin
      ready_first <= ready_level;
    end
  end

  txas_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_ready_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (ready_first),
    .data_out (ready_sync)
  );

  // ----------------------------------------------------------------------
  // Handshake
  // ----------------------------------------------------------------------

  // reg_req may stay high across reg_ack, so a new access starts only
  // after the previous handshake has returned low on both levels.
  assign start  = reg_req & ~req_level & ~ack_sync & ~busy_sync & ready_sync;
  assign finish = req_level & ack_sync & ready_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_level <= 1'b0;
    end else if (start) begin
      req_level <= 1'b1;
    end else if (finish) begin
      req_level <= 1'b0;
    end
  end

  // Held fields
  always_ff @(posedge clk) begin
    if (start) begin
      req_we    <= reg_we;
      req_addr  <= reg_addr;
      req_wdata <= reg_wdata;
    end
  end

  // Acknowledge and read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= finish;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      reg_rdata <= core_rdata;
    end
  end

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  // One-cycle acknowledge, request already lowered
  a_ack_single : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || (!reg_ack || !finish));

  a_ack_lowered : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || (!reg_ack || !req_level));

endmodule
