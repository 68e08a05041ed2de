// ----------------------------------------------------------------------------
// crossing_delay_pkg.sv  Synchronizer resolution time for simulation
// ----------------------------------------------------------------------------
package crossing_delay_pkg;

`ifdef CROSSING_DELAY
  // The testbench build defines CROSSING_DELAY and synthesis does not, so the
  // synchronizer wrappers are built without this model in every netlist.

  // Modes. A bus is a crossing of three bits or more (the FIFO pointers and
  // the lane status), and a control crossing is narrower (toggles,
  // handshakes) or a reset release.
  localparam int NOMINAL       = 0;
  localparam int RANDOM        = 1;
  localparam int SLOW          = 2;
  localparam int SLOW_BUSES    = 3;
  localparam int SLOW_CONTROLS = 4;

  int          mode      = NOMINAL;
  int unsigned seed      = 1;
  int unsigned instances = 0;
  longint      draws [3] = '{0, 0, 0};
  longint      bus_draws = 0;

  function automatic int unsigned next_instance();
    instances++;
    return instances;
  endfunction

  // Extra capturing cycles of one transition. A random draw is a hash of the
  // seed, the wrapper instance and its transition count, so it repeats for a
  // seed whatever order the clock domains are evaluated in.
  function automatic int extra_cycles(input int unsigned instance_number, input int unsigned transition,
                                      input int width);
    logic [31:0] mixed;
    int          extra;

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
      RANDOM: begin
        mixed = seed ^ (instance_number * 32'h9E37_79B9) ^ (transition * 32'h85EB_CA6B);
        mixed = (mixed ^ (mixed >> 16)) * 32'h7FEB_352D;
        mixed = (mixed ^ (mixed >> 15)) * 32'h846C_A68B;
        mixed = mixed ^ (mixed >> 16);
        extra = int'(mixed % 3);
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
