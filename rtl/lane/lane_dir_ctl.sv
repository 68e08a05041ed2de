// ----------------------------------------------------------------------------
// lane_dir_ctl.sv  Lane direction, core-side registers and status
// ----------------------------------------------------------------------------
module lane_dir_ctl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctl_enable,
  input  logic        ctl_dir_tx,
  output logic        rx_path_rst_n,
  output logic        tx_path_rst_n,
  output logic        transmit,

  input  logic [65:0] rx_fifo_data,
  input  logic        rx_fifo_empty,
  input  logic        rx_fifo_ready,
  output logic        rx_fifo_read,
  output logic [63:0] rx_data,
  output logic        rx_hdr,
  output logic        rx_valid,
  output logic        rx_first,

  input  logic [63:0] tx_data,
  input  logic        tx_hdr,
  input  logic        tx_valid,
  output logic        tx_fifo_write,
  output logic [64:0] tx_fifo_data,
  input  logic        tx_fifo_freed,
  input  logic        tx_fifo_empty,
  input  logic        tx_fifo_ready,
  output logic        tx_credit,

  input  logic        rx_locked,
  input  logic        rx_bad_toggle,
  input  logic        tx_underflow_toggle,
  input  logic        tx_forwarding,
  output logic        stat_ready,
  output logic        stat_locked,
  output logic        stat_hdr_err,
  output logic        stat_underflow,
  output logic        stat_tx_empty
);

  logic        enable_q;
  logic        dir_tx_q;
  logic [63:0] tx_data_q;
  logic        tx_hdr_q;
  logic        tx_valid_q;
  logic        locked_sync;
  logic        bad_sync;
  logic        underflow_sync;
  logic        forwarding_sync;
  logic        bad_seen;
  logic        bad_seen_q;
  logic        underflow_seen;
  logic        underflow_seen_q;

  // --------------------------------------------------------------------------
  // Direction and path resets
  // --------------------------------------------------------------------------
  // The control inputs are not reset here. They follow the sequencer, so a
  // transmitting lane keeps its direction and sends idle through a core reset.
  always_ff @(posedge clk) begin
    enable_q <= ctl_enable;
    dir_tx_q <= ctl_dir_tx;
    transmit <= enable_q & dir_tx_q;
  end

  // The crossing of the unused direction is held in reset with the lane off
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_path_rst_n <= 1'b0;
      tx_path_rst_n <= 1'b0;
    end else begin
      rx_path_rst_n <= enable_q & !dir_tx_q;
      tx_path_rst_n <= enable_q & dir_tx_q;
    end
  end

  // --------------------------------------------------------------------------
  // Receive read register
  // --------------------------------------------------------------------------
  assign rx_fifo_read = !rx_fifo_empty;

  always_ff @(posedge clk) begin
    rx_data <= rx_fifo_data[63:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
      rx_hdr   <= 1'b0;
      rx_first <= 1'b0;
    end else begin
      rx_valid <= rx_fifo_read;
      rx_hdr   <= rx_fifo_read & rx_fifo_data[64];
      rx_first <= rx_fifo_read & rx_fifo_data[65];
    end
  end

  // --------------------------------------------------------------------------
  // Transmit input register and credits
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    tx_data_q <= tx_data;
    tx_hdr_q  <= tx_hdr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid_q <= 1'b0;
    end else begin
      tx_valid_q <= tx_valid;
    end
  end

  // The credit leaves without an output register, straight from the read
  // pointer's synchronizer and its compare. A register here adds a core
  // cycle to the credit loop, and at a depth of 8 the transmit FIFO then
  // holds too few words to cover a pause of the set's reads.
  assign tx_credit = tx_fifo_freed;

  assign tx_fifo_write = tx_valid_q;
  assign tx_fifo_data  = {tx_hdr_q, tx_data_q};

  // --------------------------------------------------------------------------
  // Status from the PHY clocks
  // --------------------------------------------------------------------------
  cdc_sync #(.WIDTH(4)) u_status_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({rx_locked, rx_bad_toggle, tx_underflow_toggle, tx_forwarding}),
    .q     ({locked_sync, bad_sync, underflow_sync, forwarding_sync})
  );

  // A reset of the far side clears its toggle. The edge is taken one cycle
  // after the synchronizer and gated by the crossing's ready, which by then
  // has dropped, so that the clear is not counted as an event.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bad_seen         <= 1'b0;
      bad_seen_q       <= 1'b0;
      underflow_seen   <= 1'b0;
      underflow_seen_q <= 1'b0;
    end else begin
      bad_seen         <= bad_sync;
      bad_seen_q       <= bad_seen;
      underflow_seen   <= underflow_sync;
      underflow_seen_q <= underflow_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_ready     <= 1'b0;
      stat_locked    <= 1'b0;
      stat_hdr_err   <= 1'b0;
      stat_underflow <= 1'b0;
      stat_tx_empty  <= 1'b0;
    end else begin
      stat_ready     <= enable_q & (dir_tx_q ? tx_fifo_ready : rx_fifo_ready);
      stat_locked    <= locked_sync & rx_fifo_ready;
      stat_hdr_err   <= (bad_seen ^ bad_seen_q) & rx_fifo_ready;
      stat_underflow <= (underflow_seen ^ underflow_seen_q) & tx_fifo_ready;
      stat_tx_empty  <= tx_fifo_empty & !forwarding_sync;
    end
  end

endmodule
