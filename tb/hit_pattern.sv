// ==============================================================================
// hit_pattern.sv  Hit patterns of generated events
// ==============================================================================

package hit_pattern_pkg;

  import bench_random_pkg::*;
  import event_data_pkg::*;

  class hit_pattern;
    bench_random random;

    function new(bench_random random);
      this.random = random;
    endfunction

    function bit [20:0] random_base();
      return 21'(random.next());
    endfunction

    function bit [5:0] random_channel();
      return 6'(random.below(64));
    endfunction

    // Deltas from one base are sorted, so each port stays in time order
    function void add_sorted(event_data ev, int port, int delta[$], bit [20:0] base);
      delta.sort();
      foreach (delta[i]) ev.add_hit(port, random_channel(), base + 21'(delta[i]));
    endfunction

    // ============================================================================
    // Workload patterns
    // ============================================================================

    function void uniform(event_data ev, int count, int spread);
      int        delta[8][$];
      bit [20:0] base = random_base();
      for (int i = 0; i < count; i++) delta[random.below(8)].push_back(random.below(spread));
      for (int k = 0; k < 8; k++) add_sorted(ev, k, delta[k], base);
      ev.pattern = "uniform";
    endfunction

    function void runs_of_eight(event_data ev, int count);
      bit [20:0] base = random_base();
      for (int r = 0; r < count / 8; r++) begin
        int port = random.below(8);
        for (int j = 0; j < 8; j++) ev.add_hit(port, random_channel(), base + 21'(r * 64 + j * 8));
      end
      ev.pattern = "runs";
    endfunction

    function void two_ports(event_data ev, int count, int first, int second, int spread);
      int        delta[8][$];
      bit [20:0] base = random_base();
      for (int i = 0; i < count; i++) delta[random.chance(50) ? first : second].push_back(random.below(spread));
      add_sorted(ev, first, delta[first], base);
      add_sorted(ev, second, delta[second], base);
      ev.pattern = "two-port";
    endfunction

    function void one_port(event_data ev, int count, int port);
      bit [20:0] base = random_base();
      for (int i = 0; i < count; i++) begin
        ev.add_hit(port, random_channel(), base);
        base = base + 21'(random.range(1, 6));
      end
      ev.pattern = "one-port";
    endfunction

    // ============================================================================
    // Directed patterns
    // ============================================================================

    // One hit on every listed port at the same time
    function void ties(event_data ev, bit [7:0] ports, bit [20:0] hit_time);
      for (int k = 0; k < 8; k++) if (ports[k]) ev.add_hit(k, random_channel(), hit_time);
      ev.pattern = "ties";
    endfunction

    function void spread_over(event_data ev, bit [7:0] ports, int per_port, int spread);
      bit [20:0] base = random_base();
      for (int k = 0; k < 8; k++) begin
        int delta[$];
        if (!ports[k]) continue;
        for (int i = 0; i < per_port; i++) delta.push_back(random.below(spread));
        add_sorted(ev, k, delta, base);
      end
      ev.pattern = "spread";
    endfunction

    function void random_small(event_data ev, int most);
      uniform(ev, random.range(0, most), 4000);
      ev.pattern = "small";
    endfunction
  endclass

endpackage
