// ============================================================================
// powerup_tb.sv  Four-state check of the power-up reset order
// ============================================================================

`timescale 1ns / 1ps

module m2l_powerup_tb;

  localparam real PCLK_PERIOD = 5.0;
  localparam real PRESET_RISE = 100.0;
  localparam int  ORDERS      = 6;

  logic         clk        = 1'b0;
  logic         pclk       = 1'b0;
  logic         rst_n      [ORDERS];
  logic         presetn    [ORDERS];
  logic [127:0] op_tdata   = '0;
  logic         op_tvalid  = 1'b0;
  logic         op_tlast   = 1'b0;
  logic [71:0]  mp_tdata   = '0;
  logic         mp_tvalid  = 1'b0;
  logic         mp_tlast   = 1'b0;
  logic [31:0]  desc_data  = '0;
  logic         desc_valid = 1'b0;
  logic         le_tready  = 1'b0;
  logic         psel       = 1'b0;
  logic         penable    = 1'b0;
  logic         pwrite     = 1'b0;
  logic [11:0]  paddr      = '0;
  logic [31:0]  pwdata     = '0;
  logic         scan_en    = 1'b0;
  logic [16:0]  scan_in    = '0;

  integer failures = 0;
  integer checks   = 0;
  integer reads    = 0;

  // ==========================================================================
  // Clocks and reset times
  // ==========================================================================

  real    period;
  real    pclk_offset;
  real    lead;
  longint period_ps;
  real    fall_time  [ORDERS];
  real    rise_time  [ORDERS];
  real    judge_time [ORDERS];
  real    again_time;
  real    last_rise;

  // The core reset of orders 0 and 1 falls +lead_ns before presetn rises, 32
  // clk cycles by default. A negative lead makes it fall after presetn.
  initial begin
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 1.0;
    end
    if (!$value$plusargs("pclk_offset_ns=%f", pclk_offset)) begin
      pclk_offset = 0.0;
    end
    period_ps = longint'(period * 1000.0);
    period    = period_ps / 1000.0;
    if (!$value$plusargs("lead_ns=%f", lead)) begin
      lead = 32.0 * period;
    end

    // 0: rst_n from lead before presetn, for its minimum length
    // 1: rst_n from lead before presetn, to 60 ns after it
    // 2: rst_n from 10 ns, for its minimum length, before presetn
    // 3: rst_n from power-up to 40 ns before presetn
    // 4: rst_n from power-up to 60 ns after presetn
    fall_time[0] = PRESET_RISE - lead;
    rise_time[0] = PRESET_RISE - lead + 32.0 * period;
    fall_time[1] = PRESET_RISE - lead;
    rise_time[1] = PRESET_RISE + 60.0;
    fall_time[2] = 10.0;
    rise_time[2] = 10.0 + 32.0 * period;
    fall_time[3] = 0.0;
    rise_time[3] = PRESET_RISE - 40.0;
    fall_time[4] = 0.0;
    rise_time[4] = PRESET_RISE + 60.0;

    // 5: rst_n from 20 ns after presetn, then both resets again from 40 ns
    // after rst_n rises, presetn for 8 pclk cycles and rst_n for 32 clk
    // cycles from the same time
    fall_time[5] = PRESET_RISE + 20.0;
    rise_time[5] = PRESET_RISE + 20.0 + 32.0 * period;
    again_time   = rise_time[5] + 40.0;

    // judged once the synchronized resets of both domains are asserted
    last_rise = PRESET_RISE;
    for (int order = 0; order < ORDERS; order++) begin
      judge_time[order] = fall_time[order] + 4.0 * period;
      if (judge_time[order] < 4.0 * PCLK_PERIOD) begin
        judge_time[order] = 4.0 * PCLK_PERIOD;
      end
      if (rise_time[order] > last_rise) begin
        last_rise = rise_time[order];
      end
    end
    judge_time[5] = again_time + 4.0 * PCLK_PERIOD;
    if (again_time + 8.0 * PCLK_PERIOD > last_rise) begin
      last_rise = again_time + 8.0 * PCLK_PERIOD;
    end
    $display("powerup: clk period %0.3f ns, pclk %0.2f ns after clk, rst_n falls %0.2f ns before presetn rises",
             period, pclk_offset, lead);
    for (int order = 0; order < ORDERS; order++) begin
      $display("powerup: order %0d, rst_n low from %0.3f to %0.3f ns, judged from %0.3f ns",
               order, fall_time[order], rise_time[order], judge_time[order]);
    end
  end

  initial begin
    #0.0;
    #0.001;
    forever begin
      #(period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #0.0;
    #(0.001 + period / 2.0 + pclk_offset);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  // ==========================================================================
  // One block for each reset order
  // ==========================================================================

  for (genvar order = 0; order < ORDERS; order++) begin : order_case
    wire          op_tready;
    wire          mp_tready;
    wire          desc_ready;
    wire  [95:0]  le_tdata;
    wire          le_tvalid;
    wire          le_tlast;
    wire  [31:0]  prdata;
    wire          pready;
    wire          pslverr;
    wire          irq;
    wire  [16:0]  scan_out;
    bit           judging = 1'b0;

    m2l dut (
      .clk        (clk),
      .rst_n      (rst_n[order]),
      .pclk       (pclk),
      .presetn    (presetn[order]),
      .op_tdata   (op_tdata),
      .op_tvalid  (op_tvalid),
      .op_tlast   (op_tlast),
      .op_tready  (op_tready),
      .mp_tdata   (mp_tdata),
      .mp_tvalid  (mp_tvalid),
      .mp_tlast   (mp_tlast),
      .mp_tready  (mp_tready),
      .desc_data  (desc_data),
      .desc_valid (desc_valid),
      .desc_ready (desc_ready),
      .le_tdata   (le_tdata),
      .le_tvalid  (le_tvalid),
      .le_tlast   (le_tlast),
      .le_tready  (le_tready),
      .psel       (psel),
      .penable    (penable),
      .pwrite     (pwrite),
      .paddr      (paddr),
      .pwdata     (pwdata),
      .prdata     (prdata),
      .pready     (pready),
      .pslverr    (pslverr),
      .irq        (irq),
      .scan_en    (scan_en),
      .scan_in    (scan_in),
      .scan_out   (scan_out)
    );

    // every output but the data buses and scan_out
    wire [7:0] control = {op_tready, mp_tready, desc_ready, le_tvalid, le_tlast, pready, pslverr, irq};

    // every failed read is shown, and the first 12 other failures
    task automatic fail(input string what);
      failures = failures + 1;
      if (failures <= 12 || (psel && penable && !pwrite)) begin
        $display("FOURSTATE FAIL reset order %0d, %s at %0.1f ns", order, what, $realtime);
      end
    endtask

    initial begin
      rst_n[order] = 1'b1;
      #0.0;
      if (fall_time[order] <= 0.0) begin
        rst_n[order] = 1'b0;
      end else begin
        #(fall_time[order]);
        rst_n[order] = 1'b0;
      end
      #(rise_time[order] - fall_time[order]);
      rst_n[order] = 1'b1;
      if (order == 5) begin
        #(again_time - rise_time[order]);
        rst_n[order] = 1'b0;
        #(32.0 * period);
        rst_n[order] = 1'b1;
      end
    end

    initial begin
      presetn[order] = 1'b0;
      #0.0;
      #(PRESET_RISE);
      presetn[order] = 1'b1;
      if (order == 5) begin
        #(again_time - PRESET_RISE);
        presetn[order] = 1'b0;
        #(8.0 * PCLK_PERIOD);
        presetn[order] = 1'b1;
      end
    end

    initial begin
      #0.0;
      #(judge_time[order]);
      judging = 1'b1;
    end

    always @(negedge clk) begin
      if (judging) begin
        checks = checks + 1;
        if ($isunknown(control)) begin
          fail($sformatf("clk cycle: control outputs %b", control));
        end
      end
    end

    // the expected value of each register read after both resets, with no
    // traffic: ID, STATUS, STEP_COUNT and EVENT, and IRQ_ENABLE bits 4:0
    always @(negedge pclk) begin
      if (judging) begin
        checks = checks + 1;
        if ($isunknown(control)) begin
          fail($sformatf("pclk cycle: control outputs %b", control));
        end
        if (irq !== 1'b0) begin
          fail($sformatf("irq %b", irq));
        end
        if (psel && penable && !pwrite) begin
          checks = checks + 1;
          case (paddr)
            12'h000: if (prdata !== 32'h4D32_4C01) fail($sformatf("ID read %h", prdata));
            12'h008: if (prdata !== 32'h0)         fail($sformatf("STATUS read %h", prdata));
            12'h00C: if (prdata !== 32'h0)         fail($sformatf("STEP_COUNT read %h", prdata));
            12'h010: if (prdata !== 32'h0)         fail($sformatf("EVENT read %h", prdata));
            12'h014: if ($isunknown(prdata) || prdata[4:0] !== 5'h1F) fail($sformatf("IRQ_ENABLE read %h", prdata));
            default: fail($sformatf("read of %h", paddr));
          endcase
        end
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic apb_access(input logic [11:0] address, input logic write, input logic [31:0] data);
    @(posedge pclk);
    psel   <= 1'b1;
    pwrite <= write;
    paddr  <= address;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1'b1;
    @(posedge pclk);
    psel    <= 1'b0;
    penable <= 1'b0;
    pwrite  <= 1'b0;
  endtask

  initial begin
    #0.0;

    // every interrupt enabled, then the status registers read
    #(last_rise + 200.0);
    apb_access(12'h014, 1'b1, 32'h0000_003F);
    repeat (3) begin
      apb_access(12'h000, 1'b0, '0);
      apb_access(12'h008, 1'b0, '0);
      apb_access(12'h00C, 1'b0, '0);
      apb_access(12'h010, 1'b0, '0);
      apb_access(12'h014, 1'b0, '0);
      reads = reads + 5;
    end
    #100.0;

    if (failures == 0 && checks > 0) begin
      $display("FOURSTATE PASS: %0d samples and %0d register reads in %0d power-up orders",
               checks, reads, ORDERS);
    end else begin
      $display("FOURSTATE FAIL: %0d of %0d samples failed", failures, checks);
    end
    $finish;
  end

endmodule
