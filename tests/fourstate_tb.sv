// ----------------------------------------------------------------------
// fourstate_tb.sv
// Four-state check of control outputs after reset
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module fourstate_tb;

  // ----------------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------------

  logic         core_clk = 1'b0;
  logic         core_rst_n;
  logic         mgmt_clk = 1'b0;
  logic         mgmt_rst_n;

  logic [255:0] sch0_tdata;
  logic [31:0]  sch0_tkeep;
  logic         sch0_tlast;
  logic [15:0]  sch0_tuser;
  logic         sch0_tvalid;
  logic         sch0_tready;
  logic [255:0] sch1_tdata;
  logic [31:0]  sch1_tkeep;
  logic         sch1_tlast;
  logic [15:0]  sch1_tuser;
  logic         sch1_tvalid;
  logic         sch1_tready;

  logic [255:0] mac0_tdata;
  logic [31:0]  mac0_tkeep;
  logic         mac0_tlast;
  logic [15:0]  mac0_tuser;
  logic         mac0_tvalid;
  logic         mac0_tready;
  logic [255:0] mac1_tdata;
  logic [31:0]  mac1_tkeep;
  logic         mac1_tlast;
  logic [15:0]  mac1_tuser;
  logic         mac1_tvalid;
  logic         mac1_tready;

  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  balloch_txas dut (.*);

  always #0.5 core_clk = ~core_clk;
  always #2.0 mgmt_clk = ~mgmt_clk;

  // ----------------------------------------------------------------------
  // Unknown control outputs
  // ----------------------------------------------------------------------

  // Each domain is checked from the end of its minimum reset length. A
  // beat's keep and user bits are checked while its valid is high.
  logic core_checked = 1'b0;
  logic mgmt_checked = 1'b0;
  int   unknown_count = 0;
  int   core_samples = 0;
  int   mgmt_samples = 0;

  always @(negedge core_clk) begin
    if (core_checked) begin
      core_samples++;
      if ($isunknown({sch0_tready, sch1_tready, mac0_tvalid, mac1_tvalid,
                      mac0_tlast, mac1_tlast, scan_out})
          || (mac0_tvalid === 1'b1 && $isunknown({mac0_tkeep, mac0_tuser}))
          || (mac1_tvalid === 1'b1 && $isunknown({mac1_tkeep, mac1_tuser}))) begin
        unknown_count++;
        if (unknown_count <= 10) begin
          $error("unknown core output at %0t: sch_tready %b%b mac_tvalid %b%b mac_tlast %b%b scan_out %h",
                 $time, sch1_tready, sch0_tready, mac1_tvalid, mac0_tvalid, mac1_tlast, mac0_tlast, scan_out);
        end
      end
    end
  end

  always @(negedge mgmt_clk) begin
    if (mgmt_checked) begin
      mgmt_samples++;
      if ($isunknown(reg_ack)) begin
        unknown_count++;
        if (unknown_count <= 10) begin
          $error("unknown reg_ack at %0t", $time);
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Register port
  // ----------------------------------------------------------------------

  task automatic register_access(input logic write, input logic [15:0] address,
                                 input logic [31:0] data);
    @(posedge mgmt_clk);
    #0.1;
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    do @(posedge mgmt_clk); while (reg_ack !== 1'b1);
    #0.1;
    reg_req   = 1'b0;
    reg_we    = 1'b0;
  endtask

  // ----------------------------------------------------------------------
  // Frames
  // ----------------------------------------------------------------------

  // A 64-byte untagged frame from source MAC 02:00:00:00:00:01
  function automatic logic [511:0] frame_bytes(input int sequence_number);
    logic [511:0] bytes;
    bytes = '0;
    for (int i = 0; i < 64; i++) begin
      bytes[8*i +: 8] = 8'(i + sequence_number);
    end
    bytes[8*0  +: 8] = 8'h02;
    bytes[8*5  +: 8] = 8'h99;
    bytes[8*6  +: 8] = 8'h02;
    bytes[8*7  +: 8] = 8'h00;
    bytes[8*8  +: 8] = 8'h00;
    bytes[8*9  +: 8] = 8'h00;
    bytes[8*10 +: 8] = 8'h00;
    bytes[8*11 +: 8] = 8'h01;
    bytes[8*12 +: 8] = 8'h08;
    bytes[8*13 +: 8] = 8'h00;
    return bytes;
  endfunction

  task automatic send_lane0(input int sequence_number);
    logic [511:0] bytes;
    bytes = frame_bytes(sequence_number);
    for (int beat = 0; beat < 2; beat++) begin
      sch0_tdata  = bytes[256*beat +: 256];
      sch0_tkeep  = '1;
      sch0_tlast  = (beat == 1);
      sch0_tuser  = 16'h0000;
      sch0_tvalid = 1'b1;
      do @(posedge core_clk); while (sch0_tready !== 1'b1);
      #0.1;
    end
    sch0_tvalid = 1'b0;
  endtask

  task automatic send_lane1(input int sequence_number);
    logic [511:0] bytes;
    bytes = frame_bytes(sequence_number);
    for (int beat = 0; beat < 2; beat++) begin
      sch1_tdata  = bytes[256*beat +: 256];
      sch1_tkeep  = '1;
      sch1_tlast  = (beat == 1);
      sch1_tuser  = 16'h0005;
      sch1_tvalid = 1'b1;
      do @(posedge core_clk); while (sch1_tready !== 1'b1);
      #0.1;
    end
    sch1_tvalid = 1'b0;
  endtask

  // ----------------------------------------------------------------------
  // MAC side
  // ----------------------------------------------------------------------

  logic mac_random = 1'b0;
  int   lane0_beats = 0;
  int   lane1_beats = 0;

  always @(posedge core_clk) begin
    if (mac0_tvalid === 1'b1 && mac0_tready === 1'b1) begin
      lane0_beats++;
    end
    if (mac1_tvalid === 1'b1 && mac1_tready === 1'b1) begin
      lane1_beats++;
    end
    #0.1;
    mac0_tready = mac_random ? 1'($urandom) : 1'b0;
    mac1_tready = mac_random ? 1'($urandom) : 1'b0;
  end

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  initial begin
    #200000;
    $fatal(1, "watchdog: no end after 200 us");
  end

  initial begin
    // Inputs idle and known, both resets asserted together
    {sch0_tdata, sch0_tkeep, sch0_tlast, sch0_tuser, sch0_tvalid} = '0;
    {sch1_tdata, sch1_tkeep, sch1_tlast, sch1_tuser, sch1_tvalid} = '0;
    {mac0_tready, mac1_tready} = '0;
    {reg_req, reg_we, reg_addr, reg_wdata} = '0;
    {scan_en, scan_mode, scan_in} = '0;
    core_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;

    // Minimum lengths of the specification: 4 cycles of each clock
    fork
      begin
        repeat (4) @(posedge core_clk);
        #0.2;
        core_rst_n   = 1'b1;
        core_checked = 1'b1;
      end
      begin
        repeat (4) @(posedge mgmt_clk);
        #0.2;
        mgmt_rst_n   = 1'b1;
        mgmt_checked = 1'b1;
      end
    join

    // Sweep
    wait (sch0_tready === 1'b1 && sch1_tready === 1'b1);

    // Lane 0, gVF 0: MAC allow entry at index 0x02 ^ 0x01 = 3 in way 0,
    // VLAN 0 allowed, transparent with class 0, which matches every
    // EtherType after reset
    register_access(1'b1, 16'h0002, 32'h0100_0200);
    register_access(1'b1, 16'h1003, 32'h0000_0001);
    register_access(1'b1, 16'h2000, 32'h0010_0000);
    register_access(1'b1, 16'h0002, 32'h0000_0001);
    register_access(1'b1, 16'h3000, 32'h0000_0000);
    register_access(1'b0, 16'h0000, 32'h0000_0000);
    if (reg_rdata !== 32'h5458_4153) begin
      $error("ID read %h", reg_rdata);
    end

    // Traffic on both lanes against a random MAC ready; lane 1 frames
    // have no entry and are dropped
    mac_random = 1'b1;
    fork
      for (int i = 0; i < 6; i++) send_lane0(i);
      for (int i = 0; i < 6; i++) send_lane1(i);
    join
    repeat (100) @(posedge core_clk);

    // Counter read, passed frames of lane 0, VF 0
    register_access(1'b0, 16'h4000, 32'h0000_0000);
    repeat (50) @(posedge core_clk);

    $display("fourstate: %0d core and %0d management samples, %0d with unknown outputs",
             core_samples, mgmt_samples, unknown_count);
    $display("fourstate: %0d beats out on lane 0, %0d on lane 1, lane 0 passed frames %0d",
             lane0_beats, lane1_beats, reg_rdata);
    if (unknown_count == 0 && lane0_beats > 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $error("FOURSTATE FAIL");
    end
    $finish;
  end

endmodule
