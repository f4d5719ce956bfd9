// ----------------------------------------------------------------------
// txas_counters.sv
// Per-VF counter banks of one lane
// ----------------------------------------------------------------------

module txas_counters (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,

  // Frame update from the lane
  input  logic         cu_valid,
  input  logic [6:0]   cu_vf,
  input  logic [1:0]   cu_kind,
  input  logic [15:0]  cu_bytes,

  // Register read
  input  logic         cr_req,
  input  logic [1:0]   cr_bank,
  input  logic [6:0]   cr_vf,
  output logic         cr_ack,
  output logic [63:0]  cr_data,

  // Post-reset sweep
  input  logic         sweep_valid,
  input  logic [7:0]   sweep_addr
);

  // ----------------------------------------------------------------------
  // Encodings
  // ----------------------------------------------------------------------

  localparam logic [1:0] KIND_PASS   = 2'd0;
  localparam logic [1:0] KIND_SPOOF  = 2'd1;
  localparam logic [1:0] KIND_TAG    = 2'd2;

  localparam logic [1:0] BANK_FRAMES = 2'd0;
  localparam logic [1:0] BANK_BYTES  = 2'd1;
  localparam logic [1:0] BANK_SPOOF  = 2'd2;
  localparam logic [1:0] BANK_TAG    = 2'd3;

  // Frames, spoof and tag banks share one count channel, because an
  // update adds 1 to exactly one of them. Bank 1 has its own channel.
  function automatic logic [1:0] count_bank(input logic [1:0] kind);
    case (kind)
      KIND_PASS:  count_bank = BANK_FRAMES;
      KIND_SPOOF: count_bank = BANK_SPOOF;
      KIND_TAG:   count_bank = BANK_TAG;
      default:    count_bank = BANK_TAG;
    endcase
  endfunction

  // ----------------------------------------------------------------------
  // Read and write cycles
  // ----------------------------------------------------------------------

  // Reads in even cycles, writes in odd cycles
  logic          write_cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_cycle <= 1'b0;
    end else begin
      write_cycle <= ~write_cycle;
    end
  end

  // ----------------------------------------------------------------------
  // Update queue
  // ----------------------------------------------------------------------

  // An update that arrives in a read cycle waits for the next read slot
  logic          queue_valid;
  logic [6:0]    queue_vf;
  logic [1:0]    queue_kind;
  logic [15:0]   queue_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= 1'b0;
    end else begin
      queue_valid <= cu_valid && !write_cycle;
    end
  end

  always_ff @(posedge clk) begin
    if (cu_valid && !write_cycle) begin
      queue_vf    <= cu_vf;
      queue_kind  <= cu_kind;
      queue_bytes <= cu_bytes;
    end
  end

  // ----------------------------------------------------------------------
  // Read slot
  // ----------------------------------------------------------------------

  logic          sweep_write;
  logic          update_take;
  logic          read_take;
  logic          read_busy;
  logic [6:0]    update_vf;
  logic [1:0]    update_kind;
  logic [15:0]   update_bytes;

  // The sweep owns the banks while it runs
  assign sweep_write  = sweep_valid && !sweep_addr[7];
  assign update_take  = write_cycle && !sweep_valid && (queue_valid || cu_valid);
  assign read_take    = write_cycle && !sweep_valid && !queue_valid && !cu_valid && cr_req && !read_busy;

  assign update_vf    = queue_valid ? queue_vf    : cu_vf;
  assign update_kind  = queue_valid ? queue_kind  : cu_kind;
  assign update_bytes = queue_valid ? queue_bytes : cu_bytes;

  // ----------------------------------------------------------------------
  // Bank access registers
  // ----------------------------------------------------------------------

  logic          add_update;
  logic [6:0]    add_vf;
  logic [1:0]    add_bank;
  logic          add_bytes_active;
  logic [15:0]   add_bytes;

  logic [3:0]    bank_ce;
  logic          bank_we;
  logic [6:0]    bank_addr;
  logic          access_update;
  logic          access_read;
  logic          access_sweep;
  logic [1:0]    access_bank;
  logic          access_bytes_active;
  logic [15:0]   access_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce       <= 4'd0;
      bank_we       <= 1'b0;
      access_update <= 1'b0;
      access_read   <= 1'b0;
      access_sweep  <= 1'b0;
    end else if (sweep_valid) begin
      bank_ce       <= {4{sweep_write}};
      bank_we       <= sweep_write;
      access_update <= 1'b0;
      access_read   <= 1'b0;
      access_sweep  <= 1'b1;
    end else if (write_cycle) begin
      bank_ce       <= 4'd0;
      bank_we       <= 1'b0;
      access_update <= update_take;
      access_read   <= read_take;
      access_sweep  <= 1'b0;
      if (update_take) begin
        bank_ce[count_bank(update_kind)] <= 1'b1;
        bank_ce[BANK_BYTES]              <= update_kind == KIND_PASS;
      end else if (read_take) begin
        bank_ce[cr_bank]                 <= 1'b1;
      end
    end else begin
      bank_ce       <= 4'd0;
      bank_we       <= add_update;
      access_update <= 1'b0;
      access_read   <= 1'b0;
      access_sweep  <= 1'b0;
      if (add_update) begin
        bank_ce[add_bank]   <= 1'b1;
        bank_ce[BANK_BYTES] <= add_bytes_active;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_valid) begin
      bank_addr           <= sweep_addr[6:0];
    end else if (update_take) begin
      bank_addr           <= update_vf;
      access_bank         <= count_bank(update_kind);
      access_bytes_active <= update_kind == KIND_PASS;
      access_bytes        <= update_bytes;
    end else if (read_take) begin
      bank_addr           <= cr_vf;
      access_bank         <= cr_bank;
      access_bytes_active <= 1'b0;
    end else if (!write_cycle && add_update) begin
      bank_addr           <= add_vf;
    end
  end

  // ----------------------------------------------------------------------
  // Counter banks
  // ----------------------------------------------------------------------

  logic [63:0]   sum_count;
  logic [63:0]   sum_bytes;
  logic [63:0]   count_wdata;
  logic [63:0]   bytes_wdata;
  logic [63:0]   bank_rdata [4];

  assign count_wdata = access_sweep ? 64'd0 : sum_count;
  assign bytes_wdata = access_sweep ? 64'd0 : sum_bytes;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    txas_sram_counter u_sram_counter (
      .clk       (clk),
      .scan_en   (scan_en),
      .scan_mode (scan_mode),
      .ce        (bank_ce[bank]),
      .we        (bank_we),
      .addr      (bank_addr),
      .wdata     ((bank == 1) ? bytes_wdata : count_wdata),
      .rdata     (bank_rdata[bank])
    );
  end

  // ----------------------------------------------------------------------
  // Read return
  // ----------------------------------------------------------------------

  logic          return_update;
  logic          return_read;
  logic [6:0]    return_vf;
  logic [1:0]    return_bank;
  logic          return_bytes_active;
  logic [15:0]   return_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_update <= 1'b0;
      return_read   <= 1'b0;
    end else begin
      return_update <= access_update;
      return_read   <= access_read;
    end
  end

  always_ff @(posedge clk) begin
    if (access_update || access_read) begin
      return_vf           <= bank_addr;
      return_bank         <= access_bank;
      return_bytes_active <= access_bytes_active;
      return_bytes        <= access_bytes;
    end
  end

  assign read_busy = access_read || return_read;

  // The previous update of the same VF writes in this cycle, after this
  // update has read, so its sum replaces the stale read data. Its add
  // stage registers still hold it, because they load only in odd cycles.
  logic          write_update;
  logic          forward_count_next;
  logic          forward_bytes_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_update <= 1'b0;
    end else begin
      write_update <= add_update;
    end
  end

  assign forward_count_next = write_update && add_vf == return_vf && add_bank == return_bank;
  assign forward_bytes_next = write_update && add_vf == return_vf && add_bytes_active && return_bytes_active;

  // Read data is captured only in the cycle after a read
  logic [63:0]   data_count;
  logic [63:0]   data_bytes;
  logic          forward_count;
  logic          forward_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_update <= 1'b0;
      cr_ack     <= 1'b0;
    end else begin
      add_update <= return_update;
      cr_ack     <= return_read;
    end
  end

  always_ff @(posedge clk) begin
    if (return_update) begin
      add_vf           <= return_vf;
      add_bank         <= return_bank;
      add_bytes_active <= return_bytes_active;
      add_bytes        <= return_bytes;
      forward_count    <= forward_count_next;
      forward_bytes    <= forward_bytes_next;
      data_count       <= bank_rdata[return_bank];
    end
    if (return_update && return_bytes_active) begin
      data_bytes       <= bank_rdata[BANK_BYTES];
    end
    if (return_read) begin
      cr_data          <= bank_rdata[return_bank];
    end
  end

  // ----------------------------------------------------------------------
  // Add, a cycle of its own
  // ----------------------------------------------------------------------

  logic [63:0]   count_base;
  logic [63:0]   bytes_base;

  assign count_base = forward_count ? sum_count : data_count;
  assign bytes_base = forward_bytes ? sum_bytes : data_bytes;

  always_ff @(posedge clk) begin
    if (add_update) begin
      sum_count <= count_base + 64'd1;
    end
    if (add_update && add_bytes_active) begin
      sum_bytes <= bytes_base + {48'd0, add_bytes};
    end
  end

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------

  a_update_spacing : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || (!(cu_valid && $past(cu_valid))));

  a_update_kind : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || (!cu_valid || cu_kind != 2'd3));

  a_queue_single : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || (!(queue_valid && cu_valid)));

  // Nothing may be in flight while the sweep owns the banks
  a_sweep_alone : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || (!sweep_valid || !(cu_valid || queue_valid || access_update || return_update || add_update)));

  // An add always lands in an even cycle, ahead of its odd write
  a_add_phase : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || (!add_update || !write_cycle));

  // The forwarding source stays put while its write is under way
  a_add_held : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || (!(write_update && return_update) || add_vf == $past(add_vf)));

endmodule
