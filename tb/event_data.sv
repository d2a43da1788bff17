// ==============================================================================
// event_data.sv  Words of one event on the eight TDC ports
// ==============================================================================

package event_data_pkg;

  class event_data;
    bit [15:0] event_id;
    bit [11:0] bunch_id;
    bit [7:0]  tag[8];
    bit [26:0] hits[8][$];
    bit        send_port[8];
    bit        send_marker[8];
    string     pattern;

    function new();
      event_id = 0;
      bunch_id = 0;
      pattern  = "";
      for (int k = 0; k < 8; k++) begin
        tag[k]         = 0;
        send_port[k]   = 1;
        send_marker[k] = 1;
      end
    endfunction

    function void set_id(bit [15:0] id, bit [11:0] bunch);
      event_id = id;
      bunch_id = bunch;
      for (int k = 0; k < 8; k++) tag[k] = id[7:0];
    endfunction

    function void add_hit(int port, bit [5:0] channel, bit [20:0] hit_time);
      hits[port].push_back({channel, hit_time});
    endfunction
  endclass

endpackage
