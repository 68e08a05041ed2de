// ----------------------------------------------------------------------------
// crossing_delay_pkg.sv  Synchronizer resolution time for simulation
// ----------------------------------------------------------------------------
package crossing_delay_pkg;

`ifdef CROSSING_DELAY
  // The testbench build defines CROSSING_DELAY and synthesis does not, so the
  // synchronizer wrappers are built without this model in every netlist.

  // Modes. A bus is a crossing of three bits or more (the FIFO pointers and
  // the lane status), and a control crossing is narrower (toggles,
  // handshakes) or a reset release. SLOW_CHOSEN delays only the instances
  // chosen by name, each by chosen_extra cycles, and RANDOM_CHOSEN draws for
  // them alone as RANDOM does.
  localparam int NOMINAL       = 0;
  localparam int RANDOM        = 1;
  localparam int SLOW          = 2;
  localparam int SLOW_BUSES    = 3;
  localparam int SLOW_CONTROLS = 4;
  localparam int SLOW_CHOSEN   = 5;
  localparam int RANDOM_CHOSEN = 6;

  int          mode             = NOMINAL;
  int unsigned seed             = 1;
  int unsigned instances        = 0;
  longint      draws [3]        = '{0, 0, 0};
  longint      bus_draws        = 0;
  string       paths [int unsigned];
  int unsigned chosen [int unsigned];
  string       chosen_parts [$];
  int          chosen_extra     = 0;
  longint      chosen_draws [3] = '{0, 0, 0};

  function automatic bit path_has(input string path, input string part);
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // A run may choose before every wrapper has registered, so a wrapper that
  // registers later is chosen here by the parts asked for. Each chosen
  // instance gets its rank among the chosen ones.
  function automatic int unsigned next_instance(input string path);
    instances++;
    paths[instances] = path;
    foreach (chosen_parts[i])
      if (path_has(path, chosen_parts[i]) && !chosen.exists(instances))
        chosen[instances] = chosen.size() + 1;
    return instances;
  endfunction

  // Every instance whose path contains the given part, added to the chosen
  // ones; returns how many were added so far
  function automatic int choose(input string part);
    int count;

    chosen_parts.push_back(part);
    count = 0;
    foreach (paths[i])
      if (path_has(paths[i], part) && !chosen.exists(i)) begin
        chosen[i] = chosen.size() + 1;
        count++;
      end
    return count;
  endfunction

  function automatic void choose_none();
    chosen.delete();
    chosen_parts.delete();
  endfunction

  // A random draw is a hash of the seed, the wrapper instance and its
  // transition count, so it repeats for a seed whatever order the clock
  // domains are evaluated in
  function automatic int random_extra(input int unsigned instance_number, input int unsigned transition);
    logic [31:0] mixed;

    mixed = seed ^ (instance_number * 32'h9E37_79B9) ^ (transition * 32'h85EB_CA6B);
    mixed = (mixed ^ (mixed >> 16)) * 32'h7FEB_352D;
    mixed = (mixed ^ (mixed >> 15)) * 32'h846C_A68B;
    mixed = mixed ^ (mixed >> 16);
    return int'(mixed % 3);
  endfunction

  // Extra capturing cycles of one transition
  function automatic int extra_cycles(input int unsigned instance_number, input int unsigned transition,
                                      input int width);
    int extra;

    case (mode)
      SLOW: begin
        extra = 2;
      end
      SLOW_BUSES: begin
        extra = (width >= 3) ? 2 : 0;
      end
      SLOW_CONTROLS: begin
        extra = (width >= 3) ? 0 : 2;
      end
      SLOW_CHOSEN: begin
        extra = chosen.exists(instance_number) ? chosen_extra : 0;
        if (chosen.exists(instance_number))
          chosen_draws[extra]++;
      end
      // Numbered by rank, the draws are those of a build in which the chosen
      // instances are the only wrappers, as the lanes are under a netlist top
      RANDOM_CHOSEN: begin
        extra = chosen.exists(instance_number) ? random_extra(chosen[instance_number], transition) : 0;
        if (chosen.exists(instance_number))
          chosen_draws[extra]++;
      end
      RANDOM: begin
        extra = random_extra(instance_number, transition);
      end
      default: begin
        extra = 0;
      end
    endcase
    draws[extra]++;
    if (width >= 3)
      bus_draws++;
    return extra;
  endfunction
`endif

endpackage
