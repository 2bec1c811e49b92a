// ============================================================================
// m2l_bcast.sv  Broadcast spine and shadow pipeline
// ============================================================================

module m2l_bcast
  import m2l_pkg::*;
(
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        stall,

    // S0 entry
    input  logic        s0_valid,
    input  logic [1:0]  s0_pass,
    input  logic [9:0]  s0_entry,
    input  logic [5:0]  s0_input_index,
    input  logic [5:0]  s0_out_index,
    input  logic        s0_row_start,
    input  logic        s0_row_end,
    input  logic        s0_conj,
    input  logic        s0_first,
    input  logic        s0_word_read,
    input  logic        s0_buffer,
    input  logic        s0_pass_end,
    input  logic        s0_step_end,
    input  logic        s0_sweep_end,
    input  logic [7:0]  s0_tag,

    // S1 operator read request
    output logic        s1_valid,
    output logic        s1_word_read,
    output logic [7:0]  s1_word_address,
    output logic        s1_buffer,

    // S1 and S2 controls for the stall conditions
    output logic [1:0]  s1_pass,
    output logic [5:0]  s1_source_index,
    output logic [5:0]  s1_out_index,
    output logic        s1_row_end,
    output logic        s1_first,
    output logic        s2_valid,
    output logic [1:0]  s2_pass,
    output logic [5:0]  s2_source_index,
    output logic [5:0]  s2_out_index,
    output logic        s2_row_end,
    output logic        s2_first,

    // S2 operator entry select
    output logic [1:0]  s2_select,
    input  logic [31:0] s2_operator,

    // S3 hub
    output logic        hub_valid,
    output logic [31:0] hub_entry,
    output logic [1:0]  hub_pass,
    output logic        hub_conj,
    output logic        hub_row_start,
    output logic        hub_row_end,
    output logic        hub_first,
    output logic [6:0]  hub_read_addr,
    output logic [5:0]  hub_out_index,

    // Pipeline events
    output logic        port_busy,
    output logic        accumulator_read,
    output logic        pass1_done,
    output logic        step_done,
    output logic        sweep_done,
    output logic        pipeline_empty,

    // Step status
    output logic [7:0]  last_tag,
    output logic [31:0] step_count
);

  localparam int FIRST_SHADOW = 4;
  localparam int WRITE_STAGE  = 9;
  localparam int LAST_SHADOW  = 10;

  logic gated_clk;

  m2l_clock_gate u_gate (
      .clk        (clk),
      .enable     (!stall || rst),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
  );

  // ==========================================================================
  // S1
  // ==========================================================================

  logic [6:0] s1_read_addr;
  logic [1:0] s1_select;
  logic       s1_row_start;
  logic       s1_conj;
  logic       s1_pass_end;
  logic       s1_step_end;
  logic       s1_sweep_end;
  logic [6:0] s0_region_base;

  always_comb begin
    case (s0_pass)
      2'd2:    s0_region_base = REGION_PASS1;
      2'd3:    s0_region_base = REGION_PASS2;
      default: s0_region_base = REGION_SOURCE;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      s1_valid        <= 1'b0;
      s1_pass         <= 2'd1;
      s1_read_addr    <= 7'd0;
      s1_out_index    <= 6'd0;
      s1_row_start    <= 1'b0;
      s1_row_end      <= 1'b0;
      s1_conj         <= 1'b0;
      s1_first        <= 1'b0;
      s1_word_read    <= 1'b0;
      s1_word_address <= 8'd0;
      s1_select       <= 2'd0;
      s1_buffer       <= 1'b0;
      s1_pass_end     <= 1'b0;
      s1_step_end     <= 1'b0;
      s1_sweep_end    <= 1'b0;
    end else begin
      s1_valid        <= s0_valid;
      s1_pass         <= s0_pass;
      s1_read_addr    <= s0_region_base + {1'b0, s0_input_index};
      s1_out_index    <= s0_out_index;
      s1_row_start    <= s0_row_start;
      s1_row_end      <= s0_row_end;
      s1_conj         <= s0_conj;
      s1_first        <= s0_first;
      s1_word_read    <= s0_word_read;
      s1_word_address <= s0_entry[9:2];
      s1_select       <= s0_entry[1:0];
      s1_buffer       <= s0_buffer;
      s1_pass_end     <= s0_pass_end;
      s1_step_end     <= s0_step_end;
      s1_sweep_end    <= s0_sweep_end;
    end
  end

  assign s1_source_index = s1_read_addr[5:0];

  // ==========================================================================
  // S2
  // ==========================================================================

  logic [6:0] s2_read_addr;
  logic       s2_row_start;
  logic       s2_conj;
  logic       s2_pass_end;
  logic       s2_step_end;
  logic       s2_sweep_end;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      s2_valid     <= 1'b0;
      s2_pass      <= 2'd1;
      s2_read_addr <= 7'd0;
      s2_out_index <= 6'd0;
      s2_row_start <= 1'b0;
      s2_row_end   <= 1'b0;
      s2_conj      <= 1'b0;
      s2_first     <= 1'b0;
      s2_select    <= 2'd0;
      s2_pass_end  <= 1'b0;
      s2_step_end  <= 1'b0;
      s2_sweep_end <= 1'b0;
    end else begin
      s2_valid     <= s1_valid;
      s2_pass      <= s1_pass;
      s2_read_addr <= s1_read_addr;
      s2_out_index <= s1_out_index;
      s2_row_start <= s1_row_start;
      s2_row_end   <= s1_row_end;
      s2_conj      <= s1_conj;
      s2_first     <= s1_first;
      s2_select    <= s1_select;
      s2_pass_end  <= s1_pass_end;
      s2_step_end  <= s1_step_end;
      s2_sweep_end <= s1_sweep_end;
    end
  end

  assign s2_source_index = s2_read_addr[5:0];

  // ==========================================================================
  // S3 hub
  // ==========================================================================

  logic hub_pass_end;
  logic hub_step_end;
  logic hub_sweep_end;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      hub_valid     <= 1'b0;
      hub_entry     <= 32'd0;
      hub_pass      <= 2'd1;
      hub_conj      <= 1'b0;
      hub_row_start <= 1'b0;
      hub_row_end   <= 1'b0;
      hub_first     <= 1'b0;
      hub_read_addr <= 7'd0;
      hub_out_index <= 6'd0;
      hub_pass_end  <= 1'b0;
      hub_step_end  <= 1'b0;
      hub_sweep_end <= 1'b0;
    end else begin
      hub_valid     <= s2_valid;
      hub_entry     <= s2_operator;
      hub_pass      <= s2_pass;
      hub_conj      <= s2_conj;
      hub_row_start <= s2_row_start;
      hub_row_end   <= s2_row_end;
      hub_first     <= s2_first;
      hub_read_addr <= s2_read_addr;
      hub_out_index <= s2_out_index;
      hub_pass_end  <= s2_pass_end;
      hub_step_end  <= s2_step_end;
      hub_sweep_end <= s2_sweep_end;
    end
  end

  // ==========================================================================
  // Shadow pipeline S4 to S10, in step with the lanes
  // ==========================================================================

  logic [LAST_SHADOW:FIRST_SHADOW]      shadow_valid;
  logic [WRITE_STAGE:FIRST_SHADOW][1:0] shadow_pass;
  logic [WRITE_STAGE:FIRST_SHADOW]      shadow_row_end;
  logic [WRITE_STAGE:FIRST_SHADOW]      shadow_first;
  logic [LAST_SHADOW:FIRST_SHADOW]      shadow_step_end;
  logic [LAST_SHADOW:FIRST_SHADOW]      shadow_sweep_end;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      shadow_valid     <= '0;
      shadow_pass      <= '0;
      shadow_row_end   <= '0;
      shadow_first     <= '0;
      shadow_step_end  <= '0;
      shadow_sweep_end <= '0;
    end else begin
      shadow_valid[FIRST_SHADOW]     <= hub_valid;
      shadow_pass[FIRST_SHADOW]      <= hub_pass;
      shadow_row_end[FIRST_SHADOW]   <= hub_row_end;
      shadow_first[FIRST_SHADOW]     <= hub_first;
      shadow_step_end[FIRST_SHADOW]  <= hub_step_end;
      shadow_sweep_end[FIRST_SHADOW] <= hub_sweep_end;
      for (int stage = FIRST_SHADOW + 1; stage <= LAST_SHADOW; stage++) begin
        shadow_valid[stage]     <= shadow_valid[stage - 1];
        shadow_step_end[stage]  <= shadow_step_end[stage - 1];
        shadow_sweep_end[stage] <= shadow_sweep_end[stage - 1];
      end
      for (int stage = FIRST_SHADOW + 1; stage <= WRITE_STAGE; stage++) begin
        shadow_pass[stage]      <= shadow_pass[stage - 1];
        shadow_row_end[stage]   <= shadow_row_end[stage - 1];
        shadow_first[stage]     <= shadow_first[stage - 1];
      end
    end
  end

  // Working bank write of a pass 1 or pass 2 result
  assign port_busy = shadow_valid[WRITE_STAGE] && shadow_row_end[WRITE_STAGE] && (shadow_pass[WRITE_STAGE] != 2'd3) && !stall;

  // Local-accumulator read of a later step
  assign accumulator_read = shadow_valid[WRITE_STAGE] && shadow_row_end[WRITE_STAGE] && (shadow_pass[WRITE_STAGE] == 2'd3) && !shadow_first[WRITE_STAGE] && !stall;

  assign pass1_done = hub_valid && hub_pass_end && (hub_pass == 2'd1) && !stall;
  assign step_done  = shadow_valid[LAST_SHADOW] && shadow_step_end[LAST_SHADOW] && !stall;
  assign sweep_done = shadow_valid[LAST_SHADOW] && shadow_sweep_end[LAST_SHADOW] && !stall;

  assign pipeline_empty = !(s1_valid || s2_valid || hub_valid || (|shadow_valid));

  // ==========================================================================
  // Step completion
  // ==========================================================================

  // The tag leaves S0 with the step's last entry. The next step's last entry
  // follows at least 948 entries later, long after this step completes.
  logic [7:0] completing_tag;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      completing_tag <= 8'd0;
    end else if (s0_valid && s0_step_end) begin
      completing_tag <= s0_tag;
    end
  end

  // The incremented count is prepared in two register stages of 16-bit
  // adders. Steps complete at least 948 cycles apart, so it is always ready.
  logic [15:0] count_low_plus_one;
  logic [15:0] count_high_plus_one;
  logic        count_low_wraps;
  logic [31:0] count_plus_one;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_low_plus_one  <= 16'd1;
      count_high_plus_one <= 16'd1;
      count_low_wraps     <= 1'b0;
      count_plus_one      <= 32'd1;
    end else begin
      count_low_plus_one  <= step_count[15:0] + 16'd1;
      count_high_plus_one <= step_count[31:16] + 16'd1;
      count_low_wraps     <= &step_count[15:0];
      count_plus_one      <= {count_low_wraps ? count_high_plus_one : step_count[31:16], count_low_plus_one};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_tag   <= 8'd0;
      step_count <= 32'd0;
    end else if (step_done) begin
      last_tag   <= completing_tag;
      step_count <= count_plus_one;
    end
  end

  logic [1:0] step_done_recent;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_done_recent <= 2'b00;
    end else begin
      step_done_recent <= {step_done_recent[0], step_done};
    end
  end

  step_spacing : assert property (@(posedge clk) disable iff (rst) !(step_done && (|step_done_recent)));

endmodule
