// ----------------------------------------------------------------------
// txas_sram_pkg.svh
// SRAM model registry, presets and clock records
// ----------------------------------------------------------------------

`ifndef TXAS_SRAM_PKG_SVH
`define TXAS_SRAM_PKG_SVH

// Every SRAM model enrols here under its own instance path, so the bench
// reaches the macros without naming the design's hierarchy. The path differs
// between RTL and netlists, and the bench looks an instance up by a part of it.
package txas_sram_pkg;

  // ====================================================================
  // Enrolled models
  // ====================================================================

  string   paths[$];
  logic    enables[$];
  longint  edges[$];
  longint  enabled_edges[$];
  longint  idle_edges[$];

  // Idle edges count from the first release of the core reset, because the
  // clock gates and enables are unknown until the reset has acted
  bit      watching      = 1'b0;
  int      first_idle    = -1;
  real     first_idle_at = 0.0;

  function automatic int enrol(input string path);
    paths.push_back(path);
    enables.push_back(1'b0);
    edges.push_back(0);
    enabled_edges.push_back(0);
    idle_edges.push_back(0);
    return paths.size() - 1;
  endfunction

  // Present level of a model's ce_in
  function automatic void enable_level(input int id, input logic enable);
    if (id >= 0) begin
      enables[id] = enable;
    end
  endfunction

  // Every edge of a model's own gated clock
  function automatic void clock_edge(input int id, input logic enable);
    if (id < 0) begin
      return;
    end
    edges[id]++;
    if (enable === 1'b1) begin
      enabled_edges[id]++;
    end else if (watching) begin
      idle_edges[id]++;
      if (first_idle < 0) begin
        first_idle    = id;
        first_idle_at = $realtime;
      end
    end
  endfunction

  function automatic longint total_idle_edges();
    longint total;
    total = 0;
    foreach (idle_edges[i]) begin
      total += idle_edges[i];
    end
    return total;
  endfunction

  // Model whose path holds the given part, -1 for none, -2 for several
  function automatic int find(input string part);
    int found;
    found = -1;
    foreach (paths[i]) begin
      for (int at = 0; at + part.len() <= paths[i].len(); at++) begin
        if (paths[i].substr(at, at + part.len() - 1) == part) begin
          found = found == -1 ? i : -2;
          break;
        end
      end
    end
    return found;
  endfunction

  // ====================================================================
  // Presets
  // ====================================================================

  // A preset lands at the model's next clock edge, ahead of the access
  int            preset_id[$];
  int            preset_address[$];
  logic [127:0]  preset_data[$];

  function automatic void preset(input int id, input int address, input logic [127:0] data);
    preset_id.push_back(id);
    preset_address.push_back(address);
    preset_data.push_back(data);
  endfunction

  function automatic bit take_preset(input int id, output int address, output logic [127:0] data);
    foreach (preset_id[i]) begin
      if (preset_id[i] == id) begin
        address = preset_address[i];
        data    = preset_data[i];
        preset_id.delete(i);
        preset_address.delete(i);
        preset_data.delete(i);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int pending_presets();
    return preset_id.size();
  endfunction

endpackage

`endif
