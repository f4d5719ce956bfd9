// ----------------------------------------------------------------------
// txas_rx_slice.sv
// Input skid, frame spacing and beat reservation
// ----------------------------------------------------------------------

module txas_rx_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sweep_busy,
  input  logic         stall,
  input  logic         bubble_req,
  input  logic [255:0] mode_table,

  // Input stream
  input  logic [255:0] s_tdata,
  input  logic [31:0]  s_tkeep,
  input  logic         s_tlast,
  input  logic [15:0]  s_tuser,
  input  logic         s_tvalid,
  output logic         s_tready,

  // Released beat
  output logic         beat_valid,
  output logic         beat_first,
  output logic         beat_last,
  output logic [5:0]   beat_count,
  output logic [15:0]  beat_tuser,
  output logic [255:0] beat_data,
  output logic [1:0]   beat_mode
);

  // ------------------------------------------------------------------
  // Encodings and helpers
  // ------------------------------------------------------------------

  localparam logic [1:0] MODE_INSERT_ONE = 2'd1;
  localparam logic [1:0] MODE_INSERT_TWO = 2'd2;

  // Byte count of a contiguous tkeep
  function automatic logic [5:0] keep_count(input logic [31:0] keep);
    logic [5:0] count;
    count[5] = keep[31];
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      count[bit_index] = 1'b0;
      for (int low = (1 << bit_index) - 1; low + (1 << bit_index) < 32; low += (2 << bit_index)) begin
        count[bit_index] = count[bit_index] | (keep[low] & ~keep[low + (1 << bit_index)]);
      end
    end
    return count;
  endfunction

  // Last beat whose output spills into one more beat, from the byte count flags above 28 and 24.
  // A strip frame never spills, because the rewrite takes its bytes from the next beat.
  function automatic logic extra_beat(input logic [1:0] mode, input logic [1:0] above);
    return ((mode == MODE_INSERT_ONE) && above[1])
        || ((mode == MODE_INSERT_TWO) && above[0]);
  endfunction

  function automatic logic [1:0] count_above(input logic [5:0] count);
    return {count > 6'd28, count > 6'd24};
  endfunction

  // ------------------------------------------------------------------
  // Skid entries, head first
  // ------------------------------------------------------------------

  logic         ready;
  logic         in_first;
  logic [5:0]   in_count;
  logic         push;
  logic         pop;

  logic         head_valid;
  logic         head_first;
  logic         head_last;
  logic [5:0]   head_count;
  logic [15:0]  head_tuser;
  logic [255:0] head_data;

  logic         tail_valid;
  logic         tail_first;
  logic         tail_last;
  logic [5:0]   tail_count;
  logic [15:0]  tail_tuser;
  logic [255:0] tail_data;

  assign s_tready = ready;
  assign push     = s_tvalid && ready;
  assign in_count = keep_count(s_tkeep);

  // ------------------------------------------------------------------
  // Release rules
  // ------------------------------------------------------------------

  logic        start_previous;
  logic        end_previous;
  logic        reserve;
  logic [1:0]  bubble_count;
  logic [1:0]  frame_mode;

  logic [1:0]  head_mode;
  logic        head_extra;
  logic        hold_back;

  // Mode read when the first beat leaves
  assign head_mode  = head_first ? mode_table[{head_tuser[6:0], 1'b0} +: 2] : frame_mode;

  // A one-beat frame gets its empty cycle from the start spacing, so only later beats reserve
  assign head_extra = head_last && !head_first && extra_beat(frame_mode, count_above(head_count));

  assign hold_back = reserve
                  || (bubble_count != 2'd0)
                  || (head_first && start_previous)
                  || (head_first && head_last && end_previous);

  assign pop = head_valid && !stall && !hold_back;

  assign beat_valid = pop;
  assign beat_first = head_first;
  assign beat_last  = head_last;
  assign beat_count = head_count;
  assign beat_tuser = head_tuser;
  assign beat_data  = head_data;
  assign beat_mode  = head_mode;

  // Rule state after this cycle
  logic       start_next;
  logic       end_next;
  logic       reserve_next;
  logic [1:0] bubble_next;
  logic [1:0] frame_mode_next;

  always_comb begin
    start_next   = start_previous;
    end_next     = end_previous;
    reserve_next = reserve;
    if (!stall) begin
      start_next   = pop && head_first;
      end_next     = pop && head_last;
      reserve_next = pop && head_extra;
    end

    bubble_next = bubble_count;
    if (bubble_req) begin
      bubble_next = 2'd2;
    end else if (!stall && (bubble_count != 2'd0)) begin
      bubble_next = bubble_count - 2'd1;
    end

    frame_mode_next = frame_mode;
    if (pop && head_first) begin
      frame_mode_next = head_mode;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_previous <= 1'b0;
      end_previous   <= 1'b0;
      reserve        <= 1'b0;
      bubble_count   <= 2'd0;
      frame_mode     <= 2'd0;
    end else begin
      start_previous <= start_next;
      end_previous   <= end_next;
      reserve        <= reserve_next;
      bubble_count   <= bubble_next;
      frame_mode     <= frame_mode_next;
    end
  end

  // ------------------------------------------------------------------
  // Skid update
  // ------------------------------------------------------------------

  logic       kept_valid;
  logic       head_load;
  logic       tail_load;
  logic       head_valid_next;
  logic       tail_valid_next;
  logic       next_first;
  logic       next_last;
  logic [1:0] next_above;

  // Entry at the head once the pop is done
  assign kept_valid = pop ? tail_valid : head_valid;

  assign head_valid_next = kept_valid || push;
  assign tail_valid_next = pop ? (tail_valid && push) : (tail_valid || (head_valid && push));
  assign head_load       = pop || !head_valid;

  // The tail loads whenever a push could land there, so s_tvalid does not reach its enables
  assign tail_load       = ready && head_valid && !pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      in_first   <= 1'b1;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      if (push) begin
        in_first <= s_tlast;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      if (pop && tail_valid) begin
        head_first <= tail_first;
        head_last  <= tail_last;
        head_count <= tail_count;
        head_tuser <= tail_tuser;
        head_data  <= tail_data;
      end else begin
        head_first <= in_first;
        head_last  <= s_tlast;
        head_count <= in_count;
        head_tuser <= s_tuser;
        head_data  <= s_tdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tail_load) begin
      tail_first <= in_first;
      tail_last  <= s_tlast;
      tail_count <= in_count;
      tail_tuser <= s_tuser;
      tail_data  <= s_tdata;
    end
  end

  // ------------------------------------------------------------------
  // Registered ready
  // ------------------------------------------------------------------

  // The head for the next cycle comes from the skid or the pins
  assign next_first = kept_valid ? (pop ? tail_first : head_first) : in_first;
  assign next_last  = kept_valid ? (pop ? tail_last  : head_last)  : s_tlast;
  assign next_above = kept_valid ? count_above(pop ? tail_count : head_count) : {s_tkeep[28], s_tkeep[24]};

  logic [1:0] occupancy_next;
  logic       next_hold_back;
  logic       next_spill_frame;
  logic       next_spill_head;
  logic       next_spill;
  logic       ready_if_spill;
  logic       ready_if_no_spill;
  logic       ready_next;

  assign occupancy_next = {1'b0, head_valid_next} + {1'b0, tail_valid_next};

  // A one-beat head is refused below whatever the end spacing says
  assign next_hold_back = reserve_next
                       || (bubble_next != 2'd0)
                       || (next_first && start_next);

  // Spill of the next head, under the frame it belongs to
  assign next_spill_frame = extra_beat(frame_mode, next_above);
  assign next_spill_head  = extra_beat(head_mode, next_above);
  assign next_spill       = (pop && head_first) ? next_spill_head : next_spill_frame;

  // Accept another beat only where it will leave at once, so the skid adds no latency
  always_comb begin
    ready_if_no_spill = 1'b0;
    ready_if_spill    = 1'b0;
    if (occupancy_next == 2'd0) begin
      ready_if_no_spill = (bubble_next != 2'd2);
      ready_if_spill    = (bubble_next != 2'd2);
    end else if (occupancy_next == 2'd1) begin
      ready_if_no_spill = !next_hold_back && !(next_last && next_first);
      ready_if_spill    = !next_hold_back && !next_last;
    end
  end

  // A one-beat frame or a reserving last beat forces an empty cycle after it
  assign ready_next = !sweep_busy && (next_spill ? ready_if_spill : ready_if_no_spill);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ready_next;
    end
  end

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------

  // The skid never overflows
  a_skid_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || (!push || !tail_valid || pop));

  // A registered ready always has room behind it
  a_ready_room : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || (!ready || !tail_valid));

  // No beat is taken during the sweep
  a_sweep_ready : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || (!sweep_busy || !s_tready));

endmodule
