// ----------------------------------------------------------------------
// txas_reg_core.sv
// Register port core side, table access and sweep
// ----------------------------------------------------------------------

module txas_reg_core #(
  parameter int MAC_WAYS = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  // Request from the management side
  input  logic         req_level,
  input  logic         req_we,
  input  logic [15:0]  req_addr,
  input  logic [31:0]  req_wdata,

  // Return to the management side
  output logic         ack_level,
  output logic         busy_level,
  output logic         ready_level,
  output logic [31:0]  core_rdata,

  // Post-reset sweep
  output logic         sweep_busy,
  output logic         sweep_valid,
  output logic [7:0]   sweep_addr,

  // Table write
  output logic         tw_req,
  output logic [1:0]   tw_table,
  output logic [2:0]   tw_way,
  output logic [7:0]   tw_index,
  output logic [127:0] tw_data,
  input  logic         tw_ack,

  // Class table
  output logic         cw_valid,
  output logic [3:0]   cw_index,
  output logic [31:0]  cw_data,
  output logic [3:0]   cr_index,
  input  logic [31:0]  cr_data,

  // Counter read, lane 0
  output logic         c0_req,
  output logic [1:0]   c0_bank,
  output logic [6:0]   c0_vf,
  input  logic         c0_ack,
  input  logic [63:0]  c0_data,

  // Counter read, lane 1
  output logic         c1_req,
  output logic [1:0]   c1_bank,
  output logic [6:0]   c1_vf,
  input  logic         c1_ack,
  input  logic [63:0]  c1_data,

  // Input bubble request per lane
  output logic [1:0]   bubble_req
);

  localparam logic [31:0] ID_VALUE     = 32'h5458_4153;
  localparam logic [31:0] PARAMS_VALUE = {24'd0, 4'd4, 4'(MAC_WAYS)};

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    TABLE,
    COUNTER,
    ACK
  } state_t;

  state_t      state;
  logic        req_sync;
  logic        take;

  logic        take_we;
  logic [15:0] take_addr;
  logic [31:0] take_wdata;

  logic [31:0] stage1;
  logic [31:0] stage2;
  logic [31:0] stage3;
  logic [31:0] counter_hi;

  logic        hit_id;
  logic        hit_params;
  logic        hit_stage1;
  logic        hit_stage2;
  logic        hit_stage3;
  logic        hit_counter_hi;
  logic        hit_class;
  logic        hit_mac;
  logic        hit_vlan;
  logic        hit_policy;
  logic        hit_counter;
  logic        table_write;
  logic        counter_read;
  logic        counter_lane;
  logic [31:0] read_value;

  logic        done;
  logic [63:0] counter_data;
  logic [4:0]  wait_count;
  logic        wait_over;

  // ----------------------------------------------------------------------
  // Post-reset sweep
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_busy  <= 1'b1;
      sweep_addr  <= 8'd0;
      ready_level <= 1'b0;
    end else if (sweep_busy) begin
      sweep_addr <= sweep_addr + 8'd1;
      if (sweep_addr == 8'd255) begin
        sweep_busy  <= 1'b0;
        ready_level <= 1'b1;
      end
    end
  end

  assign sweep_valid = sweep_busy;

  // ----------------------------------------------------------------------
  // Request intake
  // ----------------------------------------------------------------------

  txas_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (req_level),
    .data_out (req_sync)
  );

  assign take = (state == IDLE) & req_sync & ready_level;

  // Fields are stable while the request level is high
  always_ff @(posedge clk) begin
    if (take) begin
      take_we    <= req_we;
      take_addr  <= req_addr;
      take_wdata <= req_wdata;
    end
  end

  // ----------------------------------------------------------------------
  // Address decode
  // ----------------------------------------------------------------------

  assign hit_id         = (take_addr == 16'h0000);
  assign hit_params     = (take_addr == 16'h0001);
  assign hit_stage1     = (take_addr == 16'h0002);
  assign hit_stage2     = (take_addr == 16'h0003);
  assign hit_stage3     = (take_addr == 16'h0004);
  assign hit_counter_hi = (take_addr == 16'h0005);
  assign hit_class      = (take_addr[15:4] == 12'h010);
  assign hit_mac        = (take_addr[15:12] == 4'h1) & ({1'b0, take_addr[11:8]} < 5'(MAC_WAYS));
  assign hit_vlan       = (take_addr[15:12] == 4'h2) & (take_addr[11:8] < 4'd4);
  assign hit_policy     = (take_addr[15:8] == 8'h30);
  assign hit_counter    = (take_addr[15:10] == 6'b010000);

  assign table_write  = take_we & (hit_mac | hit_vlan | hit_policy);
  assign counter_read = ~take_we & hit_counter;
  assign counter_lane = take_addr[9];

  // Register reads
  assign read_value = ({32{hit_id}}         & ID_VALUE)
                    | ({32{hit_params}}     & PARAMS_VALUE)
                    | ({32{hit_stage1}}     & stage1)
                    | ({32{hit_stage2}}     & stage2)
                    | ({32{hit_stage3}}     & stage3)
                    | ({32{hit_counter_hi}} & counter_hi)
                    | ({32{hit_class}}      & cr_data);

  // ----------------------------------------------------------------------
  // Access sequence
  // ----------------------------------------------------------------------

  assign counter_data = counter_lane ? c1_data : c0_data;
  assign done         = ((state == TABLE) & tw_ack) | ((state == COUNTER) & (counter_lane ? c1_ack : c0_ack));

  // A request whose level falls before its access is issued is dropped.
  // Once issued, the access completes, and the acknowledge is withheld
  // when the level has fallen meanwhile.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      busy_level <= 1'b0;
      ack_level  <= 1'b0;
      tw_req     <= 1'b0;
      c0_req     <= 1'b0;
      c1_req     <= 1'b0;
    end else begin
      unique case (state)
        IDLE: begin
          if (take) begin
            state      <= DECODE;
            busy_level <= 1'b1;
          end
        end
        DECODE: begin
          if (!req_sync) begin
            state      <= IDLE;
            busy_level <= 1'b0;
          end else if (table_write) begin
            state  <= TABLE;
            tw_req <= 1'b1;
          end else if (counter_read) begin
            state  <= COUNTER;
            c0_req <= ~counter_lane;
            c1_req <= counter_lane;
          end else begin
            state     <= ACK;
            ack_level <= 1'b1;
          end
        end
        TABLE,
        COUNTER: begin
          if (done) begin
            tw_req <= 1'b0;
            c0_req <= 1'b0;
            c1_req <= 1'b0;
            if (req_sync) begin
              state     <= ACK;
              ack_level <= 1'b1;
            end else begin
              state      <= IDLE;
              busy_level <= 1'b0;
            end
          end
        end
        ACK: begin
          if (!req_sync) begin
            state      <= IDLE;
            busy_level <= 1'b0;
            ack_level  <= 1'b0;
          end
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------
  // Registers and read data
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1   <= 32'd0;
      stage2   <= 32'd0;
      stage3   <= 32'd0;
      cw_valid <= 1'b0;
    end else begin
      cw_valid <= 1'b0;
      if (state == DECODE && req_sync && take_we) begin
        if (hit_stage1) begin
          stage1 <= take_wdata;
        end
        if (hit_stage2) begin
          stage2 <= take_wdata;
        end
        if (hit_stage3) begin
          stage3 <= take_wdata;
        end
        cw_valid <= hit_class;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_hi <= 32'd0;
    end else if (state == COUNTER && done) begin
      counter_hi <= counter_data[63:32];
    end
  end

  // Read data is not reset, so a core reset leaves a crossing value intact
  always_ff @(posedge clk) begin
    if (state == DECODE && req_sync && !table_write && !counter_read) begin
      core_rdata <= take_we ? 32'd0 : read_value;
    end else if (state == TABLE && done) begin
      core_rdata <= 32'd0;
    end else if (state == COUNTER && done) begin
      core_rdata <= counter_data[31:0];
    end
  end

  // Table entry from the staging registers at the access
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      tw_table <= hit_mac ? 2'd0 : (hit_vlan ? 2'd1 : 2'd2);
    end
  end

  assign tw_way   = take_addr[10:8];
  assign tw_index = take_addr[7:0];
  assign tw_data  = {stage3, stage2, stage1, take_wdata};

  assign cw_index = take_addr[3:0];
  assign cw_data  = take_wdata;
  assign cr_index = take_addr[3:0];

  assign c0_bank = take_addr[8:7];
  assign c0_vf   = take_addr[6:0];
  assign c1_bank = take_addr[8:7];
  assign c1_vf   = take_addr[6:0];

  // ----------------------------------------------------------------------
  // Bubble requests
  // ----------------------------------------------------------------------

  // Every 32 cycles of waiting ask the owning lane for an input bubble
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= 5'd0;
    end else if (state == TABLE || state == COUNTER) begin
      wait_count <= wait_count + 5'd1;
    end else begin
      wait_count <= 5'd0;
    end
  end

  assign wait_over = (wait_count == 5'd31) & ~done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bubble_req <= 2'b00;
    end else begin
      bubble_req[0] <= wait_over & ((state == TABLE) | ((state == COUNTER) & ~counter_lane));
      bubble_req[1] <= wait_over & (state == COUNTER) & counter_lane;
    end
  end

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  // Acknowledges only for raised requests
  a_table_ack : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || (!tw_ack || tw_req));

  a_counter0_ack : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || (!c0_ack || c0_req));

  a_counter1_ack : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || (!c1_ack || c1_req));

  // Busy covers the acknowledge
  a_ack_busy : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || (!ack_level || busy_level));

endmodule
