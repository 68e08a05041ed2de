// ----------------------------------------------------------------------------
// cdc_fifo.sv  Two-clock FIFO with cyclic Gray pointers
// ----------------------------------------------------------------------------
module cdc_fifo #(
  parameter int WIDTH = 66,
  parameter int DEPTH = 16,
  parameter int AHEAD = 2
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic             wr_empty,
  output logic             wr_freed,
  output logic             wr_ready,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty,
  output logic             rd_ahead,
  output logic             rd_ready
);

  // --------------------------------------------------------------------------
  // Pointer code
  // --------------------------------------------------------------------------
  // A pointer takes 2 x DEPTH states. They are the middle run of the reflected
  // Gray code of PTR_BITS bits, whose first and last codes differ in the top
  // bit alone, so the wrap is a single-bit step for any depth. Counts are kept
  // in binary between FIRST and LAST, and the code crosses XORed with the code
  // of FIRST so that a cleared synchronizer reads as position zero.
  localparam int                   STATES    = 2 * DEPTH;
  localparam int                   PTR_BITS  = $clog2(STATES);
  localparam int                   OFFSET    = (2 ** PTR_BITS - STATES) / 2;
  localparam logic [PTR_BITS-1:0]  FIRST     = PTR_BITS'(OFFSET);
  localparam logic [PTR_BITS-1:0]  LAST      = PTR_BITS'(OFFSET + STATES - 1);
  localparam logic [PTR_BITS-1:0]  CODE_MASK = FIRST ^ (FIRST >> 1);

  function automatic logic [PTR_BITS-1:0] step(input logic [PTR_BITS-1:0] count);
    logic [PTR_BITS-1:0] next;
    if (count == LAST) begin
      next = FIRST;
    end else begin
      next = count + 1'b1;
    end
    return next;
  endfunction

  function automatic logic [PTR_BITS-1:0] to_code(input logic [PTR_BITS-1:0] count);
    return count ^ (count >> 1) ^ CODE_MASK;
  endfunction

  // Position DEPTH steps on, where the read pointer stands when full
  function automatic logic [PTR_BITS-1:0] opposite(input logic [PTR_BITS-1:0] count);
    logic [PTR_BITS-1:0] next;
    if (count >= PTR_BITS'(OFFSET + DEPTH)) begin
      next = count - PTR_BITS'(DEPTH);
    end else begin
      next = count + PTR_BITS'(DEPTH);
    end
    return next;
  endfunction

  // --------------------------------------------------------------------------
  // Reset exchange
  // --------------------------------------------------------------------------
  // A reset raises its side's request, which stays up until the other side
  // acknowledges it. The acknowledge is raised on the same edge as the other
  // side clears its pointers. Each side holds while it requests, while it sees
  // a request and until it sees the acknowledge of its own request fall, so a
  // pointer only jumps while the other side's pointer synchronizer is held
  // clear and both ends leave hold with empty pointers.
  //
  // A request is raised only while the acknowledge is seen low, because an
  // acknowledge still high from the last request would end the new one at
  // once. A reset that ends inside that window needs no request, since the
  // side has held with cleared pointers since its last request. A side in
  // reset acknowledges nothing, which gives every handshake flop a known
  // value while both resets are asserted. The synchronizers below have no
  // clear, since a local clear would hide the other side.
  logic wr_request;
  logic wr_ack;
  logic rd_request;
  logic rd_ack;
  logic wr_peer_request;
  logic wr_peer_ack;
  logic rd_peer_request;
  logic rd_peer_ack;
  logic wr_hold;
  logic wr_run;
  logic wr_clear;
  logic rd_hold;
  logic rd_run;
  logic rd_clear;

  // Write side handshake
  assign wr_hold  = !wr_rst_n | wr_request | wr_peer_request | wr_peer_ack;
  assign wr_run   = !wr_hold;
  assign wr_clear = (wr_request & wr_peer_ack) | wr_peer_request;

  always_ff @(posedge wr_clk) begin
    wr_request <= (!wr_rst_n & (wr_request | !wr_peer_ack)) | (wr_request & !wr_peer_ack);
    wr_ack     <= wr_rst_n & wr_peer_request;
  end

  cdc_sync #(.WIDTH(2)) u_rd_state_sync (
    .clk   (wr_clk),
    .rst_n (1'b1),
    .d     ({rd_request, rd_ack}),
    .q     ({wr_peer_request, wr_peer_ack})
  );

  // Read side handshake
  assign rd_hold  = !rd_rst_n | rd_request | rd_peer_request | rd_peer_ack;
  assign rd_run   = !rd_hold;
  assign rd_clear = (rd_request & rd_peer_ack) | rd_peer_request;

  always_ff @(posedge rd_clk) begin
    rd_request <= (!rd_rst_n & (rd_request | !rd_peer_ack)) | (rd_request & !rd_peer_ack);
    rd_ack     <= rd_rst_n & rd_peer_request;
  end

  cdc_sync #(.WIDTH(2)) u_wr_state_sync (
    .clk   (rd_clk),
    .rst_n (1'b1),
    .d     ({wr_request, wr_ack}),
    .q     ({rd_peer_request, rd_peer_ack})
  );

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------
  logic [PTR_BITS-1:0] wr_count;
  logic [PTR_BITS-1:0] wr_count_next;
  logic [PTR_BITS-1:0] wr_code;
  logic [PTR_BITS-1:0] wr_full_code;
  logic [DEPTH-1:0]    wr_slot;
  logic [PTR_BITS-1:0] wr_peer_code;
  logic [PTR_BITS-1:0] wr_freed_count;
  logic                wr_accept;
  logic [WIDTH-1:0]    entries [DEPTH];
  logic [PTR_BITS-1:0] rd_code;

  // Read pointer into the write clock
  cdc_sync #(.WIDTH(PTR_BITS)) u_rd_code_sync (
    .clk   (wr_clk),
    .rst_n (wr_run),
    .d     (rd_code),
    .q     (wr_peer_code)
  );

  // Flags from the synchronized code
  // The synchronizer output is compared as it stands, because a decode
  // register would add a cycle on each side to the round trip of a pointer,
  // and depth 8 then stalls at the lane's clock ratio. wr_full_code is the
  // read code at which the FIFO is full.
  assign wr_full   = wr_hold | (wr_peer_code == wr_full_code);
  assign wr_empty  = wr_peer_code == wr_code;
  assign wr_ready  = wr_run;
  assign wr_accept = wr_en & !wr_full;

  // Write pointer
  assign wr_count_next = step(wr_count);

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_count     <= FIRST;
      wr_code      <= '0;
      wr_full_code <= to_code(opposite(FIRST));
      wr_slot      <= DEPTH'(1);
    end else if (wr_accept) begin
      wr_count     <= wr_count_next;
      wr_code      <= to_code(wr_count_next);
      wr_full_code <= to_code(opposite(wr_count_next));
      wr_slot      <= {wr_slot[DEPTH-2:0], wr_slot[DEPTH-1]};
    end
  end

  // Storage
  // The slot at the write pointer is loaded on every cycle that the FIFO is
  // not full, and only the pointer waits for wr_en. The reader never takes
  // that slot before the pointer has passed it, so the late write enable
  // drives a few pointer flops instead of every entry.
  always_ff @(posedge wr_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (!wr_full && wr_slot[i]) begin
        entries[i] <= wr_data;
      end
    end
  end

  // Entries released by the reader
  assign wr_freed = wr_run & (wr_peer_code != to_code(wr_freed_count));

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_freed_count <= FIRST;
    end else if (wr_freed) begin
      wr_freed_count <= step(wr_freed_count);
    end
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------
  logic [PTR_BITS-1:0]  rd_count;
  logic [PTR_BITS-1:0]  ahead_count;
  logic [PTR_BITS-1:0]  rd_count_next;
  logic [DEPTH-1:0]     rd_slot;
  logic [PTR_BITS-1:0]  rd_peer_code;
  logic                 rd_accept;

  // Write pointer into the read clock
  cdc_sync #(.WIDTH(PTR_BITS)) u_wr_code_sync (
    .clk   (rd_clk),
    .rst_n (rd_run),
    .d     (wr_code),
    .q     (rd_peer_code)
  );

  // Flags from the synchronized code
  assign rd_empty  = rd_hold | (rd_peer_code == rd_code);
  assign rd_ready  = rd_run;
  assign rd_accept = rd_en & !rd_empty;

  // At least AHEAD entries shown
  always_comb begin
    rd_ahead    = rd_run;
    ahead_count = rd_count;
    for (int i = 0; i < AHEAD; i++) begin
      if (rd_peer_code == to_code(ahead_count)) begin
        rd_ahead = 1'b0;
      end
      ahead_count = step(ahead_count);
    end
  end

  // Read pointer
  assign rd_count_next = step(rd_count);

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_count <= FIRST;
      rd_code  <= '0;
      rd_slot  <= DEPTH'(1);
    end else if (rd_accept) begin
      rd_count <= rd_count_next;
      rd_code  <= to_code(rd_count_next);
      rd_slot  <= {rd_slot[DEPTH-2:0], rd_slot[DEPTH-1]};
    end
  end

  // Head of the queue, shown ahead of the read
  // The read slot is one-hot like the write slot, so the head is a single
  // AND-OR level. The head crosses into the reader's clock, where its path is
  // bounded at the faster period.
  always_comb begin
    rd_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      rd_data = rd_data | ({WIDTH{rd_slot[i]}} & entries[i]);
    end
  end

endmodule
