// ----------------------------------------------------------------------
// tail_proof_speed_top.sv
// Release 4.0 lane under the tail induction proof
// ----------------------------------------------------------------------

// The harness holds the input slice, the holding pipeline, the verdict
// FIFO and the rewrite of one lane, and the following abstractions:
//   - s_tdata, s_tuser and the verdict's TCI values are free inputs. They
//     reach no assertion, so synthesis of the harness drops the data path.
//   - The mode table is one free 2-bit entry, read by every VF and free in
//     every cycle, so it covers any table contents and any policy write.
//   - The output slice is left out and stall is a free input. Every unit
//     here sees the same stall, and a free one covers any MAC ready.
//   - sweep_busy and bubble_req are free inputs.
//   - The parser and the lookup are left out. A verdict enters the FIFO at
//     the edge that releases the frame's first beat, with a free kind and
//     the op that the lookup derives from the travelling mode; strip
//     applies where the free priority_form says so and the frame can hold
//     a tag. The FIFO keeps order and the rewrite reads its head only at
//     the pop, so a later verdict that still meets a_verdict_ready leaves
//     the same head at every pop.
//   - Reset is asserted in the first cycle only.
// A free input over-approximates the signal it replaces, so none of these
// can hide a violation. The input assumptions are the stream format alone:
// tkeep contiguous from byte 0 on every valid beat, all ones on a beat
// other than the last. The frame length limit and tvalid stability are not
// assumed.
//
// Release 4.0's input slice keeps its two beats in slots named by a read
// and a write pointer, and a slot holds tkeep in place of the byte count.
// The invariants on the old head and tail entries therefore read the slot
// at the read pointer and the other one, and bound each valid slot's tkeep
// by the stream format, which also fixes the byte count and the two flags
// taken from it. The pointer relations are added, in every cycle. All other
// assumptions, assertions and covers are those of the release 1.0 harness.

