// ----------------------------------------------------------------------
// scan_shift_tb.sv
// Shift through every scan chain of the netlist
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PERIOD = 10;

  // Bits compared at every chain once it is full
  localparam int FLUSH_BITS = 128;

  // ----------------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------------

  logic         core_clk = 1'b0;
  logic         mgmt_clk = 1'b0;
  logic         core_rst_n;
  logic         mgmt_rst_n;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         scan_en;
  logic         scan_mode;

  logic [255:0] mac0_tdata;
  logic [31:0]  mac0_tkeep;
  logic         mac0_tlast;
  logic [15:0]  mac0_tuser;
  logic         mac0_tvalid;
  logic [255:0] mac1_tdata;
  logic [31:0]  mac1_tkeep;
  logic         mac1_tlast;
  logic [15:0]  mac1_tuser;
  logic         mac1_tvalid;
  logic         sch0_tready;
  logic         sch1_tready;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  // Functional inputs are held at 0 while the chains shift
  balloch_txas dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .mgmt_clk    (mgmt_clk),
    .mgmt_rst_n  (mgmt_rst_n),
    .sch0_tdata  (256'd0),
    .sch0_tkeep  (32'd0),
    .sch0_tlast  (1'b0),
    .sch0_tuser  (16'd0),
    .sch0_tvalid (1'b0),
    .sch0_tready (sch0_tready),
    .sch1_tdata  (256'd0),
    .sch1_tkeep  (32'd0),
    .sch1_tlast  (1'b0),
    .sch1_tuser  (16'd0),
    .sch1_tvalid (1'b0),
    .sch1_tready (sch1_tready),
    .mac0_tdata  (mac0_tdata),
    .mac0_tkeep  (mac0_tkeep),
    .mac0_tlast  (mac0_tlast),
    .mac0_tuser  (mac0_tuser),
    .mac0_tvalid (mac0_tvalid),
    .mac0_tready (1'b0),
    .mac1_tdata  (mac1_tdata),
    .mac1_tkeep  (mac1_tkeep),
    .mac1_tlast  (mac1_tlast),
    .mac1_tuser  (mac1_tuser),
    .mac1_tvalid (mac1_tvalid),
    .mac1_tready (1'b0),
    .reg_req     (1'b0),
    .reg_we      (1'b0),
    .reg_addr    (16'd0),
    .reg_wdata   (32'd0),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Both clocks at the shift period, in phase
  always #(PERIOD / 2.0) core_clk = ~core_clk;
  always #(PERIOD / 2.0) mgmt_clk = ~mgmt_clk;

  // ----------------------------------------------------------------------
  // Chain list
  // ----------------------------------------------------------------------

  // Lengths come from the chain list as +length0=N ... +length15=N. Every
  // SDFH stage gives QN, so a chain of odd length returns its input
  // inverted.
  int length [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------

  // Pattern bits driven into each chain, by shift cycle
  logic pattern [CHAINS][$];

  int compared [CHAINS];
  int mismatched [CHAINS];
  int errors = 0;

  initial begin
    #(PERIOD * 4000);
    $fatal(1, "watchdog: no end after 4000 shift cycles");
  end

  initial begin
    core_rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    scan_en    = 1'b1;
    scan_mode  = 1'b1;
    scan_in    = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain]   = 0;
      mismatched[chain] = 0;
    end
    #1;

    // The bit for shift edge n is driven at the falling edge before it,
    // and the chain output is read at the falling edge after it
    for (int edge_count = 0; edge_count <= longest + FLUSH_BITS; edge_count++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        logic expected;
        source = edge_count - length[chain];
        if (source >= 0 && source < pattern[chain].size()) begin
          expected = pattern[chain][source] ^ length[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatched[chain]++;
            if (errors < 10) begin
              $error("chain %0d, shift %0d: scan_out %b, expected %b", chain, edge_count,
                     scan_out[chain], expected);
            end
            errors++;
          end
        end
      end
      if (edge_count < longest + FLUSH_BITS) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          logic bit_in;
          bit_in = 1'($urandom);
          pattern[chain].push_back(bit_in);
          scan_in[chain] = bit_in;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan chain %2d: length %4d, %4d bits compared, %4d wrong", chain, length[chain],
               compared[chain], mismatched[chain]);
      if (compared[chain] < FLUSH_BITS) begin
        $error("chain %0d: only %0d bits compared", chain, compared[chain]);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("SCAN SHIFT FAIL, %0d wrong bits", errors);
    end
    $finish;
  end

endmodule
