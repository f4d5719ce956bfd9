// ----------------------------------------------------------------------
// tx_slice_miter.sv
// Output slice of release 2.1 against release 4.0
// ----------------------------------------------------------------------

// Both output slices, renamed apart, take the same inputs. They start
// from any one state that they share (the new slice's stall copy equal
// to its skid valid flag), so that reset and every state reached from it
// are covered. In every cycle the valid flag and the stall agree; tdata,
// tkeep, tlast and tuser agree whenever tvalid is high, and the skid's
// fields whenever the skid holds a beat. Release 4.0 loads its output
// bank during a reset whatever the MAC does, so while tvalid is low the
// data fields may differ, as the interface allows.
module miter (
  input logic         clk,
  input logic         rst_n,
  input logic         in_valid,
  input logic [255:0] in_data,
  input logic [31:0]  in_keep,
  input logic         in_last,
  input logic [15:0]  in_tuser,
  input logic         m_tready
);

  wire         old_stall, new_stall;
  wire [255:0] old_m_tdata, new_m_tdata;
  wire [31:0]  old_m_tkeep, new_m_tkeep;
  wire         old_m_tlast, new_m_tlast;
  wire [15:0]  old_m_tuser, new_m_tuser;
  wire         old_m_tvalid, new_m_tvalid;
  wire         old_skid_valid, new_skid_valid;
  wire [255:0] old_skid_data, new_skid_data;
  wire [31:0]  old_skid_keep, new_skid_keep;
  wire         old_skid_last, new_skid_last;
  wire [15:0]  old_skid_tuser, new_skid_tuser;

  tx_old u_old (
    .clk (clk), .rst_n (rst_n), .in_valid (in_valid), .in_data (in_data), .in_keep (in_keep),
    .in_last (in_last), .in_tuser (in_tuser), .stall (old_stall), .m_tdata (old_m_tdata),
    .m_tkeep (old_m_tkeep), .m_tlast (old_m_tlast), .m_tuser (old_m_tuser), .m_tvalid (old_m_tvalid),
    .m_tready (m_tready), .skid_valid (old_skid_valid), .skid_data (old_skid_data),
    .skid_keep (old_skid_keep), .skid_last (old_skid_last), .skid_tuser (old_skid_tuser));

  tx_new u_new (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .in_valid (in_valid), .in_data (in_data),
    .in_keep (in_keep), .in_last (in_last), .in_tuser (in_tuser), .stall (new_stall),
    .m_tdata (new_m_tdata), .m_tkeep (new_m_tkeep), .m_tlast (new_m_tlast), .m_tuser (new_m_tuser),
    .m_tvalid (new_m_tvalid), .m_tready (m_tready), .skid_valid (new_skid_valid),
    .skid_data (new_skid_data), .skid_keep (new_skid_keep), .skid_last (new_skid_last),
    .skid_tuser (new_skid_tuser));

  wire flags_equal = old_m_tvalid == new_m_tvalid && old_stall == new_stall
                  && old_skid_valid == new_skid_valid;
  wire beat_equal  = !old_m_tvalid || (old_m_tdata == new_m_tdata && old_m_tkeep == new_m_tkeep
                  && old_m_tlast == new_m_tlast && old_m_tuser == new_m_tuser);
  wire skid_equal  = !old_skid_valid || (old_skid_data == new_skid_data
                  && old_skid_keep == new_skid_keep && old_skid_last == new_skid_last
                  && old_skid_tuser == new_skid_tuser);

  reg started = 1'b0;
  always @($global_clock) started <= 1'b1;

  always @* begin
    if (!started) begin
      assume (!clk);
      assume (flags_equal && beat_equal && skid_equal);
      assume (new_stall == new_skid_valid);
    end
    assert (flags_equal);
    assert (beat_equal);
    assert (skid_equal);
  end

  // The slices reach a refused beat with the skid full, and a reset there
  always @* begin
    cover (started && old_skid_valid && old_m_tvalid && !m_tready);
    cover (started && old_skid_valid && !rst_n);
  end

endmodule
