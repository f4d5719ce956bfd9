// ----------------------------------------------------------------------
// txas_rewrite.sv
// Tag insert or strip, realignment and frame drop
// ----------------------------------------------------------------------

module txas_rewrite (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stall,

  // Beat from the holding pipeline
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [5:0]   in_count,
  input  logic [15:0]  in_tuser,
  input  logic [255:0] in_data,

  // Verdict at the FIFO head
  input  logic         verdict_valid,
  input  logic [1:0]   verdict_kind,
  input  logic [1:0]   verdict_op,
  input  logic [15:0]  verdict_stci,
  input  logic [15:0]  verdict_ctci,
  output logic         verdict_pop,

  // Rewritten beat
  output logic         out_valid,
  output logic [255:0] out_data,
  output logic [31:0]  out_keep,
  output logic         out_last,
  output logic [15:0]  out_tuser,

  // Counter update
  output logic         cu_valid,
  output logic [6:0]   cu_vf,
  output logic [1:0]   cu_kind,
  output logic [15:0]  cu_bytes
);

  // ------------------------------------------------------------------
  // Encodings
  // ------------------------------------------------------------------

  localparam logic [1:0] KIND_PASS     = 2'd0;

  localparam logic [1:0] OP_NONE       = 2'd0;
  localparam logic [1:0] OP_INSERT_ONE = 2'd1;
  localparam logic [1:0] OP_INSERT_TWO = 2'd2;
  localparam logic [1:0] OP_STRIP      = 2'd3;

  // ------------------------------------------------------------------
  // Stage 1: beat and frame context
  // ------------------------------------------------------------------

  logic         beat_valid;
  logic         beat_first;
  logic         beat_last;
  logic [5:0]   beat_count;
  logic [255:0] beat_data;
  logic [6:0]   beat_available;
  logic         beat_overflow;
  logic         beat_strip;
  logic         beat_strip_more;
  logic         beat_silent;

  logic [1:0]   frame_kind;
  logic [1:0]   frame_op;
  logic [15:0]  frame_stci;
  logic [15:0]  frame_ctci;
  logic [15:0]  frame_tuser;
  logic [13:0]  frame_length;

  logic [1:0]   in_op;
  logic [5:0]   in_growth;
  logic [6:0]   in_available;
  logic         in_strip;
  logic         lookahead_wait;
  logic         beat_load;

  // Verdict taken with the first beat
  assign verdict_pop = !stall && in_valid && in_first;

  // Operation of the incoming beat
  always_comb begin
    if (!in_first) begin
      in_op = frame_op;
    end else if (verdict_kind == KIND_PASS) begin
      in_op = verdict_op;
    end else begin
      in_op = OP_NONE;
    end
  end

  // Bytes added ahead of the beat, so the output count is ready for stage 2
  always_comb begin
    case (in_op)
      OP_INSERT_ONE: in_growth = 6'd4;
      OP_INSERT_TWO: in_growth = 6'd8;
      default:       in_growth = 6'd0;
    endcase
  end

  assign in_available = {1'b0, in_count} + {1'b0, in_growth};
  assign in_strip     = (in_op == OP_STRIP);

  // A strip beat other than the last needs the next beat in the lookahead stage.
  // Where the scheduler left a gap, the beat stays here and the empty cycle behind it is dropped.
  assign lookahead_wait = beat_valid && beat_strip_more && !in_valid;
  assign beat_load      = !stall && !lookahead_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (beat_load) begin
      beat_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_load) begin
      beat_first      <= in_first;
      beat_last       <= in_last;
      beat_count      <= in_count;
      beat_data       <= in_data;
      beat_available  <= in_available;
      beat_overflow   <= in_available > 7'd32;
      beat_strip      <= in_strip;
      beat_strip_more <= in_strip && !in_last;
      beat_silent     <= in_strip && in_last && !in_first && (in_count <= 6'd4);
    end
  end

  always_ff @(posedge clk) begin
    if (verdict_pop) begin
      frame_kind  <= verdict_kind;
      frame_op    <= in_op;
      frame_stci  <= verdict_stci;
      frame_ctci  <= verdict_ctci;
      frame_tuser <= in_tuser;
    end
  end

  // Input length of the frame so far
  always_ff @(posedge clk) begin
    if (!stall && in_valid) begin
      frame_length <= (in_first ? 14'd0 : frame_length) + {8'd0, in_count};
    end
  end

  // ------------------------------------------------------------------
  // Stage 2: shifter and carry
  // ------------------------------------------------------------------

  logic [63:0]  carry_data;
  logic         tail_pending;
  logic [5:0]   tail_count;

  logic         frame_pass;
  logic         lookahead_end;
  logic         emit_beat;
  logic         emit_tail;
  logic [5:0]   emit_count;
  logic         emit_last;
  logic [255:0] emit_data;
  logic [223:0] strip_data;
  logic [63:0]  carry_next;
  logic [31:0]  emit_keep;
  logic [31:0]  ctag;
  logic [31:0]  stag;

  assign frame_pass = (frame_kind == KIND_PASS);
  assign emit_beat  = beat_valid && frame_pass && !lookahead_wait && !beat_silent;
  assign emit_tail  = !beat_valid && tail_pending;

  // Strip beat whose next beat is the frame's last and fits in its top 4 bytes
  assign lookahead_end = beat_strip_more && in_last && (in_count <= 6'd4);

  // Tags in wire order
  assign ctag = {frame_ctci[7:0], frame_ctci[15:8], 8'h00, 8'h81};
  assign stag = {frame_stci[7:0], frame_stci[15:8], 8'hA8, 8'h88};

  // Output byte count and end of frame
  always_comb begin
    if (emit_tail) begin
      emit_count = tail_count;
      emit_last  = 1'b1;
    end else if (lookahead_end) begin
      emit_count = 6'd28 + in_count;
      emit_last  = 1'b1;
    end else if (beat_strip && beat_last) begin
      emit_count = beat_count - 6'd4;
      emit_last  = 1'b1;
    end else if (beat_overflow) begin
      emit_count = 6'd32;
      emit_last  = 1'b0;
    end else begin
      emit_count = beat_available[5:0];
      emit_last  = beat_last;
    end
  end

  // Strip output, bytes 0 to 27 from this beat
  assign strip_data = beat_first ? {beat_data[255:128], beat_data[95:0]} : beat_data[255:32];

  // Output byte select
  // A strip beat takes only its top 4 bytes from the lookahead stage, which keeps that path shallow.
  always_comb begin
    if (emit_tail) begin
      emit_data = {192'd0, carry_data};
    end else if (beat_first) begin
      case (frame_op)
        OP_INSERT_ONE: emit_data = {beat_data[223:96], ctag, beat_data[95:0]};
        OP_INSERT_TWO: emit_data = {beat_data[191:96], ctag, stag, beat_data[95:0]};
        OP_STRIP:      emit_data = {in_data[31:0], strip_data};
        default:       emit_data = beat_data;
      endcase
    end else begin
      case (frame_op)
        OP_INSERT_ONE: emit_data = {beat_data[223:0], carry_data[31:0]};
        OP_INSERT_TWO: emit_data = {beat_data[191:0], carry_data};
        OP_STRIP:      emit_data = {in_data[31:0], strip_data};
        default:       emit_data = beat_data;
      endcase
    end
  end

  // Bytes carried into the next beat
  always_comb begin
    case (frame_op)
      OP_INSERT_ONE: carry_next = {32'd0, beat_data[255:224]};
      default:       carry_next = beat_data[255:192];
    endcase
  end

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      emit_keep[index] = emit_count > 6'(index);
    end
  end

  // Carry and reserved tail
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_pending <= 1'b0;
    end else if (!stall) begin
      tail_pending <= beat_valid && frame_pass && beat_last && beat_overflow;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && beat_valid && frame_pass && ((frame_op == OP_INSERT_ONE) || (frame_op == OP_INSERT_TWO))) begin
      carry_data <= carry_next;
      tail_count <= 6'(beat_available - 7'd32);
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (!stall) begin
      out_valid <= emit_beat || emit_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      out_data  <= emit_data;
      out_keep  <= emit_keep;
      out_last  <= emit_last;
      out_tuser <= frame_tuser;
    end
  end

  // ------------------------------------------------------------------
  // Counter update at the last beat
  // ------------------------------------------------------------------

  logic [15:0] output_length;

  always_comb begin
    case (frame_op)
      OP_INSERT_ONE: output_length = {2'd0, frame_length} + 16'd4;
      OP_INSERT_TWO: output_length = {2'd0, frame_length} + 16'd8;
      OP_STRIP:      output_length = {2'd0, frame_length} - 16'd4;
      default:       output_length = {2'd0, frame_length};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cu_valid <= 1'b0;
    end else begin
      cu_valid <= !stall && beat_valid && beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && beat_valid && beat_last) begin
      cu_vf    <= frame_tuser[6:0];
      cu_kind  <= frame_kind;
      cu_bytes <= frame_pass ? output_length : 16'd0;
    end
  end

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------

  // A first beat always finds its verdict waiting
  a_verdict_ready : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || (!verdict_pop || verdict_valid));

  // The reserved cycle carries no beat
  a_tail_reserved : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || (stall || !tail_pending || !beat_valid));

  // A strip frame is long enough to hold its tag
  a_strip_length : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || (stall || !beat_valid || !beat_strip || !beat_first || beat_count >= 6'd18));

  // The lookahead stage holds the same frame's next beat
  a_lookahead_frame : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || (stall || !beat_valid || !beat_strip_more || !in_valid || !in_first));

endmodule
