// ----------------------------------------------------------------------
// rx_slice_miter.sv
// Input slice of release 2.1 against release 4.0
// ----------------------------------------------------------------------

module miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sweep_busy,
  input  logic         stall,
  input  logic         bubble_req,
  input  logic [255:0] mode_table,
  input  logic [255:0] s_tdata,
  input  logic [31:0]  s_tkeep,
  input  logic         s_tlast,
  input  logic [15:0]  s_tuser,
  input  logic         s_tvalid
);

  logic         old_ready;
  logic         old_valid;
  logic         old_first;
  logic         old_last;
  logic [5:0]   old_count;
  logic [15:0]  old_tuser;
  logic [255:0] old_data;
  logic [1:0]   old_mode;

  logic         new_ready;
  logic         new_valid;
  logic         new_first;
  logic         new_last;
  logic [5:0]   new_count;
  logic [15:0]  new_tuser;
  logic [255:0] new_data;
  logic [1:0]   new_mode;

  txas_rx_slice_old u_old (
    .clk (clk), .rst_n (rst_n), .sweep_busy (sweep_busy), .stall (stall),
    .bubble_req (bubble_req), .mode_table (mode_table),
    .s_tdata (s_tdata), .s_tkeep (s_tkeep), .s_tlast (s_tlast), .s_tuser (s_tuser),
    .s_tvalid (s_tvalid), .s_tready (old_ready),
    .beat_valid (old_valid), .beat_first (old_first), .beat_last (old_last),
    .beat_count (old_count), .beat_tuser (old_tuser), .beat_data (old_data),
    .beat_mode (old_mode)
  );

  txas_rx_slice_new u_new (
    .clk (clk), .rst_n (rst_n), .sweep_busy (sweep_busy), .stall (stall),
    .bubble_req (bubble_req), .mode_table (mode_table),
    .s_tdata (s_tdata), .s_tkeep (s_tkeep), .s_tlast (s_tlast), .s_tuser (s_tuser),
    .s_tvalid (s_tvalid), .s_tready (new_ready),
    .beat_valid (new_valid), .beat_first (new_first), .beat_last (new_last),
    .beat_count (new_count), .beat_tuser (new_tuser), .beat_data (new_data),
    .beat_mode (new_mode)
  );

  // Reset in the first cycle, free afterwards
  logic started = 1'b0;
  logic reset_seen = 1'b0;
  logic reset_previous = 1'b0;
  logic sweep_previous = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    reset_previous <= !rst_n;
    sweep_previous <= sweep_busy;
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // The sweep starts only at the release of a reset, as the register core's does
  always_comb begin
    if (started && sweep_busy && !sweep_previous) begin
      assume (reset_previous);
    end
  end

  // Contiguous tkeep on every offered beat
  always_comb begin
    if (s_tvalid) begin
      assume ((s_tkeep & (s_tkeep + 32'd1)) == 32'd0);
    end
  end

  // Ports equal in every cycle, beat fields with a released beat
  always_comb begin
    if (reset_seen) begin
      assert (old_ready == new_ready);
      assert (old_valid == new_valid);
      if (old_valid) begin
        assert (old_first == new_first);
        assert (old_last  == new_last);
        assert (old_count == new_count);
        assert (old_tuser == new_tuser);
        assert (old_data  == new_data);
        assert (old_mode  == new_mode);
      end
    end
  end

  // Reachability of the cases that matter
  always_comb begin
    if (reset_seen) begin
      cover (old_valid && old_first && old_last);
      cover (old_valid && !old_first && old_last && (old_mode == 2'd1) && (old_count > 6'd28));
      cover (old_valid && !old_first && old_last && (old_mode == 2'd2) && (old_count == 6'd25));
      cover (old_ready && s_tvalid && !sweep_busy);
    end
  end

endmodule
