// ============================================================================
// m2l_event_reset_tb.sv  Core reset across a status delivery
// ============================================================================

`timescale 1ns / 1ps

module m2l_event_reset_tb;

  localparam int          LANES              = 4;
  localparam logic [11:0] ADDRESS_EVENT      = 12'h010;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h014;
  localparam logic [31:0] DESC_RESERVED      = 32'h0000_0043;
  localparam real         D_LAST             = 45.0;
  localparam real         LOSS_BOUND         = 20.0;
  localparam real         CONTROL_D          = 80.0;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  logic         clk  = 1'b0;
  logic         pclk = 1'b0;
  real          clk_period  = 1.0;
  real          pclk_offset = 0.0;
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

  // clk period of the level, and pclk's first edge moved against clk's
  initial begin
    void'($value$plusargs("clk_period_ns=%f", clk_period));
    void'($value$plusargs("pclk_offset_ns=%f", pclk_offset));
    fork
      forever #(clk_period / 2.0) clk = !clk;
      begin
        #(pclk_offset);
        forever #2.5 pclk = !pclk;
      end
    join
  end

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
    #(clk_period / 4.0);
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
        #(clk_period / 4.0);
        rst_n = 1'b1;
      end
      begin
        #(clk_period / 4.0);
        desc_valid = 1'b0;
        desc_data  = '0;
      end
    join
    repeat (120) @(posedge clk);
    counting = 1'b0;
    trials   = trials + 1;

    // One report at most, gone by the second clear edge, and none lost that
    // is older than the bound when rst_n falls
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
    int  steps;
    int  alignments;
    real d_first;
    real d_step;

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

    // rst_n falls at each quarter of a clk period after t0, with t0 at each
    // clk edge of a pclk period
    d_first    = clk_period / 8.0;
    d_step     = clk_period / 4.0;
    steps      = $rtoi((D_LAST - d_first) / d_step) + 1;
    alignments = $rtoi($ceil(5.0 / clk_period));
    for (int alignment = 0; alignment < alignments; alignment++) begin
      for (int step = 0; step < steps; step++) begin
        trial(alignment, d_first + d_step * step);
      end
      trial(alignment, CONTROL_D + d_first);
    end

    $display("FIGURE clk %0.3f ns, pclk offset %0.3f ns: trials %0d, events lost %0d (all with rst_n within %0.1f ns of t0)",
             clk_period, pclk_offset, trials, lost, LOSS_BOUND);
    if (errors == 0 && trials == alignments * (steps + 1)) begin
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
