// ----------------------------------------------------------------------------
// cdc_sync.sv  Two-flop synchronizer with synchronous clear
// ----------------------------------------------------------------------------
module cdc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1 <= '0;
      stage2 <= '0;
`ifdef CROSSING_DELAY
      resolve_clear();
`endif
    end else begin
      stage1 <= d;
`ifdef CROSSING_DELAY
      stage2 <= resolve_next();
`else
      stage2 <= stage1;
`endif
    end
  end

  assign q = stage2;

`ifdef CROSSING_DELAY
  // --------------------------------------------------------------------------
  // Resolution time, simulation only
  // --------------------------------------------------------------------------
  // Each new value of stage1 reaches stage2 0, 1 or 2 cycles late, as drawn
  // by crossing_delay_pkg. No value passes an earlier one, so a Gray code
  // moves as one bus. An older value that falls due with a newer one is
  // never shown, as when two steps resolve in the same cycle.
  int unsigned      instance_number;
  int unsigned      transitions = 0;
  logic [WIDTH-1:0] arrived;
  logic [WIDTH-1:0] late_value [2];
  logic             late_valid [2] = '{1'b0, 1'b0};

  initial instance_number = crossing_delay_pkg::next_instance($sformatf("%m"));

  function automatic void resolve_clear();
    arrived    = '0;
    late_valid = '{1'b0, 1'b0};
  endfunction

  function automatic logic [WIDTH-1:0] resolve_next();
    logic [WIDTH-1:0] next;
    int               extra;

    if (crossing_delay_pkg::mode == crossing_delay_pkg::NOMINAL) begin
      arrived    = stage1;
      late_valid = '{1'b0, 1'b0};
      return stage1;
    end

    // Value due now, and the queue one cycle on. With nothing queued the
    // output is the last value taken, so a flop that powers up unlike its
    // input resolves as the two flops would, also when the input never
    // changes.
    next          = late_valid[0] ? late_value[0] : (late_valid[1] ? stage2 : arrived);
    late_value[0] = late_value[1];
    late_valid[0] = late_valid[1];
    late_valid[1] = 1'b0;

    // A new value waits at least as long as the one queued before it
    if (stage1 != arrived) begin
      arrived = stage1;
      extra   = crossing_delay_pkg::extra_cycles(instance_number, transitions, WIDTH);
      transitions++;
      if (late_valid[0] && extra == 0)
        extra = 1;
      if (extra == 0) begin
        next = stage1;
      end else begin
        late_value[extra - 1] = stage1;
        late_valid[extra - 1] = 1'b1;
      end
    end
    return next;
  endfunction
`endif

endmodule
