// ----------------------------------------------------------------------
// txas_model_pkg.sv
// Reference model of tables, verdicts and registers
// ----------------------------------------------------------------------

package txas_model_pkg;

  // ====================================================================
  // Constants
  // ====================================================================

  localparam logic [31:0] ID_VALUE     = 32'h5458_4153;
  localparam int          MAX_MAC_WAYS = 8;
  localparam int          VLAN_WAYS    = 4;
  localparam int          CLASSES      = 16;

  localparam logic [15:0] ADDR_ID         = 16'h0000;
  localparam logic [15:0] ADDR_PARAMS     = 16'h0001;
  localparam logic [15:0] ADDR_STAGE1     = 16'h0002;
  localparam logic [15:0] ADDR_STAGE2     = 16'h0003;
  localparam logic [15:0] ADDR_STAGE3     = 16'h0004;
  localparam logic [15:0] ADDR_COUNTER_HI = 16'h0005;
  localparam logic [15:0] ADDR_CLASS      = 16'h0100;
  localparam logic [15:0] ADDR_MAC        = 16'h1000;
  localparam logic [15:0] ADDR_VLAN       = 16'h2000;
  localparam logic [15:0] ADDR_POLICY     = 16'h3000;
  localparam logic [15:0] ADDR_COUNTER    = 16'h4000;

  localparam logic [1:0] MODE_TRANSPARENT = 2'd0;
  localparam logic [1:0] MODE_INSERT_ONE  = 2'd1;
  localparam logic [1:0] MODE_INSERT_TWO  = 2'd2;
  localparam logic [1:0] MODE_STRIP       = 2'd3;

  localparam int BANK_FRAMES = 0;
  localparam int BANK_BYTES  = 1;
  localparam int BANK_SPOOF  = 2;
  localparam int BANK_TAG    = 3;

  localparam logic [15:0] TPID_C = 16'h8100;
  localparam logic [15:0] TPID_S = 16'h88A8;

  typedef enum int {
    FORM_RUNT,
    FORM_UNTAGGED,
    FORM_PRIORITY,
    FORM_CTAG,
    FORM_STAG,
    FORM_MULTI
  } form_e;

  typedef enum int {
    VERDICT_PASS,
    VERDICT_SPOOF,
    VERDICT_TAG
  } verdict_e;

  // Log record kinds and states
  localparam int KIND_MAC    = 0;
  localparam int KIND_VLAN   = 1;
  localparam int KIND_POLICY = 2;
  localparam int KIND_MODE   = 3;
  localparam int KIND_CLASS  = 4;

  localparam int RECORD_PENDING   = 0;
  localparam int RECORD_DONE      = 1;
  localparam int RECORD_UNCERTAIN = 2;

  localparam int MAX_STATES = 64;

  typedef byte unsigned byte_q_t[$];

  typedef struct {
    form_e       form;
    logic [47:0] sa;
    logic [11:0] vid;
    logic [15:0] ethertype;
  } header_t;

  // Everything that one verdict reads
  typedef struct {
    logic [63:0]  mac_way     [MAX_MAC_WAYS];
    logic [31:0]  vlan_way    [VLAN_WAYS];
    logic [127:0] policy;
    logic [1:0]   lane_mode;
    logic [31:0]  class_entry [CLASSES];
  } view_t;

  // ====================================================================
  // Hash functions
  // ====================================================================

  function automatic logic [7:0] hash_mac(input logic [47:0] sa, input logic [7:0] gvf);
    return sa[47:40] ^ sa[39:32] ^ sa[31:24] ^ sa[23:16] ^ sa[15:8] ^ sa[7:0] ^ gvf;
  endfunction

  function automatic logic [7:0] hash_vlan(input logic [11:0] vid, input logic [7:0] gvf);
    return vid[7:0] ^ {4'b0000, vid[11:8]} ^ gvf;
  endfunction

  // ====================================================================
  // Parse
  // ====================================================================

  function automatic bit is_tpid(input logic [15:0] value);
    return value == TPID_C || value == TPID_S;
  endfunction

  function automatic header_t parse_header(input byte_q_t frame);
    header_t     header;
    int          length;
    logic [15:0] word12;
    logic [15:0] word16;
    logic [15:0] tci;

    length           = frame.size();
    header.form      = FORM_RUNT;
    header.sa        = '0;
    header.vid       = '0;
    header.ethertype = '0;
    if (length >= 12) begin
      for (int i = 6; i < 12; i++) begin
        header.sa = {header.sa[39:0], frame[i]};
      end
    end
    if (length < 14) begin
      return header;
    end

    word12 = {frame[12], frame[13]};
    if (!is_tpid(word12)) begin
      header.form      = FORM_UNTAGGED;
      header.ethertype = word12;
      return header;
    end
    if (length < 18) begin
      return header;
    end

    tci              = {frame[14], frame[15]};
    word16           = {frame[16], frame[17]};
    header.ethertype = word16;
    if (is_tpid(word16)) begin
      header.form = FORM_MULTI;
    end else if (word12 == TPID_S) begin
      header.form = FORM_STAG;
    end else if (tci[11:0] == 12'd0) begin
      header.form = FORM_PRIORITY;
    end else begin
      header.form = FORM_CTAG;
      header.vid  = tci[11:0];
    end
    return header;
  endfunction

  function automatic int last_beat_bytes(input int length);
    return ((length - 1) % 32) + 1;
  endfunction

  function automatic int beats_of(input int length);
    return (length + 31) / 32;
  endfunction

  // Output needs one more beat than input, decided from the travelling mode
  function automatic bit needs_reservation(input logic [1:0] mode, input form_e form, input int length);
    int b;
    b = last_beat_bytes(length);
    case (mode)
      MODE_INSERT_ONE: return b > 28;
      MODE_INSERT_TWO: return b > 24;
      default:         return 1'b0;
    endcase
  endfunction

  // ====================================================================
  // Rewrite
  // ====================================================================

  function automatic void rewrite(input byte_q_t frame, input logic [1:0] mode, input form_e form,
                                  input logic [127:0] policy, output byte_q_t out);
    logic [15:0] stci;
    logic [15:0] ctci;

    stci = policy[15:0];
    ctci = policy[31:16];
    out.delete();
    for (int i = 0; i < 12; i++) begin
      out.push_back(frame[i]);
    end

    if (mode == MODE_INSERT_ONE && form == FORM_UNTAGGED) begin
      out.push_back(8'h81);
      out.push_back(8'h00);
      out.push_back(ctci[15:8]);
      out.push_back(ctci[7:0]);
    end else if (mode == MODE_INSERT_TWO && form == FORM_UNTAGGED) begin
      out.push_back(8'h88);
      out.push_back(8'hA8);
      out.push_back(stci[15:8]);
      out.push_back(stci[7:0]);
      out.push_back(8'h81);
      out.push_back(8'h00);
      out.push_back(ctci[15:8]);
      out.push_back(ctci[7:0]);
    end

    if (mode == MODE_STRIP && form == FORM_PRIORITY) begin
      for (int i = 16; i < frame.size(); i++) begin
        out.push_back(frame[i]);
      end
    end else begin
      for (int i = 12; i < frame.size(); i++) begin
        out.push_back(frame[i]);
      end
    end
  endfunction

  // ====================================================================
  // Verdict
  // ====================================================================

  class txas_result;
    verdict_e     verdict;
    byte unsigned data[$];
    logic [1:0]   mode;
    int           and_mask;
    int           or_mask;
    int           serials[$];

    function bit same_as(txas_result other);
      if (verdict != other.verdict || data.size() != other.data.size()) begin
        return 1'b0;
      end
      foreach (data[i]) begin
        if (data[i] != other.data[i]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction
  endclass

  function automatic bit class_allows(input view_t view, input logic [15:0] ethertype);
    logic [15:0] mask;
    mask = view.policy[47:32];
    for (int i = 0; i < CLASSES; i++) begin
      if (mask[i] && ((ethertype ^ view.class_entry[i][15:0]) & view.class_entry[i][31:16]) == 16'd0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit vlan_allows(input view_t view, input logic [7:0] gvf, input logic [11:0] vid);
    for (int w = 0; w < VLAN_WAYS; w++) begin
      if (view.vlan_way[w][20] && view.vlan_way[w][19:12] == gvf && view.vlan_way[w][11:0] == vid) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic txas_result decide(input byte_q_t frame, input logic [7:0] gvf, input view_t view,
                                        input int mac_ways);
    txas_result  result;
    header_t     header;
    bit          found;
    bit          tag_ok;
    logic [1:0]  mode;
    byte_q_t     out;

    result         = new();
    result.mode    = view.lane_mode;
    result.verdict = VERDICT_TAG;
    header         = parse_header(frame);

    // Runt
    if (header.form == FORM_RUNT) begin
      return result;
    end

    // Spoof check
    found = 1'b0;
    for (int w = 0; w < mac_ways; w++) begin
      if (view.mac_way[w][56] && view.mac_way[w][55:48] == gvf && view.mac_way[w][47:0] == header.sa) begin
        found = 1'b1;
      end
    end
    if (!found) begin
      result.verdict = VERDICT_SPOOF;
      return result;
    end

    // Policy check
    mode = view.policy[49:48];
    if (mode != view.lane_mode) begin
      return result;
    end

    // Tag check
    tag_ok = 1'b0;
    case (mode)
      MODE_TRANSPARENT: begin
        if (header.form == FORM_UNTAGGED || header.form == FORM_PRIORITY || header.form == FORM_CTAG) begin
          tag_ok = vlan_allows(view, gvf, header.vid);
        end
      end
      MODE_INSERT_ONE, MODE_INSERT_TWO: begin
        tag_ok = header.form == FORM_UNTAGGED;
      end
      default: begin
        tag_ok = header.form == FORM_UNTAGGED || header.form == FORM_PRIORITY;
      end
    endcase
    if (!tag_ok) begin
      return result;
    end

    // EtherType check
    if (!class_allows(view, header.ethertype)) begin
      return result;
    end

    result.verdict = VERDICT_PASS;
    rewrite(frame, mode, header.form, view.policy, out);
    result.data = out;
    return result;
  endfunction

  // ====================================================================
  // Table write records
  // ====================================================================

  class txas_write_record;
    int           kind;
    int           way;
    int           index;
    logic [127:0] new_value;
    logic [127:0] old_value;
    longint       raise_cycle;
    longint       ack_cycle;
    int           state;
    int           serial;
  endclass

  typedef txas_write_record record_q_t[$];
  typedef txas_result       result_q_t[$];

  // ====================================================================
  // Block model
  // ====================================================================

  class txas_model;
    int               mac_ways;
    logic [63:0]      mac         [MAX_MAC_WAYS][256];
    logic [31:0]      vlan        [VLAN_WAYS][256];
    logic [127:0]     policy      [256];
    logic [1:0]       mode        [256];
    logic [31:0]      class_entry [CLASSES];
    logic [31:0]      stage       [3];
    longint unsigned  count_min   [2][4][128];
    longint unsigned  count_max   [2][4][128];
    longint unsigned  hi_min;
    longint unsigned  hi_max;
    txas_write_record log[$];
    int               serial_next;
    bit               sram_enabled;

    function new(input int ways);
      mac_ways     = ways;
      serial_next  = 0;
      sram_enabled = 1'b1;
      core_reset();
    endfunction

    // Sweep and register reset
    function void core_reset();
      for (int w = 0; w < MAX_MAC_WAYS; w++) begin
        for (int i = 0; i < 256; i++) begin
          mac[w][i] = '0;
        end
      end
      for (int w = 0; w < VLAN_WAYS; w++) begin
        for (int i = 0; i < 256; i++) begin
          vlan[w][i] = '0;
        end
      end
      for (int g = 0; g < 256; g++) begin
        policy[g] = '0;
        mode[g]   = '0;
      end
      for (int i = 0; i < CLASSES; i++) begin
        class_entry[i] = '0;
      end
      for (int i = 0; i < 3; i++) begin
        stage[i] = '0;
      end
      for (int l = 0; l < 2; l++) begin
        for (int k = 0; k < 4; k++) begin
          for (int v = 0; v < 128; v++) begin
            count_min[l][k][v] = 0;
            count_max[l][k][v] = 0;
          end
        end
      end
      hi_min = 0;
      hi_max = 0;
      log.delete();
    endfunction

    // ------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------

    function bit is_counter_address(input logic [15:0] addr);
      return addr >= ADDR_COUNTER && addr < ADDR_COUNTER + 16'h0400;
    endfunction

    function bit is_mac_address(input logic [15:0] addr);
      return addr[15:12] == 4'h1 && int'(addr[11:8]) < mac_ways;
    endfunction

    function bit is_vlan_address(input logic [15:0] addr);
      return addr[15:12] == 4'h2 && int'(addr[11:8]) < VLAN_WAYS;
    endfunction

    function bit is_policy_address(input logic [15:0] addr);
      return addr[15:8] == 8'h30;
    endfunction

    function bit is_class_address(input logic [15:0] addr);
      return addr[15:4] == 12'h010;
    endfunction

    function bit is_table_address(input logic [15:0] addr);
      return is_mac_address(addr) || is_vlan_address(addr) || is_policy_address(addr) || is_class_address(addr);
    endfunction

    function bit counter_fields(input logic [15:0] addr, output int lane, output int bank, output int vf);
      logic [15:0] offset;
      offset = addr - ADDR_COUNTER;
      lane   = offset[9];
      bank   = offset[8:7];
      vf     = offset[6:0];
      return is_counter_address(addr);
    endfunction

    // ------------------------------------------------------------------
    // Register writes
    // ------------------------------------------------------------------

    // Records in the order that their effects apply
    function record_q_t make_records(input logic [15:0] addr, input logic [31:0] data, input longint now);
      txas_write_record record;
      record_q_t        records;
      if (!is_table_address(addr)) begin
        return records;
      end

      record             = new();
      record.raise_cycle = now;
      record.ack_cycle   = -1;
      record.state       = RECORD_PENDING;
      record.serial      = serial_next++;
      record.way         = 0;
      record.index       = 0;
      record.old_value   = '0;
      if (is_mac_address(addr)) begin
        record.kind      = KIND_MAC;
        record.way       = addr[11:8];
        record.index     = addr[7:0];
        record.new_value = {64'd0, stage[0], data};
      end else if (is_vlan_address(addr)) begin
        record.kind      = KIND_VLAN;
        record.way       = addr[11:8];
        record.index     = addr[7:0];
        record.new_value = {96'd0, data};
      end else if (is_class_address(addr)) begin
        record.kind      = KIND_CLASS;
        record.index     = addr[3:0];
        record.new_value = {96'd0, data};
      end else begin
        record.kind      = KIND_POLICY;
        record.index     = addr[7:0];
        record.new_value = {stage[2], stage[1], stage[0], data};
      end

      // In scan mode the SRAM enables are held off, so only flip-flops take the write
      if (sram_enabled || record.kind == KIND_CLASS) begin
        records.push_back(record);
      end

      // Tag mode flip-flops of the lane
      if (record.kind == KIND_POLICY) begin
        record             = new();
        record.kind        = KIND_MODE;
        record.way         = 0;
        record.index       = addr[7:0];
        record.new_value   = {126'd0, stage[0][17:16]};
        record.old_value   = '0;
        record.raise_cycle = now;
        record.ack_cycle   = -1;
        record.state       = RECORD_PENDING;
        record.serial      = serial_next++;
        records.push_back(record);
      end
      return records;
    endfunction

    function logic [127:0] table_value(input txas_write_record record);
      case (record.kind)
        KIND_MAC:    return {64'd0, mac[record.way][record.index]};
        KIND_VLAN:   return {96'd0, vlan[record.way][record.index]};
        KIND_POLICY: return policy[record.index];
        KIND_MODE:   return {126'd0, mode[record.index]};
        default:     return {96'd0, class_entry[record.index]};
      endcase
    endfunction

    function void set_table_value(input txas_write_record record, input logic [127:0] value);
      case (record.kind)
        KIND_MAC:    mac[record.way][record.index] = value[63:0];
        KIND_VLAN:   vlan[record.way][record.index] = value[31:0];
        KIND_POLICY: policy[record.index] = value;
        KIND_MODE:   mode[record.index] = value[1:0];
        default:     class_entry[record.index] = value[31:0];
      endcase
    endfunction

    // Access raised on the port
    function record_q_t begin_write(input logic [15:0] addr, input logic [31:0] data, input longint now);
      record_q_t records;
      records = make_records(addr, data, now);
      foreach (records[i]) begin
        log.push_back(records[i]);
      end
      return records;
    endfunction

    // Access acknowledged: applies with the STAGE values at its own access
    function void complete_write(input logic [15:0] addr, input logic [31:0] data, input longint now,
                                 input record_q_t records);
      if (addr >= ADDR_STAGE1 && addr <= ADDR_STAGE3) begin
        stage[addr - ADDR_STAGE1] = data;
      end
      foreach (records[i]) begin
        case (records[i].kind)
          KIND_MAC:    records[i].new_value = {64'd0, stage[0], data};
          KIND_POLICY: records[i].new_value = {stage[2], stage[1], stage[0], data};
          KIND_MODE:   records[i].new_value = {126'd0, stage[0][17:16]};
          default:     records[i].new_value = {96'd0, data};
        endcase
        records[i].old_value = table_value(records[i]);
        records[i].ack_cycle = now;
        records[i].state     = RECORD_DONE;
        set_table_value(records[i], records[i].new_value);
      end
    endfunction

    // Access cut by a management reset: done whole or not at all
    function void abandon_write(input record_q_t records);
      foreach (records[i]) begin
        records[i].state = RECORD_UNCERTAIN;
      end
    endfunction

    function void resolve_write(input record_q_t records, input bit applied, input longint now);
      foreach (records[i]) begin
        for (int j = 0; j < log.size(); j++) begin
          if (log[j] == records[i]) begin
            log.delete(j);
            break;
          end
        end
        if (applied) begin
          records[i].old_value = table_value(records[i]);
          records[i].ack_cycle = now;
          records[i].state     = RECORD_DONE;
          set_table_value(records[i], records[i].new_value);
          log.push_back(records[i]);
        end
      end
    endfunction

    // Forget settled history once no frame is in flight
    function void prune_log();
      txas_write_record kept[$];
      foreach (log[i]) begin
        if (log[i].state != RECORD_DONE) begin
          kept.push_back(log[i]);
        end
      end
      log = kept;
    endfunction

    // ------------------------------------------------------------------
    // Register reads
    // ------------------------------------------------------------------

    function logic [31:0] read_value(input logic [15:0] addr);
      if (addr == ADDR_ID) begin
        return ID_VALUE;
      end
      if (addr == ADDR_PARAMS) begin
        return {24'd0, 4'd4, 4'(mac_ways)};
      end
      if (addr >= ADDR_STAGE1 && addr <= ADDR_STAGE3) begin
        return stage[addr - ADDR_STAGE1];
      end
      if (addr == ADDR_COUNTER_HI) begin
        return hi_min[31:0];
      end
      if (is_class_address(addr)) begin
        return class_entry[addr[3:0]];
      end
      return 32'd0;
    endfunction

    // Checks a counter read against the counts, and keeps its upper half
    function bit check_counter_read(input logic [15:0] addr, input logic [31:0] value);
      int              lane;
      int              bank;
      int              vf;
      longint unsigned low;
      longint unsigned high;
      void'(counter_fields(addr, lane, bank, vf));
      low  = count_min[lane][bank][vf];
      high = count_max[lane][bank][vf];
      for (longint unsigned upper = low >> 32; upper <= high >> 32; upper++) begin
        longint unsigned candidate;
        candidate = (upper << 32) | longint'(value);
        if (candidate >= low && candidate <= high) begin
          hi_min = upper;
          hi_max = upper;
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit check_counter_hi(input logic [31:0] value);
      return longint'(value) >= hi_min && longint'(value) <= hi_max;
    endfunction

    function void set_counter_hi_range(input longint unsigned low, input longint unsigned high);
      hi_min = low;
      hi_max = high;
    endfunction

    // ------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------

    function void count_pass(input int lane, input int vf, input int out_length);
      count_min[lane][BANK_FRAMES][vf] += 1;
      count_max[lane][BANK_FRAMES][vf] += 1;
      count_min[lane][BANK_BYTES][vf]  += longint'(out_length);
      count_max[lane][BANK_BYTES][vf]  += longint'(out_length);
    endfunction

    // Count placed straight into a counter SRAM
    function void preset_counter(input int lane, input int bank, input int vf, input longint unsigned value);
      count_min[lane][bank][vf] = value;
      count_max[lane][bank][vf] = value;
    endfunction

    function void count_drop(input int lane, input int vf, input bit spoof, input bit tag);
      if (spoof && !tag) begin
        count_min[lane][BANK_SPOOF][vf] += 1;
      end
      if (tag && !spoof) begin
        count_min[lane][BANK_TAG][vf] += 1;
      end
      if (spoof) begin
        count_max[lane][BANK_SPOOF][vf] += 1;
      end
      if (tag) begin
        count_max[lane][BANK_TAG][vf] += 1;
      end
    endfunction

    // ------------------------------------------------------------------
    // Verdict with writes in flight
    // ------------------------------------------------------------------

    function bit relevant(input txas_write_record record, input int mac_index, input int vlan_index,
                          input logic [7:0] gvf);
      case (record.kind)
        KIND_MAC:             return record.index == mac_index;
        KIND_VLAN:            return record.index == vlan_index;
        KIND_POLICY, KIND_MODE: return record.index == int'(gvf);
        default:              return 1'b1;
      endcase
    endfunction

    function view_t apply_to_view(input view_t view, input txas_write_record record, input logic [127:0] value);
      case (record.kind)
        KIND_MAC:    view.mac_way[record.way] = value[63:0];
        KIND_VLAN:   view.vlan_way[record.way] = value[31:0];
        KIND_POLICY: view.policy = value;
        KIND_MODE:   view.lane_mode = value[1:0];
        default:     view.class_entry[record.index] = value[31:0];
      endcase
      return view;
    endfunction

    // A write counts as done for a frame when acknowledged before its first
    // beat was accepted, and as possible when raised before its lookup deadline.
    function result_q_t alternatives(input byte_q_t frame, input logic [7:0] gvf, input longint accept_cycle,
                                     input longint lookup_deadline);
      header_t          header;
      int               mac_index;
      int               vlan_index;
      view_t            base;
      view_t            states[$];
      int               masks[$];
      txas_write_record open[$];
      txas_result       result;
      txas_result       results[$];
      bit               merged;
      int               expanded;

      header     = parse_header(frame);
      mac_index  = hash_mac(header.sa, gvf);
      vlan_index = hash_vlan(header.vid, gvf);

      // Committed entries
      for (int w = 0; w < MAX_MAC_WAYS; w++) begin
        base.mac_way[w] = mac[w][mac_index];
      end
      for (int w = 0; w < VLAN_WAYS; w++) begin
        base.vlan_way[w] = vlan[w][vlan_index];
      end
      base.policy    = policy[gvf];
      base.lane_mode = mode[gvf];
      for (int i = 0; i < CLASSES; i++) begin
        base.class_entry[i] = class_entry[i];
      end

      // Undo writes acknowledged after the frame arrived
      for (int i = log.size() - 1; i >= 0; i--) begin
        if (log[i].state == RECORD_DONE && log[i].ack_cycle >= accept_cycle &&
            relevant(log[i], mac_index, vlan_index, gvf)) begin
          base = apply_to_view(base, log[i], log[i].old_value);
        end
      end

      // Writes that may fall on either side of the lookup
      foreach (log[i]) begin
        if (relevant(log[i], mac_index, vlan_index, gvf) &&
            (log[i].state != RECORD_DONE || log[i].ack_cycle >= accept_cycle) &&
            log[i].raise_cycle <= lookup_deadline) begin
          open.push_back(log[i]);
        end
      end

      states.push_back(base);
      masks.push_back(0);
      expanded = 0;
      foreach (open[j]) begin
        int count;
        count = states.size();
        if (2 * count > MAX_STATES) begin
          break;
        end
        expanded++;
        for (int s = 0; s < count; s++) begin
          view_t next;
          next = apply_to_view(states[s], open[j], open[j].new_value);
          states.push_back(next);
          masks.push_back(masks[s] | (1 << j));
        end
      end

      foreach (states[s]) begin
        result = decide(frame, gvf, states[s], mac_ways);
        merged = 1'b0;
        foreach (results[r]) begin
          if (!merged && results[r].same_as(result)) begin
            results[r].and_mask &= masks[s];
            results[r].or_mask  |= masks[s];
            merged = 1'b1;
          end
        end
        if (!merged) begin
          result.and_mask = masks[s];
          result.or_mask  = masks[s];
          for (int j = 0; j < expanded; j++) begin
            result.serials.push_back(open[j].serial);
          end
          results.push_back(result);
        end
      end
      return results;
    endfunction

    // Reservation from the current tag mode of the VF
    function bit reservation(input byte_q_t frame, input logic [7:0] gvf);
      header_t header;
      header = parse_header(frame);
      return needs_reservation(mode[gvf], header.form, frame.size());
    endfunction

    // ------------------------------------------------------------------
    // Free ways for placement
    // ------------------------------------------------------------------

    function int free_mac_way(input int index);
      for (int w = 0; w < mac_ways; w++) begin
        if (!mac[w][index][56]) begin
          return w;
        end
      end
      return -1;
    endfunction

    function int free_vlan_way(input int index);
      for (int w = 0; w < VLAN_WAYS; w++) begin
        if (!vlan[w][index][20]) begin
          return w;
        end
      end
      return -1;
    endfunction
  endclass

endpackage
