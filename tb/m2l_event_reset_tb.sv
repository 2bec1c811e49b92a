// ============================================================================
// m2l_event_reset_tb.sv  A core reset across the delivery of an event
// ============================================================================
//
// m2l Interface Specification, sections 3 and 5: a core event sets its EVENT
// bit through the status handshake, EVENT is write-1-to-clear, a core reset
// keeps the registers and may lose core events up to 20 ns before rst_n
// falls. A core event sets its bit once, whatever the timing of the reset.
//
// IRQ_ENABLE holds DESC_RSVD alone, and the host writes EVENT = 0x3F back to
// back, so a clear completes at every second pclk edge. In each trial a
// descriptor with reserved bit 6 set is accepted at clk edge t0, no operator
// buffer follows, and rst_n falls at t0 + d for 32 clk cycles. The trials
// step d by a quarter of a clk period from 0.125 ns to D_LAST, with t0 at
// each of the five clk edges of a pclk period. In each trial, from t0 to the
// end of the trial:
//   * irq rises at most once and is high at at most two pclk edges, as one
//     report is cleared by the second clear edge at the latest;
//   * irq rises once when rst_n falls more than 20 ns after t0;
// and a trial whose reset falls long after the delivery reports once.

`timescale 1ns / 1ps

module m2l_event_reset_tb;

  localparam int          LANES              = 4;
  localparam logic [11:0] ADDRESS_EVENT      = 12'h010;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h014;
  localparam logic [31:0] DESC_RESERVED      = 32'h0000_0043;
  localparam real         D_FIRST            = 0.125;
  localparam real         D_STEP             = 0.25;
  localparam real         D_LAST             = 45.0;
  localparam real         LOSS_BOUND         = 20.0;
  localparam real         CONTROL_D          = 80.125;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  logic         clk  = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n   = 1'b0;
  logic         presetn = 1'b0;
  logic         op_tready;
  logic         mp_tready;
  logic [31:0]  desc_data  = '0;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [95:0]  le_tdata;
  logic         le_tvalid;
  logic         le_tlast;
  logic         psel    = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite  = 1'b0;
  logic [11:0]  paddr   = '0;
  logic [31:0]  pwdata  = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         irq;
  logic [16:0]  scan_out;

  always #0.5 clk = !clk;
  always #2.5 pclk = !pclk;

  m2l #(
      .LANES(LANES)
  ) dut (
      .clk       (clk),
      .rst_n     (rst_n),
      .pclk      (pclk),
      .presetn   (presetn),
      .op_tdata  (128'd0),
      .op_tvalid (1'b0),
      .op_tlast  (1'b0),
      .op_tready (op_tready),
      .mp_tdata  (72'd0),
      .mp_tvalid (1'b0),
      .mp_tlast  (1'b0),
      .mp_tready (mp_tready),
      .desc_data (desc_data),
      .desc_valid(desc_valid),
      .desc_ready(desc_ready),
      .le_tdata  (le_tdata),
      .le_tvalid (le_tvalid),
      .le_tlast  (le_tlast),
      .le_tready (1'b1),
      .psel      (psel),
      .penable   (penable),
      .pwrite    (pwrite),
      .paddr     (paddr),
      .pwdata    (pwdata),
      .prdata    (prdata),
      .pready    (pready),
      .pslverr   (pslverr),
      .irq       (irq),
      .scan_en   (1'b0),
      .scan_in   (17'd0),
      .scan_out  (scan_out)
  );

  int errors = 0;
  int trials = 0;
  int lost   = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    end
  endtask

  // ==========================================================================
  // Host
  // ==========================================================================

  // One APB write, from a rising pclk edge to the edge that completes it
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    psel    <= 1'b1;
    penable <= 1'b0;
    pwrite  <= 1'b1;
    paddr   <= address;
    pwdata  <= data;
    @(posedge pclk);
    penable <= 1'b1;
    @(posedge pclk);
    psel    <= 1'b0;
    penable <= 1'b0;
  endtask

  // Back-to-back writes of EVENT = 0x3F while clearing is set: setup and
  // access phases alternate, so a clear completes at every second edge.
  logic clearing = 1'b0;

  always @(posedge pclk) begin
    if (clearing) begin
      psel    <= 1'b1;
      pwrite  <= 1'b1;
      paddr   <= ADDRESS_EVENT;
      pwdata  <= 32'h3F;
      penable <= psel && !penable;
    end
  end

  // ==========================================================================
  // irq monitor, sampled just after each pclk edge
  // ==========================================================================

  logic counting = 1'b0;
  int   irq_rises;
  int   irq_high;
  logic irq_before;

  always @(posedge pclk) begin
    #0.1;
    if (counting) begin
      if (irq === 1'b1) begin
        irq_high = irq_high + 1;
        if (irq_before !== 1'b1) begin
          irq_rises = irq_rises + 1;
        end
      end else if (irq !== 1'b0) begin
        fail($sformatf("irq is %b", irq));
      end
      irq_before = irq;
    end
  end

  // ==========================================================================
  // Trials
  // ==========================================================================

  task automatic trial(input int alignment, input real d);
    // t0 is the clk edge `alignment` clk periods after a pclk edge
    @(posedge pclk);
    repeat (alignment) @(posedge clk);
    #0.25;
    desc_data  = DESC_RESERVED;
    desc_valid = 1'b1;
    @(posedge clk);
    if (desc_ready !== 1'b1) begin
      fail($sformatf("trial %0d/%0.3f: descriptor not accepted", alignment, d));
    end
    irq_rises  = 0;
    irq_high   = 0;
    irq_before = irq;
    counting   = 1'b1;
    fork
      begin
        #(d);
        rst_n = 1'b0;
        repeat (32) @(posedge clk);
        #0.25;
        rst_n = 1'b1;
      end
      begin
        #0.25;
        desc_valid = 1'b0;
        desc_data  = '0;
      end
    join
    repeat (120) @(posedge clk);
    counting = 1'b0;
    trials   = trials + 1;

    if (irq_rises > 1 || irq_high > 2) begin
      fail($sformatf("alignment %0d, rst_n at t0 + %0.3f ns: irq rose %0d times and was high at %0d pclk edges",
                     alignment, d, irq_rises, irq_high));
    end
    if (irq_rises == 0) begin
      lost = lost + 1;
      if (d > LOSS_BOUND) begin
        fail($sformatf("alignment %0d, rst_n at t0 + %0.3f ns: the event was not reported", alignment, d));
      end
    end
  endtask

  initial begin
    int steps;

    repeat (8) @(posedge pclk);
    presetn = 1'b1;
    rst_n   = 1'b1;
    repeat (4) @(posedge pclk);
    apb_write(ADDRESS_IRQ_ENABLE, 32'h04);
    clearing = 1'b1;
    repeat (40) @(posedge pclk);
    if (irq !== 1'b0) begin
      fail("irq high before the first trial");
    end

    steps = $rtoi((D_LAST - D_FIRST) / D_STEP) + 1;
    for (int alignment = 0; alignment < 5; alignment++) begin
      for (int step = 0; step < steps; step++) begin
        trial(alignment, D_FIRST + D_STEP * step);
      end
      trial(alignment, CONTROL_D);
    end

    $display("FIGURE trials %0d, events lost %0d (all with rst_n within %0.1f ns of t0)",
             trials, lost, LOSS_BOUND);
    if (errors == 0 && trials == 5 * (steps + 1)) begin
      $display("BENCH PASS: %0d trials", trials);
    end else begin
      $display("BENCH FAIL: %0d errors in %0d trials", errors, trials);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
