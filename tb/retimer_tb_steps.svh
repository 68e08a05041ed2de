// ----------------------------------------------------------------------------
// retimer_tb_steps.svh  Lost header and set restart steps of the runs
// ----------------------------------------------------------------------------

// ============================================================================
// Lost header on a running lane
// ============================================================================
// The word that starts a header is skipped, so the next two payload words
// each land on a slot boundary. The lane keeps lock, leaves its set at that
// codeword, is measured again and rejoins, and its partners forward again.
task automatic lose_header(input int lane);
  logic [7:0]  partners;
  logic [31:0] value;

  partners = '0;
  for (int j = 0; j < LANES; j++)
    if (lane_dir[j] === 1'b1 && tx_source[j] == lane)
      partners[j] = 1'b1;
  reg_write(ADDR_LANE_STAT + 8'(4 * lane), 32'h0);
  disturb_receiver(partners);

  do begin
    @(negedge rx_clk[lane]);
    #0.1;
  end while (rx_word[lane] % CW_WORDS != 0);
  rx_slip[lane] = 1'b1;
  wait_dropped(partners);
  settle(partners, 4000.0, $sformatf("lane %0d rejoins after a lost header", lane));

  reg_read(ADDR_LANE_STAT + 8'(4 * lane), value);
  if (value[16] !== 1'b1 || value[7:0] != 1 || value[15:8] == 0)
    fail_step($sformatf("LANE_STAT_%0d %h after a lost header: lock, one bad codeword and alignment errors expected",
                       lane, value));
endtask
