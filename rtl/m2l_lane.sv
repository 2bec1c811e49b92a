// ============================================================================
// m2l_lane.sv  Complex multiply-accumulate lane
// ============================================================================

module m2l_lane
  import m2l_pkg::*;
(
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        stall,

    // S3 hub
    input  logic        hub_valid,
    input  logic [31:0] hub_entry,
    input  logic [1:0]  hub_pass,
    input  logic        hub_conj,
    input  logic        hub_row_start,
    input  logic        hub_row_end,
    input  logic        hub_first,
    input  logic [6:0]  hub_read_addr,
    input  logic [5:0]  hub_out_index,

    // Multipole loader
    input  logic        load_write,
    input  logic [5:0]  load_index,
    input  logic [35:0] load_data,

    // Emitter
    input  logic        emit_read,
    input  logic [5:0]  emit_index,
    output logic [63:0] emit_data
);

  // Pass 2 is rounded by the pass 1 rounder after a left shift by the
  // difference of the shifts, which keeps every remainder bit.
  localparam int PASS2_PRESHIFT = PASS1_SHIFT - PASS2_SHIFT;
  localparam int ROUND_WIDTH    = 48 + PASS2_PRESHIFT;

  localparam int SUM_WIDTH  = 48;
  localparam int SUM_LEVELS = 6;

  localparam logic [63:0] WORK_MASK  = {28'd0, {36{1'b1}}};
  localparam logic [63:0] ACCUM_MASK = {64{1'b1}};

  // Sklansky parallel-prefix adder, written out because the default
  // mapping of an adder operator is a ripple carry chain
  function automatic logic [SUM_WIDTH-1:0] prefix_add(
      input logic [SUM_WIDTH-1:0] first,
      input logic [SUM_WIDTH-1:0] second
  );
    logic [SUM_WIDTH-1:0] propagate_bits;
    logic [SUM_WIDTH-1:0] group_generate;
    logic [SUM_WIDTH-1:0] group_propagate;
    int                   source;
    propagate_bits  = first ^ second;
    group_generate  = first & second;
    group_propagate = propagate_bits;
    for (int level = 0; level < SUM_LEVELS; level++) begin
      for (int i = 0; i < SUM_WIDTH; i++) begin
        if (((i >> level) & 1) == 1) begin
          source             = ((i >> level) << level) - 1;
          group_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[source]);
          group_propagate[i] = group_propagate[i] & group_propagate[source];
        end
      end
    end
    return propagate_bits ^ {group_generate[SUM_WIDTH-2:0], 1'b0};
  endfunction

  // ==========================================================================
  // Stage clocks
  // ==========================================================================

  // Every pipeline register is frozen by the stall. The reset opens the
  // gates so that frozen registers are cleared too. Each stage has its own
  // gate so that the gated trees stay local to the stage's logic.
  logic clock_enable;
  logic clock_s4;
  logic clock_s5;
  logic clock_s6;
  logic clock_s7;
  logic clock_s8;
  logic clock_s9;
  logic clock_s10;

  assign clock_enable = !stall || rst;

  m2l_clock_gate u_gate_s4 (
      .clk        (clk),
      .enable     (clock_enable),
      .test_enable(scan_en),
      .gated_clk  (clock_s4)
  );

  m2l_clock_gate u_gate_s5 (
      .clk        (clk),
      .enable     (clock_enable),
      .test_enable(scan_en),
      .gated_clk  (clock_s5)
  );

  m2l_clock_gate u_gate_s6 (
      .clk        (clk),
      .enable     (clock_enable),
      .test_enable(scan_en),
      .gated_clk  (clock_s6)
  );

  m2l_clock_gate u_gate_s7 (
      .clk        (clk),
      .enable     (clock_enable),
      .test_enable(scan_en),
      .gated_clk  (clock_s7)
  );

  m2l_clock_gate u_gate_s8 (
      .clk        (clk),
      .enable     (clock_enable),
      .test_enable(scan_en),
      .gated_clk  (clock_s8)
  );

  m2l_clock_gate u_gate_s9 (
      .clk        (clk),
      .enable     (clock_enable),
      .test_enable(scan_en),
      .gated_clk  (clock_s9)
  );

  m2l_clock_gate u_gate_s10 (
      .clk        (clk),
      .enable     (clock_enable),
      .test_enable(scan_en),
      .gated_clk  (clock_s10)
  );

  // ==========================================================================
  // Working bank
  // ==========================================================================

  logic        bank_read_enable;
  logic [63:0] bank_read_data;
  logic        bank_write_enable;
  logic [6:0]  bank_write_addr;
  logic [63:0] bank_write_data;
  logic        pass_write;
  logic [6:0]  s9_write_addr;
  logic [17:0] s9_result_real;
  logic [17:0] s9_result_imag;

  // S3 read, issued at the edge that loads S4
  assign bank_read_enable = hub_valid && !stall;

  m2l_workbank u_working_bank (
      .clk         (clk),
      .read_enable (bank_read_enable),
      .read_addr   (hub_read_addr),
      .read_data   (bank_read_data),
      .write_enable(bank_write_enable),
      .write_addr  (bank_write_addr),
      .write_data  (bank_write_data),
      .write_mask  (WORK_MASK)
  );

  // Write port: a pass result in its unfrozen S9 cycle, else the loader
  assign bank_write_enable = pass_write || load_write;
  assign bank_write_addr   = pass_write ? s9_write_addr : {1'b0, load_index};
  assign bank_write_data   = pass_write ? {28'd0, s9_result_imag, s9_result_real} : {28'd0, load_data};

  // ==========================================================================
  // S4 lane copy
  // ==========================================================================

  logic        s4_valid;
  logic [31:0] s4_entry;
  logic [1:0]  s4_pass;
  logic        s4_conj;
  logic        s4_row_start;
  logic        s4_row_end;
  logic        s4_first;
  logic [5:0]  s4_out_index;

  always_ff @(posedge clock_s4) begin
    if (rst) begin
      s4_valid     <= 1'b0;
      s4_row_start <= 1'b0;
      s4_row_end   <= 1'b0;
    end else begin
      s4_valid     <= hub_valid;
      s4_row_start <= hub_valid && hub_row_start;
      s4_row_end   <= hub_valid && hub_row_end;
    end
    s4_entry     <= hub_entry;
    s4_pass      <= hub_pass;
    s4_conj      <= hub_conj;
    s4_first     <= hub_first;
    s4_out_index <= hub_out_index;
  end

  // Bank data hold. The macro output is valid only in the cycle after a
  // read. When the S5 load is frozen in that cycle, the holding register
  // keeps the word until the next unfrozen edge.
  logic        bank_read_pending;
  logic        bank_hold_valid;
  logic [35:0] bank_hold_data;
  logic [35:0] bank_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_read_pending <= 1'b0;
      bank_hold_valid   <= 1'b0;
    end else begin
      bank_read_pending <= bank_read_enable;
      bank_hold_valid   <= stall && (bank_hold_valid || bank_read_pending);
    end
  end

  always_ff @(posedge clk) begin
    if (bank_read_pending) begin
      bank_hold_data <= bank_read_data[35:0];
    end
  end

  assign bank_data = bank_hold_valid ? bank_hold_data : bank_read_data[35:0];

  // ==========================================================================
  // S5 and S6 complex multiply
  // ==========================================================================

  logic [34:0] product_real;
  logic [34:0] product_imag;

  m2l_cmac u_cmac (
      .clock_s5    (clock_s5),
      .clock_s6    (clock_s6),
      .clock_s7    (clock_s7),
      .rst         (rst),
      .valid       (s4_valid),
      .conj        (s4_conj),
      .entry       (s4_entry),
      .data        (bank_data),
      .product_real(product_real),
      .product_imag(product_imag)
  );

  logic       s5_row_start;
  logic       s5_row_end;
  logic [1:0] s5_pass;
  logic       s5_first;
  logic [5:0] s5_out_index;

  always_ff @(posedge clock_s5) begin
    if (rst) begin
      s5_row_start <= 1'b0;
      s5_row_end   <= 1'b0;
    end else begin
      s5_row_start <= s4_row_start;
      s5_row_end   <= s4_row_end;
    end
    s5_pass      <= s4_pass;
    s5_first     <= s4_first;
    s5_out_index <= s4_out_index;
  end

  logic       s6_row_start;
  logic       s6_row_end;
  logic [1:0] s6_pass;
  logic       s6_first;
  logic [5:0] s6_out_index;

  always_ff @(posedge clock_s6) begin
    if (rst) begin
      s6_row_start <= 1'b0;
      s6_row_end   <= 1'b0;
    end else begin
      s6_row_start <= s5_row_start;
      s6_row_end   <= s5_row_end;
    end
    s6_pass      <= s5_pass;
    s6_first     <= s5_first;
    s6_out_index <= s5_out_index;
  end

  logic       s7_row_start;
  logic       s7_row_end;
  logic [1:0] s7_pass;
  logic       s7_first;
  logic [5:0] s7_out_index;

  always_ff @(posedge clock_s7) begin
    if (rst) begin
      s7_row_start <= 1'b0;
      s7_row_end   <= 1'b0;
    end else begin
      s7_row_start <= s6_row_start;
      s7_row_end   <= s6_row_end;
    end
    s7_pass      <= s6_pass;
    s7_first     <= s6_first;
    s7_out_index <= s6_out_index;
  end

  // ==========================================================================
  // S7 accumulate
  // ==========================================================================

  logic [47:0] s8_accumulator_real;
  logic [47:0] s8_accumulator_imag;
  logic [47:0] base_real;
  logic [47:0] base_imag;
  logic        s8_row_end;
  logic [1:0]  s8_pass;
  logic        s8_first;
  logic [5:0]  s8_out_index;

  assign base_real = s7_row_start ? 48'd0 : s8_accumulator_real;
  assign base_imag = s7_row_start ? 48'd0 : s8_accumulator_imag;

  always_ff @(posedge clock_s8) begin
    if (rst) begin
      s8_row_end <= 1'b0;
    end else begin
      s8_row_end <= s7_row_end;
    end
    s8_accumulator_real <= prefix_add(base_real, {{13{product_real[34]}}, product_real});
    s8_accumulator_imag <= prefix_add(base_imag, {{13{product_imag[34]}}, product_imag});
    s8_pass             <= s7_pass;
    s8_first            <= s7_first;
    s8_out_index        <= s7_out_index;
  end

  // ==========================================================================
  // S8 shift, round and saturate
  // ==========================================================================

  logic [ROUND_WIDTH-1:0] round_input_real;
  logic [ROUND_WIDTH-1:0] round_input_imag;
  logic [17:0]            rounded_real;
  logic [17:0]            rounded_imag;
  logic [6:0]             region_base;

  always_comb begin
    if (s8_pass == 2'd2) begin
      round_input_real = {s8_accumulator_real, {PASS2_PRESHIFT{1'b0}}};
      round_input_imag = {s8_accumulator_imag, {PASS2_PRESHIFT{1'b0}}};
      region_base      = REGION_PASS2;
    end else begin
      round_input_real = {{PASS2_PRESHIFT{s8_accumulator_real[47]}}, s8_accumulator_real};
      round_input_imag = {{PASS2_PRESHIFT{s8_accumulator_imag[47]}}, s8_accumulator_imag};
      region_base      = REGION_PASS1;
    end
  end

  m2l_round #(
      .INPUT_WIDTH (ROUND_WIDTH),
      .SHIFT       (PASS1_SHIFT),
      .OUTPUT_WIDTH(18)
  ) u_round_real (
      .value (round_input_real),
      .result(rounded_real)
  );

  m2l_round #(
      .INPUT_WIDTH (ROUND_WIDTH),
      .SHIFT       (PASS1_SHIFT),
      .OUTPUT_WIDTH(18)
  ) u_round_imag (
      .value (round_input_imag),
      .result(rounded_imag)
  );

  logic       s9_pass_write;
  logic       s9_accumulate;
  logic       s9_first;
  logic [5:0] s9_out_index;

  always_ff @(posedge clock_s9) begin
    if (rst) begin
      s9_pass_write <= 1'b0;
      s9_accumulate <= 1'b0;
    end else begin
      s9_pass_write <= s8_row_end && (s8_pass != 2'd3);
      s9_accumulate <= s8_row_end && (s8_pass == 2'd3);
    end
    s9_result_real <= rounded_real;
    s9_result_imag <= rounded_imag;
    s9_write_addr  <= region_base + {1'b0, s8_out_index};
    s9_first       <= s8_first;
    s9_out_index   <= s8_out_index;
  end

  // ==========================================================================
  // S9 pass write and accumulator read
  // ==========================================================================

  logic        accumulator_read;
  logic        accum_read_enable;
  logic [5:0]  accum_read_addr;
  logic [63:0] accum_read_data;
  logic        accum_write_enable;
  logic [5:0]  accum_write_addr;
  logic [63:0] accum_write_data;

  assign pass_write       = s9_pass_write && !stall;
  assign accumulator_read = s9_accumulate && !s9_first && !stall;

  // Accumulator read port: a pass 3 read, else the emitter
  assign accum_read_enable = accumulator_read || emit_read;
  assign accum_read_addr   = accumulator_read ? s9_out_index : emit_index;
  assign emit_data         = accum_read_data;

  m2l_accbank u_accumulator_bank (
      .clk         (clk),
      .read_enable (accum_read_enable),
      .read_addr   (accum_read_addr),
      .read_data   (accum_read_data),
      .write_enable(accum_write_enable),
      .write_addr  (accum_write_addr),
      .write_data  (accum_write_data),
      .write_mask  (ACCUM_MASK)
  );

  logic        s10_accumulate;
  logic        s10_first;
  logic [5:0]  s10_out_index;
  logic [17:0] s10_result_real;
  logic [17:0] s10_result_imag;

  always_ff @(posedge clock_s10) begin
    if (rst) begin
      s10_accumulate <= 1'b0;
    end else begin
      s10_accumulate <= s9_accumulate;
    end
    s10_first       <= s9_first;
    s10_out_index   <= s9_out_index;
    s10_result_real <= s9_result_real;
    s10_result_imag <= s9_result_imag;
  end

  // ==========================================================================
  // S10 accumulator add and write
  // ==========================================================================

  // The accumulator data is taken from the bank's read port in the cycle
  // after the pass 3 read, which no stall meets (m2l Multipole-to-Local
  // Translation Engine, section 6.2). The emitter reads only in cycles
  // without a pass access.
  logic [31:0] previous_real;
  logic [31:0] previous_imag;

  // The first step of a sweep writes without reading
  assign previous_real = s10_first ? 32'd0 : accum_read_data[31:0];
  assign previous_imag = s10_first ? 32'd0 : accum_read_data[63:32];

  assign accum_write_enable = s10_accumulate && !stall;
  assign accum_write_addr   = s10_out_index;

  // 32-bit sums on the low bits of the prefix adder
  logic [SUM_WIDTH-1:0] wide_sum_real;
  logic [SUM_WIDTH-1:0] wide_sum_imag;
  logic [31:0]          sum_real;
  logic [31:0]          sum_imag;

  assign wide_sum_real = prefix_add({16'd0, previous_real}, {{30{s10_result_real[17]}}, s10_result_real});
  assign wide_sum_imag = prefix_add({16'd0, previous_imag}, {{30{s10_result_imag[17]}}, s10_result_imag});
  assign sum_real      = wide_sum_real[31:0];
  assign sum_imag      = wide_sum_imag[31:0];

  assign accum_write_data = {sum_imag, sum_real};

  // ==========================================================================
  // Port assertions
  // ==========================================================================

  // The control side gives the loader and the emitter the ports only in
  // cycles without a pass access.
  write_port_shared : assert property (@(posedge clk) disable iff (rst) !(pass_write && load_write));
  read_port_shared : assert property (@(posedge clk) disable iff (rst) !(accumulator_read && emit_read));

endmodule
