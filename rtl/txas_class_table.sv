// ----------------------------------------------------------------------
// txas_class_table.sv
// EtherType class table in flip-flops
// ----------------------------------------------------------------------

module txas_class_table (
  input  logic         clk,
  input  logic         rst_n,

  // Register write and read
  input  logic         cw_valid,
  input  logic [3:0]   cw_index,
  input  logic [31:0]  cw_data,
  input  logic [3:0]   cr_index,
  output logic [31:0]  cr_data,

  // Class match for each lane
  input  logic [15:0]  l0_etype,
  input  logic [15:0]  l1_etype,
  output logic [15:0]  l0_match,
  output logic [15:0]  l1_match
);

  logic [15:0] class_value [16];
  logic [15:0] class_mask  [16];

  // Entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        class_value[i] <= 16'd0;
        class_mask[i]  <= 16'd0;
      end
    end else if (cw_valid) begin
      class_value[cw_index] <= cw_data[15:0];
      class_mask[cw_index]  <= cw_data[31:16];
    end
  end

  // Register read
  assign cr_data = {class_mask[cr_index], class_value[cr_index]};

  // Match vectors
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      l0_match[i] = ((l0_etype ^ class_value[i]) & class_mask[i]) == 16'd0;
      l1_match[i] = ((l1_etype ^ class_value[i]) & class_mask[i]) == 16'd0;
    end
  end

endmodule
