// ----------------------------------------------------------------------------
// retimer_tb_ahb.svh  AHB-Lite master of the testbench
// ----------------------------------------------------------------------------

localparam logic [1:0] HTRANS_IDLE   = 2'b00;
localparam logic [1:0] HTRANS_BUSY   = 2'b01;
localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
localparam logic [1:0] HTRANS_SEQ    = 2'b11;
localparam logic [2:0] HSIZE_BYTE    = 3'd0;
localparam logic [2:0] HSIZE_HALF    = 3'd1;
localparam logic [2:0] HSIZE_WORD    = 3'd2;
localparam int         AHB_WAIT_MAX  = 200;
localparam int         CORE_WAIT_MAX = 8;

logic [1:0] ahb_trans_kind = HTRANS_NONSEQ;
int         ahb_waits      = 0;
realtime    hresetn_rise   = -1.0e9;

// A transfer in the first two hclk cycles after hresetn rises is held
always @(posedge hresetn)
  hresetn_rise = $realtime;

// One master and one slave: HREADY is the slave's own HREADYOUT
assign ahb_hready = ahb_hreadyout;

initial begin
  ahb_hsel   = 1'b0;
  ahb_htrans = HTRANS_IDLE;
  ahb_hwrite = 1'b0;
  ahb_hsize  = HSIZE_WORD;
  ahb_haddr  = '0;
  ahb_hwdata = '0;
end

// Inputs change mid-cycle. Outputs are read just after, so they show what the
// slave presents at the next rising edge.
task automatic ahb_settle();
  #0.01;
endtask

// Address phase on the next falling edge, data phase until HREADYOUT
task automatic ahb_transfer(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output bit error);
  int      waits;
  bit      error_first;
  realtime start;

  @(negedge hclk);
  start = $realtime;
  ahb_hsel   = 1'b1;
  ahb_htrans = ahb_trans_kind;
  ahb_hwrite = write;
  ahb_hsize  = size;
  ahb_haddr  = address;
  ahb_settle();
  waits = 0;
  while (ahb_hreadyout !== 1'b1) begin
    @(negedge hclk);
    ahb_settle();
    if (++waits > AHB_WAIT_MAX) begin
      fail_step($sformatf("AHB: HREADYOUT low for %0d cycles before the address phase at %h", waits, address));
      break;
    end
  end
  @(posedge hclk);

  // Data phase
  @(negedge hclk);
  ahb_hsel   = 1'b0;
  ahb_htrans = HTRANS_IDLE;
  ahb_hwdata = write ? wdata : 32'hDEAD_BEEF;
  ahb_settle();
  waits       = 0;
  error_first = 1'b0;
  while (ahb_hreadyout !== 1'b1) begin
    if (ahb_hresp === 1'b1)
      error_first = 1'b1;
    @(negedge hclk);
    ahb_settle();
    if (++waits > AHB_WAIT_MAX) begin
      fail_step($sformatf("AHB: access to %h not done after %0d cycles", address, waits));
      break;
    end
  end
  rdata     = ahb_hrdata;
  error     = (ahb_hresp === 1'b1);
  ahb_waits = waits;
  if (corrupt_now("hresp", 0))
    error = ~error;
  if ($isunknown(ahb_hresp))
    fail_step($sformatf("AHB: HRESP unknown at the end of the access to %h", address));
  if (error && !error_first)
    fail_step($sformatf("AHB: ERROR on %h without its first cycle (HREADYOUT low, HRESP high)", address));
  if (!error && !write && $isunknown(rdata))
    fail_step($sformatf("AHB: read of %h returned %h", address, rdata));
  if (!error && (address == ADDR_ID || address == ADDR_BRIDGE) && waits != 0
      && start - hresetn_rise > 3 * clock_period[11])
    fail_step($sformatf("AHB: access to %h took %0d wait states, expected none", address, waits));
  if (!error && waits > CORE_WAIT_MAX && start - hresetn_rise > 3 * clock_period[11])
    fail_step($sformatf("AHB: access to %h took %0d wait states, more than %0d", address, waits, CORE_WAIT_MAX));
  @(posedge hclk);
endtask

// IDLE and BUSY get a zero-wait OKAY
task automatic ahb_no_transfer(input logic [1:0] kind);
  @(negedge hclk);
  ahb_hsel   = 1'b1;
  ahb_htrans = kind;
  ahb_haddr  = ADDR_CTRL;
  ahb_hwrite = 1'b1;
  @(posedge hclk);
  @(negedge hclk);
  ahb_hsel   = 1'b0;
  ahb_htrans = HTRANS_IDLE;
  ahb_hwrite = 1'b0;
  ahb_settle();
  if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
    fail_step($sformatf("AHB: HTRANS %b got HREADYOUT %b HRESP %b, expected a zero-wait OKAY",
                       kind, ahb_hreadyout, ahb_hresp));
  @(posedge hclk);
endtask

// ============================================================================
// Register access tasks
// ============================================================================
task automatic reg_write(input logic [7:0] address, input logic [31:0] value);
  logic [31:0] unused;
  bit          error;

  ahb_transfer(1'b1, address, value, HSIZE_WORD, unused, error);
  if (error)
    fail_step($sformatf("AHB: write of %h to %h got ERROR", value, address));
endtask

task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
  bit error;

  ahb_transfer(1'b0, address, '0, HSIZE_WORD, value, error);
  if (error)
    fail_step($sformatf("AHB: read of %h got ERROR", address));
endtask

task automatic reg_expect(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] expected,
                          input string what);
  logic [31:0] value;

  reg_read(address, value);
  if (corrupt_now("register", 0))
    value = ~value;
  if ((value & mask) !== (expected & mask))
    fail_step($sformatf("register %h (%s): expected %h under mask %h, read %h", address, what, expected, mask, value));
endtask

// An access that must end in ERROR and leave no effect
task automatic reg_expect_error(input bit write, input logic [7:0] address, input logic [2:0] size,
                                input string what);
  logic [31:0] value;
  bit          error;

  ahb_transfer(write, address, 32'hFFFF_FFFF, size, value, error);
  if (!error)
    fail_step($sformatf("AHB: %s at %h (size %0d) got OKAY, expected ERROR", what, address, size));
endtask
