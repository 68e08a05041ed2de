// ----------------------------------------------------------------------------
// cdc_fifo_tb.sv  Unit test of the two-clock FIFO
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

`ifndef FIFO_DEPTH
`define FIFO_DEPTH 16
`endif

module cdc_fifo_tb;

  localparam int DEPTH         = `FIFO_DEPTH;
  localparam int WIDTH         = 66;
  localparam int SEGMENTS      = 48;
  localparam int SEGMENT_WORDS = 400;
  localparam int WARM_CYCLES   = 48;

  localparam int HOLD_CYCLES   = 4;

  // Reset length in cycles of the slower clock
  localparam int RESET_MIN     = 8;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  logic    wr_clk  = 1'b0;
  logic    rd_clk  = 1'b0;
  realtime wr_half = 0.5;
  realtime rd_half = 0.8;

  always begin
    #(wr_half);
    wr_clk = ~wr_clk;
  end

  always begin
    #(rd_half);
    rd_clk = ~rd_clk;
  end

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic             wr_rst_n = 1'b0;
  logic             wr_want  = 1'b0;
  logic             wr_en;
  logic [WIDTH-1:0] wr_data  = '0;
  logic             wr_full;
  logic             wr_empty;
  logic             wr_freed;
  logic             wr_ready;
  logic             rd_rst_n = 1'b0;
  logic             rd_want  = 1'b0;
  logic             rd_en;
  logic [WIDTH-1:0] rd_data;
  logic             rd_empty;
  logic             rd_ready;

  assign wr_en = wr_want & ~wr_full;
  assign rd_en = rd_want & ~rd_empty;

  cdc_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) dut (
    .wr_clk   (wr_clk),
    .wr_rst_n (wr_rst_n),
    .wr_en    (wr_en),
    .wr_data  (wr_data),
    .wr_full  (wr_full),
    .wr_empty (wr_empty),
    .wr_freed (wr_freed),
    .wr_ready (wr_ready),
    .rd_clk   (rd_clk),
    .rd_rst_n (rd_rst_n),
    .rd_en    (rd_en),
    .rd_data  (rd_data),
    .rd_empty (rd_empty),
    .rd_ready (rd_ready)
  );

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------
  // Each word carries its write index in bits 63:32 and random bits below.
  logic [WIDTH-1:0] sent_data[$];
  int unsigned      sent_epoch[$];
  int unsigned      epoch        = 0;
  int unsigned      write_index  = 0;
  int unsigned      words_read   = 0;
  int unsigned      errors       = 0;
  bit               read_held    = 1'b0;
  bit               corrupt_read = 1'b0;
  int unsigned      wr_percent   = 100;
  int unsigned      rd_percent   = 100;
  bit               traffic      = 1'b0;
  bit               draining     = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL  t=%0t depth=%0d  %s", $realtime, DEPTH, message);
    if (errors > 20) begin
      $display("BENCH FAIL  too many errors");
      $finish;
    end
  endtask

  function automatic logic [WIDTH-1:0] next_word(input int unsigned index);
    return {2'b01, index, $urandom()};
  endfunction

  // Writer
  always @(posedge wr_clk) begin
    if (wr_en && wr_rst_n) begin
      sent_data.push_back(wr_data);
      sent_epoch.push_back(epoch);
      write_index++;
      wr_data <= next_word(write_index);
    end
    wr_want <= traffic && ($urandom_range(99) < wr_percent);
  end

  // Reader
  always @(posedge rd_clk) begin
    if (rd_en && rd_rst_n) begin
      logic [WIDTH-1:0] seen;
      bit               found;

      seen = rd_data;
      if (corrupt_read)
        seen[5] = ~seen[5];
      found = 1'b0;
      while (sent_data.size() > 0 && !found) begin
        if (sent_data[0] === seen) begin
          if (sent_epoch[0] != epoch && read_held)
            fail($sformatf("stale word %h read after both sides held", seen));
          found = 1'b1;
        end else if (sent_epoch[0] == epoch) begin
          fail($sformatf("read %h, expected %h", seen, sent_data[0]));
          found = 1'b1;
        end
        void'(sent_data.pop_front());
        void'(sent_epoch.pop_front());
      end
      if (!found)
        fail($sformatf("read %h, which was never written or was read before", seen));
      words_read++;
    end
    rd_want <= draining || (traffic && ($urandom_range(99) < rd_percent));
  end

  // --------------------------------------------------------------------------
  // Flags under reset
  // --------------------------------------------------------------------------
  // A side holds within two of its own cycles of its own reset, and within
  // two cycles of the other clock and HOLD_CYCLES of its own of the other
  // side's reset.
  realtime wr_reset_start = 0.0;
  realtime rd_reset_start = 0.0;

  function automatic bit holding(input bit own_low, input realtime own_start, input realtime own_half,
                                 input bit other_low, input realtime other_start, input realtime other_half);
    realtime now;

    now = $realtime;
    if (own_low && now - own_start >= 4.0 * own_half)
      return 1'b1;
    if (other_low && now - other_start >= 4.0 * other_half + 2.0 * HOLD_CYCLES * own_half)
      return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge rd_clk) begin
    if (holding(!rd_rst_n, rd_reset_start, rd_half, !wr_rst_n, wr_reset_start, wr_half)) begin
      if (!rd_empty)
        fail("rd_empty low while a side is in reset");
      if (rd_ready)
        fail("rd_ready high while a side is in reset");
      read_held <= 1'b1;
    end
  end

  always @(posedge wr_clk) begin
    if (holding(!wr_rst_n, wr_reset_start, wr_half, !rd_rst_n, rd_reset_start, rd_half)) begin
      if (!wr_full)
        fail("wr_full low while a side is in reset");
      if (wr_ready)
        fail("wr_ready high while a side is in reset");
    end
  end

  // --------------------------------------------------------------------------
  // Freed entries
  // --------------------------------------------------------------------------
  // Every entry that the reader takes is reported once on the write side.
  int unsigned freed_count = 0;
  int unsigned read_count  = 0;

  always @(posedge wr_clk) begin
    if (wr_freed && wr_rst_n)
      freed_count <= freed_count + 1;
  end

  always @(posedge rd_clk) begin
    if (rd_en && rd_rst_n)
      read_count <= read_count + 1;
  end

  // --------------------------------------------------------------------------
  // Steps
  // --------------------------------------------------------------------------
  realtime slow_period;

  task automatic wr_cycles(input int count);
    repeat (count) @(posedge wr_clk);
  endtask

  task automatic rd_cycles(input int count);
    repeat (count) @(posedge rd_clk);
  endtask

  task automatic pick_clocks(input real ratio_low, input real ratio_high);
    real fast_half;
    real ratio;

    fast_half = 0.4 + $urandom_range(600) / 1000.0;
    ratio     = ratio_low + ($urandom_range(1000) / 1000.0) * (ratio_high - ratio_low);
    if ($urandom_range(1)) begin
      wr_half = fast_half;
      rd_half = fast_half * ratio;
    end else begin
      rd_half = fast_half;
      wr_half = fast_half * ratio;
    end
    slow_period = 2.0 * ((wr_half > rd_half) ? wr_half : rd_half);
  endtask

  // Resets change on a falling edge of their own clock, as a synchronous
  // reset from the synchronizer in front of the FIFO would, and away from the
  // rising edge at which the scoreboard samples them.
  // Words written before the release of a reset may be lost, so the epoch
  // moves on at the release.
  task automatic reset_side(input bit write_side, input bit read_side, input int length);
    read_held = 1'b0;
    fork
      if (write_side) begin
        @(negedge wr_clk);
        wr_rst_n       <= 1'b0;
        wr_reset_start = $realtime;
      end
      if (read_side) begin
        @(negedge rd_clk);
        rd_rst_n       <= 1'b0;
        rd_reset_start = $realtime;
      end
    join
    #(length * slow_period);
    freed_count = 0;
    read_count  = 0;
    fork
      if (write_side) begin
        @(negedge wr_clk);
        wr_rst_n <= 1'b1;
      end
      if (read_side) begin
        @(negedge rd_clk);
        rd_rst_n <= 1'b1;
      end
    join
    epoch++;
  endtask

  task automatic drain();
    traffic  = 1'b0;
    draining = 1'b1;
    #(40 * slow_period);
    draining = 1'b0;
    if (!rd_empty)
      fail("rd_empty low after the writer stopped and the reader drained");
    if (!wr_empty)
      fail("wr_empty low after the FIFO drained");
    if (wr_full)
      fail("wr_full high on a drained FIFO");
    if (!rd_ready || !wr_ready)
      fail("ready low with both sides out of reset");
    if (freed_count != read_count)
      fail($sformatf("%0d entries read but %0d reported freed", read_count, freed_count));
    foreach (sent_epoch[i])
      if (sent_epoch[i] == epoch)
        fail($sformatf("word %h never read", sent_data[i]));
    sent_data.delete();
    sent_epoch.delete();
  endtask

  // The slower side must move every cycle once the faster side always
  // offers, at every depth.
  task automatic check_rate(input realtime write_period, input realtime read_period);
    int unsigned stalls;
    int unsigned cycles;
    bit          write_slow;

    wr_half     = 0.5 * write_period;
    rd_half     = 0.5 * read_period;
    slow_period = (write_period > read_period) ? write_period : read_period;
    write_slow  = wr_half > rd_half;
    wr_percent = 100;
    rd_percent = 100;
    traffic    = 1'b1;
    #(WARM_CYCLES * slow_period);
    stalls = 0;
    cycles = 0;
    repeat (200) begin
      if (write_slow) begin
        @(posedge wr_clk);
        if (wr_full)
          stalls++;
      end else begin
        @(posedge rd_clk);
        if (rd_empty)
          stalls++;
      end
      cycles++;
    end
    if (stalls != 0)
      fail($sformatf("%s side stalled in %0d of %0d cycles (write %.3f ns, read %.3f ns)",
                     write_slow ? "write" : "read", stalls, cycles, 2.0 * wr_half, 2.0 * rd_half));
    drain();
    freed_count = 0;
    read_count  = 0;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  int unsigned seed = 1;

  initial begin
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    corrupt_read = $test$plusargs("corrupt");
    wr_data      = next_word(0);
    slow_period  = 1.6;

    // Power-on reset
    #(RESET_MIN * 4.0);
    fork
      begin
        @(negedge wr_clk);
        wr_rst_n <= 1'b1;
      end
      begin
        @(negedge rd_clk);
        rd_rst_n <= 1'b1;
      end
    join
    #(HOLD_CYCLES * 4.0 * slow_period);

    // Random ratios, random traffic, one reset in mid-traffic
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      int unsigned start_read;
      int          which;

      pick_clocks(1.0, 4.0);
      wr_percent = 30 + $urandom_range(70);
      rd_percent = 30 + $urandom_range(70);
      traffic    = 1'b1;
      start_read = words_read;
      wait (words_read >= start_read + SEGMENT_WORDS / 2);
      which = segment % 3;
      reset_side(which != 1, which != 0, RESET_MIN + $urandom_range(RESET_MIN));
      start_read = words_read;
      wait (words_read >= start_read + SEGMENT_WORDS / 2);
      drain();
      freed_count = 0;
      read_count  = 0;
      #(4 * slow_period);
    end

    // Throughput at the slower clock: the receive and transmit crossings of
    // a lane, then random ratios
    check_rate(1.6, 0.9412);
    check_rate(0.9412, 1.6);
    repeat (4) begin
      pick_clocks(1.5, 3.0);
      check_rate(2.0 * wr_half, 2.0 * rd_half);
    end

    $display("words read %0d over %0d segments", words_read, SEGMENTS);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL  %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #200us;
    $display("BENCH FAIL  watchdog at %0t", $realtime);
    $finish;
  end

endmodule

// ----------------------------------------------------------------------------
// Synchronizer with random resolution time
// ----------------------------------------------------------------------------
// Stands in for the two-flop synchronizer in this test. Only a bit that
// changes just before an edge can be metastable, so the first flop takes a
// value that its input held at this edge or at one of the two before, never
// older than what it took last. A crossing then takes 0, 1 or 2 extra cycles.
module cdc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first  = '0;
  logic [WIDTH-1:0] second = '0;
  logic [WIDTH-1:0] past [3];
  int               taken_age = 0;
  bit               nominal   = 1'b0;

  // +nominal_sync takes every value at once, for comparison
  initial
    nominal = $test$plusargs("nominal_sync");

  always @(posedge clk) begin
    int age;

    past[2] = past[1];
    past[1] = past[0];
    past[0] = d;
    if (!rst_n) begin
      first     <= '0;
      second    <= '0;
      taken_age = 0;
    end else begin
      age = nominal ? 0 : $urandom_range(2);
      if (age > taken_age + 1)
        age = taken_age + 1;
      first     <= past[age];
      taken_age = age;
      second    <= first;
    end
  end

  assign q = second;

endmodule
