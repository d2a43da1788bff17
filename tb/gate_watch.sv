// ==============================================================================
// gate_watch.sv  Edge counts of the clock gates, bound into each cell
// ==============================================================================

`timescale 1ns/1ps

package gate_watch_pkg;

  class gate_watch;
    static int edges[string];

    // The instance name survives flattening with its dots escaped, so the
    // gate is named by the path element that starts with u_gate_
    static function string gate_of(string path);
      int first = -1;
      int last;
      for (int i = 0; i + 7 <= path.len(); i++)
        if (path.substr(i, i + 6) == "u_gate_") begin
          first = i;
          break;
        end
      if (first < 0) return path;
      last = first;
      while (last + 1 < path.len() && path[last + 1] != "." && path[last + 1] != " ") last++;
      return path.substr(first, last);
    endfunction

    static function void add(string gate);
      if (!edges.exists(gate)) edges[gate] = 0;
    endfunction

    static function void count(string gate);
      edges[gate]++;
    endfunction

    static function bit input_buffer(string gate);
      return gate.len() > 20 && gate.substr(0, 19) == "u_gate_input_buffer_";
    endfunction
  endclass

endpackage

module clock_gate_watch (
  input wire test_enable,
  input wire gclk
);

  import gate_watch_pkg::*;

  string name;

  initial begin
    name = gate_watch::gate_of($sformatf("%m"));
    gate_watch::add(name);
  end

  always @(posedge gclk) if (!test_enable) gate_watch::count(name);

endmodule