module tail_proof_speed_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stall,
  input  logic         sweep_busy,
  input  logic         bubble_req,

  // Input stream
  input  logic [255:0] s_tdata,
  input  logic [31:0]  s_tkeep,
  input  logic         s_tlast,
  input  logic [15:0]  s_tuser,
  input  logic         s_tvalid,

  // Free table and verdict values
  input  logic [1:0]   entry_mode,
  input  logic [1:0]   free_kind,
  input  logic         priority_form,
  input  logic [15:0]  free_stci,
  input  logic [15:0]  free_ctci
);

  // ------------------------------------------------------------------
  // Encodings and helpers
  // ------------------------------------------------------------------

  localparam logic [1:0] MODE_INSERT_ONE = 2'd1;
  localparam logic [1:0] MODE_INSERT_TWO = 2'd2;
  localparam logic [1:0] MODE_STRIP      = 2'd3;

  localparam logic [1:0] OP_NONE         = 2'd0;
  localparam logic [1:0] OP_INSERT_ONE   = 2'd1;
  localparam logic [1:0] OP_INSERT_TWO   = 2'd2;
  localparam logic [1:0] OP_STRIP        = 2'd3;

  // Last beat whose output needs one beat more
  function automatic logic needs_tail(input logic [1:0] mode, input logic [5:0] count);
    return ((mode == MODE_INSERT_ONE) && (count > 6'd28))
        || ((mode == MODE_INSERT_TWO) && (count > 6'd24));
  endfunction

  // Verdict op allowed for a frame of this mode and first beat
  function automatic logic op_fits(input logic [1:0] op, input logic [1:0] mode,
                                   input logic last, input logic [5:0] count);
    return ((op != OP_INSERT_ONE) || (mode == MODE_INSERT_ONE))
        && ((op != OP_INSERT_TWO) || (mode == MODE_INSERT_TWO))
        && ((op != OP_STRIP) || !last || (count >= 6'd18));
  endfunction

  // A beat of legal length for its place in the frame
  function automatic logic count_fits(input logic last, input logic [5:0] count);
    return (count >= 6'd1) && (count <= 6'd32) && (last || (count == 6'd32));
  endfunction

  // A tkeep of the stream format for its place in the frame
  function automatic logic keep_fits(input logic last, input logic [31:0] keep);
    return (keep != 32'd0) && ((keep & (keep + 32'd1)) == 32'd0) && (last || (&keep));
  endfunction

  // ------------------------------------------------------------------
  // Reset and stream format
  // ------------------------------------------------------------------

  logic initial_cycle = 1'b1;

  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
  end

  always_comb begin
    assume (rst_n == !initial_cycle);
  end

  always_comb begin
    if (s_tvalid) begin
      assume ((s_tkeep != 32'd0) && ((s_tkeep & (s_tkeep + 32'd1)) == 32'd0));
      assume (s_tlast || (&s_tkeep));
    end
  end

  // ------------------------------------------------------------------
  // Lane units
  // ------------------------------------------------------------------

  logic         s_tready;
  logic         rx_valid;
  logic         rx_first;
  logic         rx_last;
  logic [5:0]   rx_count;
  logic [15:0]  rx_tuser;
  logic [255:0] rx_data;
  logic [1:0]   rx_mode;

  txas_rx_slice u_rx_slice (
    .clk        (clk),
    .rst_n      (rst_n),
    .sweep_busy (sweep_busy),
    .stall      (stall),
    .bubble_req (bubble_req),
    .mode_table ({128{entry_mode}}),
    .s_tdata    (s_tdata),
    .s_tkeep    (s_tkeep),
    .s_tlast    (s_tlast),
    .s_tuser    (s_tuser),
    .s_tvalid   (s_tvalid),
    .s_tready   (s_tready),
    .beat_valid (rx_valid),
    .beat_first (rx_first),
    .beat_last  (rx_last),
    .beat_count (rx_count),
    .beat_tuser (rx_tuser),
    .beat_data  (rx_data),
    .beat_mode  (rx_mode)
  );

  logic         hold_valid;
  logic         hold_first;
  logic         hold_last;
  logic [5:0]   hold_count;
  logic [15:0]  hold_tuser;
  logic [255:0] hold_data;

  txas_hold #(
    .STAGES (8)
  ) u_hold (
    .clk       (clk),
    .rst_n     (rst_n),
    .advance   (!stall),
    .in_valid  (rx_valid),
    .in_first  (rx_first),
    .in_last   (rx_last),
    .in_count  (rx_count),
    .in_tuser  (rx_tuser),
    .in_data   (rx_data),
    .out_valid (hold_valid),
    .out_first (hold_first),
    .out_last  (hold_last),
    .out_count (hold_count),
    .out_tuser (hold_tuser),
    .out_data  (hold_data)
  );

  // Verdict at the first beat's release
  logic       verdict_push;
  logic [1:0] push_op;

  assign verdict_push = rx_valid && rx_first;

  always_comb begin
    case (rx_mode)
      MODE_INSERT_ONE: push_op = OP_INSERT_ONE;
      MODE_INSERT_TWO: push_op = OP_INSERT_TWO;
      MODE_STRIP:      push_op = (priority_form && !(rx_last && (rx_count < 6'd18))) ? OP_STRIP : OP_NONE;
      default:         push_op = OP_NONE;
    endcase
  end

  logic        verdict_pop;
  logic        verdict_valid;
  logic [1:0]  verdict_kind;
  logic [1:0]  verdict_op;
  logic [15:0] verdict_stci;
  logic [15:0] verdict_ctci;

  txas_verdict_fifo u_verdict_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .vd_valid   (verdict_push),
    .vd_kind    (free_kind),
    .vd_op      (push_op),
    .vd_stci    (free_stci),
    .vd_ctci    (free_ctci),
    .pop        (verdict_pop),
    .head_valid (verdict_valid),
    .head_kind  (verdict_kind),
    .head_op    (verdict_op),
    .head_stci  (verdict_stci),
    .head_ctci  (verdict_ctci)
  );

  logic         tx_valid;
  logic [255:0] tx_data;
  logic [31:0]  tx_keep;
  logic         tx_last;
  logic [15:0]  tx_tuser;
  logic         cu_valid;
  logic [6:0]   cu_vf;
  logic [1:0]   cu_kind;
  logic [15:0]  cu_bytes;

  txas_rewrite u_rewrite (
    .clk           (clk),
    .rst_n         (rst_n),
    .stall         (stall),
    .in_valid      (hold_valid),
    .in_first      (hold_first),
    .in_last       (hold_last),
    .in_count      (hold_count),
    .in_tuser      (hold_tuser),
    .in_data       (hold_data),
    .verdict_valid (verdict_valid),
    .verdict_kind  (verdict_kind),
    .verdict_op    (verdict_op),
    .verdict_stci  (verdict_stci),
    .verdict_ctci  (verdict_ctci),
    .verdict_pop   (verdict_pop),
    .out_valid     (tx_valid),
    .out_data      (tx_data),
    .out_keep      (tx_keep),
    .out_last      (tx_last),
    .out_tuser     (tx_tuser),
    .cu_valid      (cu_valid),
    .cu_vf         (cu_vf),
    .cu_kind       (cu_kind),
    .cu_bytes      (cu_bytes)
  );

  // ------------------------------------------------------------------
  // Shadow state
  // ------------------------------------------------------------------

  // Each holding stage and the rewrite's first stage carry two shadow
  // bits that the design drops: whether the next beat released after
  // that slot starts a frame, and the travelling mode at that slot.
  // Empty slots carry them too, which lets the invariants reach across
  // the gaps that the rewrite's strip lookahead closes.
  logic            after_last;
  logic            after_last_next;
  logic [7:0]      stage_after_last;
  logic [7:0][1:0] stage_mode;
  logic            rewrite_after_last;
  logic [1:0]      rewrite_mode;
  logic            started;

  assign after_last_next = rx_valid ? rx_last : after_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last         <= 1'b1;
      stage_after_last   <= '1;
      rewrite_after_last <= 1'b1;
      rewrite_mode       <= 2'd0;
      started            <= 1'b0;
      for (int stage = 0; stage < 8; stage++) begin
        stage_mode[stage] <= 2'd0;
      end
    end else begin
      after_last <= after_last_next;
      if (!stall) begin
        stage_after_last <= {stage_after_last[6:0], after_last_next};
        stage_mode[0]    <= verdict_push ? rx_mode : stage_mode[0];
        for (int stage = 1; stage < 8; stage++) begin
          stage_mode[stage] <= stage_mode[stage-1];
        end
      end
      if (u_rewrite.beat_load) begin
        rewrite_after_last <= stage_after_last[7];
        rewrite_mode       <= stage_mode[7];
      end
      if (verdict_pop) begin
        started <= 1'b1;
      end
    end
  end

  // Packed copies, since assertions cannot read unpacked arrays
  logic [7:0]      stage_valid;
  logic [7:0]      stage_first;
  logic [7:0]      stage_last;
  logic [7:0][5:0] stage_count;
  logic [7:0][1:0] entry_op;

  assign stage_valid = u_hold.stage_valid;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      stage_first[index] = u_hold.stage_first[index];
      stage_last[index]  = u_hold.stage_last[index];
      stage_count[index] = u_hold.stage_count[index];
      entry_op[index]    = u_verdict_fifo.entry_op[index];
    end
  end

  // First beats from each stage to the rewrite
  logic [8:0][3:0] firsts_from;

  always_comb begin
    firsts_from[8] = 4'd0;
    for (int stage = 7; stage >= 0; stage--) begin
      firsts_from[stage] = firsts_from[stage+1] + 4'(stage_valid[stage] && stage_first[stage]);
    end
  end

  // ------------------------------------------------------------------
  // Input slice invariants
  // ------------------------------------------------------------------

  // Skid slots, packed
  logic [1:0]       slot_first;
  logic [1:0]       slot_last;
  logic [1:0][31:0] slot_keep;
  logic             tail_slot;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      slot_first[slot] = u_rx_slice.slot_first[slot];
      slot_last[slot]  = u_rx_slice.slot_last[slot];
      slot_keep[slot]  = u_rx_slice.slot_keep[slot];
    end
  end

  assign tail_slot = !u_rx_slice.read_pointer;

  a_skid_order : assert property (@(posedge clk) disable iff (!rst_n)
    !u_rx_slice.tail_valid || u_rx_slice.head_valid);

  // The design's a_pointer_order and a_pointer_copy skip the cycle
  // after reset, as a_ready_room does below
  a_skid_pointers : assert property (@(posedge clk) disable iff (!rst_n)
    u_rx_slice.write_pointer
    == (u_rx_slice.read_pointer ^ (u_rx_slice.head_valid ^ u_rx_slice.tail_valid)));

  a_skid_pointer_copy : assert property (@(posedge clk) disable iff (!rst_n)
    u_rx_slice.read_pointer_data == u_rx_slice.read_pointer);

  a_head_framing : assert property (@(posedge clk) disable iff (!rst_n)
    !u_rx_slice.head_valid || (u_rx_slice.head_first == after_last));

  a_tail_framing : assert property (@(posedge clk) disable iff (!rst_n)
    !u_rx_slice.tail_valid || (slot_first[tail_slot] == u_rx_slice.head_last));

  a_input_framing : assert property (@(posedge clk) disable iff (!rst_n)
    u_rx_slice.in_first == (u_rx_slice.tail_valid ? slot_last[tail_slot]
                         : u_rx_slice.head_valid ? u_rx_slice.head_last : after_last));

  // The design's own forms of a_ready_room and a_strip_length skip the
  // cycle after reset through a $past flip-flop, which leaves them too
  // weak as induction hypotheses. These copies hold in every cycle.
  a_ready_room : assert property (@(posedge clk) disable iff (!rst_n)
    !u_rx_slice.ready || !u_rx_slice.tail_valid);

  a_head_keep : assert property (@(posedge clk) disable iff (!rst_n)
    !u_rx_slice.head_valid || keep_fits(u_rx_slice.head_last, u_rx_slice.head_keep));

  a_tail_keep : assert property (@(posedge clk) disable iff (!rst_n)
    !u_rx_slice.tail_valid || keep_fits(slot_last[tail_slot], slot_keep[tail_slot]));

  // The slice's spacing state names the beat now in stage 0
  a_start_state : assert property (@(posedge clk) disable iff (!rst_n)
    u_rx_slice.start_previous == (stage_valid[0] && stage_first[0]));

  a_reserve_state : assert property (@(posedge clk) disable iff (!rst_n)
    u_rx_slice.reserve == (stage_valid[0] && stage_last[0] && !stage_first[0]
                           && needs_tail(stage_mode[0], stage_count[0])));

  a_frame_mode : assert property (@(posedge clk) disable iff (!rst_n)
    u_rx_slice.frame_mode == stage_mode[0]);

  a_stage_0_framing : assert property (@(posedge clk) disable iff (!rst_n)
    stage_after_last[0] == after_last);

  // ------------------------------------------------------------------
  // Holding stage invariants
  // ------------------------------------------------------------------

  for (genvar stage = 0; stage < 8; stage++) begin : g_stage
    logic       valid;
    logic       first;
    logic       last;
    logic [5:0] count;
    logic       older_after_last;
    logic [1:0] older_mode;

    assign valid = stage_valid[stage];
    assign first = stage_first[stage];
    assign last  = stage_last[stage];
    assign count = stage_count[stage];

    if (stage < 7) begin : g_older_stage
      assign older_after_last = stage_after_last[stage+1];
      assign older_mode       = stage_mode[stage+1];
    end else begin : g_older_rewrite
      assign older_after_last = rewrite_after_last;
      assign older_mode       = rewrite_mode;
    end

    a_count : assert property (@(posedge clk) disable iff (!rst_n)
      !valid || count_fits(last, count));

    a_after_last : assert property (@(posedge clk) disable iff (!rst_n)
      valid ? (stage_after_last[stage] == last) : (stage_after_last[stage] == older_after_last));

    a_framing : assert property (@(posedge clk) disable iff (!rst_n)
      !valid || (first == older_after_last));

    a_mode : assert property (@(posedge clk) disable iff (!rst_n)
      (valid && first) || (stage_mode[stage] == older_mode));

    a_verdict_entry : assert property (@(posedge clk) disable iff (!rst_n)
      !(valid && first)
      || op_fits(entry_op[3'(u_verdict_fifo.read_pointer + 3'(firsts_from[stage+1]))],
                 stage_mode[stage], last, count));

    // The beat behind a first beat or a tail-needing last beat is empty
    if (stage > 0) begin : g_younger
      a_start_gap : assert property (@(posedge clk) disable iff (!rst_n)
        !(valid && first) || !(stage_valid[stage-1] && stage_first[stage-1]));

      a_tail_gap : assert property (@(posedge clk) disable iff (!rst_n)
        !(valid && last && needs_tail(stage_mode[stage], count)) || !stage_valid[stage-1]);
    end
  end

  // ------------------------------------------------------------------
  // Verdict FIFO invariants
  // ------------------------------------------------------------------

  a_fifo_fill : assert property (@(posedge clk) disable iff (!rst_n)
    u_verdict_fifo.fill == firsts_from[0]);

  a_fifo_pointers : assert property (@(posedge clk) disable iff (!rst_n)
    u_verdict_fifo.write_pointer == 3'(u_verdict_fifo.read_pointer + 3'(firsts_from[0])));

  // ------------------------------------------------------------------
  // Rewrite invariants
  // ------------------------------------------------------------------

  a_rewrite_framing : assert property (@(posedge clk) disable iff (!rst_n)
    !u_rewrite.beat_valid || (rewrite_after_last == u_rewrite.beat_last));

  a_rewrite_started : assert property (@(posedge clk) disable iff (!rst_n)
    started || (rewrite_after_last && !u_rewrite.beat_valid));

  a_rewrite_op : assert property (@(posedge clk) disable iff (!rst_n)
    !started || op_fits(u_rewrite.frame_op, rewrite_mode, 1'b0, 6'd32));

  a_rewrite_strip_more : assert property (@(posedge clk) disable iff (!rst_n)
    !u_rewrite.beat_valid
    || (u_rewrite.beat_strip_more == (u_rewrite.beat_strip && !u_rewrite.beat_last)));

  a_rewrite_strip_length : assert property (@(posedge clk) disable iff (!rst_n)
    !(u_rewrite.beat_valid && u_rewrite.beat_strip && u_rewrite.beat_first)
    || (u_rewrite.beat_count >= 6'd18));

  a_rewrite_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !(u_rewrite.beat_valid && u_rewrite.beat_overflow)
    || needs_tail(rewrite_mode, u_rewrite.beat_count));

  a_rewrite_tail_gap : assert property (@(posedge clk) disable iff (!rst_n)
    !(u_rewrite.beat_valid && u_rewrite.beat_last && needs_tail(rewrite_mode, u_rewrite.beat_count))
    || !stage_valid[7]);

  // Stronger than a_tail_reserved, as it holds in stalled cycles too
  a_tail_empty : assert property (@(posedge clk) disable iff (!rst_n)
    !u_rewrite.tail_pending || !u_rewrite.beat_valid);

  // ------------------------------------------------------------------
  // Reach
  // ------------------------------------------------------------------

  logic one_beat_frame;

  always_ff @(posedge clk) begin
    if (u_rewrite.beat_load && hold_valid) begin
      one_beat_frame <= hold_first && hold_last;
    end
  end

  // A reserved cycle filled in each insert mode, behind a longer frame
  // and behind a one-beat frame, and the next frame's beat right behind
  // a reserved cycle
  c_tail_insert_one : cover property (@(posedge clk) disable iff (!rst_n)
    u_rewrite.tail_pending && !stall && (u_rewrite.frame_op == OP_INSERT_ONE));

  c_tail_insert_two : cover property (@(posedge clk) disable iff (!rst_n)
    u_rewrite.tail_pending && !stall && (u_rewrite.frame_op == OP_INSERT_TWO));

  c_tail_reserved : cover property (@(posedge clk) disable iff (!rst_n)
    u_rewrite.tail_pending && !stall && !one_beat_frame);

  c_tail_one_beat : cover property (@(posedge clk) disable iff (!rst_n)
    u_rewrite.tail_pending && !stall && one_beat_frame);

  c_tail_then_beat : cover property (@(posedge clk) disable iff (!rst_n)
    u_rewrite.tail_pending && !stall && hold_valid);

endmodule
