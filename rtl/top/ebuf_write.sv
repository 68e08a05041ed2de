// ----------------------------------------------------------------------------
// ebuf_write.sv  Elastic buffer write pointer for one lane
// ----------------------------------------------------------------------------
module ebuf_write
  import retimer_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // sequencer
  input  logic                      enable,
  input  logic                      locked,
  output logic                      stopped,
  output logic                      header_lost,

  // lane receive words
  input  logic [WORD_BITS-1:0]      rx_data,
  input  logic                      rx_hdr,
  input  logic                      rx_valid,
  input  logic                      rx_first,

  // SRAM write port
  output logic                      wr_en,
  output logic [SRAM_ADDR_BITS-1:0] wr_addr,
  output logic [WORD_BITS-1:0]      wr_data,

  // pointer and headers to the reader
  output logic [SRAM_ADDR_BITS:0]   wr_ptr,
  output logic                      hdr_write,
  output logic [7:0]                hdr_seq,
  output logic [1:0]                hdr_type,
  output logic [3:0]                hdr_slot,
  output logic [7:0]                slot_skip,

  // reader position
  input  logic [2:0]                read_slot,
  input  logic                      read_hold,

  // events
  output logic                      align_err,
  output logic [3:0]                align_words,
  output logic                      overflow
);

  logic [SRAM_ADDR_BITS:0]   pointer;
  logic [SRAM_ADDR_BITS:0]   start;
  logic [3:0]                next_slot;
  logic                      writing;
  logic                      misaligned;
  logic [3:0]                target_slot;
  logic                      collide;
  logic                      start_ok;
  logic                      carry_on;
  logic                      at_slot;
  logic                      stray;
  logic                      stray_seen;
  logic                      held_back;
  logic                      accept;

  // ---------------------------------------------------------------------------
  // Write address
  // ---------------------------------------------------------------------------
  // A header moves the pointer up to the next codeword boundary, never back.
  assign next_slot   = pointer[7:4] + 4'd1;
  assign misaligned  = rx_hdr && (pointer[3:0] != 4'd0);
  assign target_slot = misaligned ? next_slot : pointer[7:4];
  assign collide     = rx_hdr && read_hold && (target_slot[2:0] == read_slot);

  // A codeword starts only at a header, and only while enabled. A payload
  // word that would land on a slot boundary belongs to a codeword without
  // its header and is dropped, so every slot the reader sees starts with one.
  assign at_slot  = (pointer[3:0] == 4'd0);
  assign stray    = rx_valid && writing && !rx_hdr && at_slot;
  assign start_ok = rx_hdr && enable;
  assign carry_on = !(rx_hdr && !enable) && !(rx_first && !rx_hdr) && !(!rx_hdr && at_slot);
  assign accept   = rx_valid && (writing ? carry_on : start_ok) && !collide && !held_back;

  assign wr_en   = accept;
  assign start   = misaligned ? {next_slot, 4'd0} : pointer;
  assign wr_addr = start[SRAM_ADDR_BITS-1:0];
  assign wr_data = rx_data;

  // ---------------------------------------------------------------------------
  // Pointer and state
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      writing <= 1'b0;
    end else begin
      if (accept) begin
        pointer <= start + 8'd1;
      end

      if (!locked || (rx_valid && rx_first && !rx_hdr)) begin
        writing <= 1'b0;
      end else if (rx_valid && rx_hdr) begin
        writing <= enable && !collide;
      end
    end
  end

  assign wr_ptr  = pointer;
  assign stopped = !enable && !writing;

  // One stray word is a word added by the PHY, and the next header still
  // belongs at this boundary. A second one means that a header was lost, so
  // the next header would land one slot early. The writer then drops every
  // word until its set lets the lane go at this boundary, because the reader
  // may be more than a codeword behind and would otherwise read on into the
  // shifted slots.
  always_ff @(posedge clk) begin
    if (!rst_n || !locked) begin
      stray_seen  <= 1'b0;
      header_lost <= 1'b0;
    end else if (accept && rx_hdr) begin
      stray_seen  <= 1'b0;
      header_lost <= 1'b0;
    end else if ((stray && stray_seen) || (rx_valid && rx_first && !rx_hdr && writing)) begin
      header_lost <= 1'b1;
    end else if (stray) begin
      stray_seen <= 1'b1;
    end
  end

  assign held_back = header_lost && read_hold;

  // ---------------------------------------------------------------------------
  // Header table and events
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_write   <= 1'b0;
      hdr_seq     <= '0;
      hdr_type    <= '0;
      hdr_slot    <= '0;
      slot_skip   <= '0;
      align_err   <= 1'b0;
      align_words <= '0;
      overflow    <= 1'b0;
    end else begin
      hdr_write   <= accept && rx_hdr;
      align_err   <= (accept && misaligned) || stray || (rx_valid && rx_hdr && held_back);
      align_words <= (accept && misaligned) ? 4'd0 - pointer[3:0] : 4'd1;
      overflow    <= rx_valid && collide;
      if (accept && rx_hdr) begin
        hdr_seq              <= rx_data[39:32];
        hdr_type             <= rx_data[41:40];
        hdr_slot             <= target_slot;
        slot_skip[target_slot[2:0]] <= (rx_data[41:40] == TYPE_SKIP);
      end
    end
  end

endmodule
