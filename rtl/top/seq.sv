// ----------------------------------------------------------------------------
// seq.sv  Lane reversal and rejoin sequencer
// ----------------------------------------------------------------------------
module seq
  import retimer_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // configuration
  input  logic        ctrl_enable,
  input  logic        ctrl_asym,
  input  logic [15:0] lock_timeout,
  input  logic        apply_request,

  // lanes
  input  logic [7:0]  lane_ready,
  input  logic [7:0]  lane_locked,
  input  logic [7:0]  lane_tx_empty,
  output logic [7:0]  lane_enable,
  output logic [7:0]  lane_dir_tx,

  // pins
  output logic [7:0]  lane_dir,
  output logic [15:0] lane_state,

  // regional clock gates
  output logic [7:0]  gate_lane,
  output logic        gate_down,
  output logic        gate_up,

  // writers
  output logic [7:0]  write_enable,
  input  logic [7:0]  write_stopped,

  // readers (down: receivers 0-3, up: receivers 4-7)
  output logic [3:0]  member_down,
  output logic [3:0]  member_up,
  output logic [3:0]  drain_down,
  output logic [3:0]  drain_up,
  output logic [3:0]  tx_active_down,
  output logic [3:0]  tx_active_up,
  output logic        map_apply_down,
  output logic        map_apply_up,
  input  logic [3:0]  running_down,
  input  logic [3:0]  running_up,
  input  logic [3:0]  drained_down,
  input  logic [3:0]  drained_up,
  input  logic        boundary_down,
  input  logic        boundary_up,

  // crossbar apply, bit 0 port A slices, bit 1 port B slices
  output logic [1:0]  xbar_apply,

  // status
  output logic        status_config,
  output logic        status_busy,
  output logic        status_fail
);

  always_comb begin
    lane_enable    = '0;
    lane_dir_tx    = '0;
    lane_dir       = '0;
    lane_state     = '0;
    gate_lane      = '0;
    gate_down      = 1'b0;
    gate_up        = 1'b0;
    write_enable   = '0;
    member_down    = '0;
    member_up      = '0;
    drain_down     = '0;
    drain_up       = '0;
    tx_active_down = '0;
    tx_active_up   = '0;
    map_apply_down = 1'b0;
    map_apply_up   = 1'b0;
    xbar_apply     = '0;
    status_config  = 1'b0;
    status_busy    = 1'b0;
    status_fail    = 1'b0;
  end

endmodule
