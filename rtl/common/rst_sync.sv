// ----------------------------------------------------------------------------
// rst_sync.sv  Reset synchronizer, asynchronous assert, synchronous release
// ----------------------------------------------------------------------------
module rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  // Asynchronous clear on these two flops alone, so they stay out of scan
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
`ifdef CROSSING_DELAY
      stage2 <= release_next();
`else
      stage2 <= stage1;
`endif
    end
  end

`ifdef CROSSING_DELAY
  // Release 0, 1 or 2 cycles late, as drawn by crossing_delay_pkg
  int unsigned instance_number;
  int unsigned releases     = 0;
  int          release_wait = -1;

  initial instance_number = crossing_delay_pkg::next_instance($sformatf("%m"));

  function automatic logic release_next();
    if (crossing_delay_pkg::mode == crossing_delay_pkg::NOMINAL || !stage1 || stage2) begin
      release_wait = -1;
      return stage1;
    end
    if (release_wait < 0) begin
      release_wait = crossing_delay_pkg::extra_cycles(instance_number, releases, 1);
      releases++;
    end
    if (release_wait == 0)
      return 1'b1;
    release_wait--;
    return 1'b0;
  endfunction
`endif

  // Scan shift drives the raw reset so that the flops behind it stay
  // controllable. The bypass is built from kit cells, because synthesis
  // otherwise adds a consensus term that passes the raw reset with test_mode
  // low and defeats the synchronizer.
  logic test_mode_n;

  INVx1_ASAP7_75t_L u_bypass_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_L u_bypass_mux (
    .A1 (test_mode),
    .A2 (rst_n),
    .B1 (test_mode_n),
    .B2 (stage2),
    .Y  (rst_n_sync)
  );

endmodule
