// ============================================================================
// m2l_seq.sv  Descriptor intake and operator pattern sequencer
// ============================================================================

module m2l_seq
  import m2l_pkg::*;
(
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        stall,

    // Descriptor
    input  logic [31:0] desc_data,
    input  logic        desc_valid,
    output logic        desc_ready,

    // Step start conditions
    input  logic [1:0]  buffer_full,
    input  logic        vector_written,
    input  logic        step_done,
    input  logic        sweep_done,
    input  logic        pipeline_empty,

    // S0 entry
    output logic        s0_valid,
    output logic [1:0]  s0_pass,
    output logic [9:0]  s0_entry,
    output logic [5:0]  s0_input_index,
    output logic [5:0]  s0_out_index,
    output logic        s0_row_start,
    output logic        s0_row_end,
    output logic        s0_conj,
    output logic        s0_first,
    output logic        s0_word_read,
    output logic        s0_buffer,
    output logic        s0_pass_end,
    output logic        s0_step_end,
    output logic        s0_sweep_end,
    output logic [7:0]  s0_tag,

    // Status
    output logic        step_active,
    output logic        descriptor_held,
    output logic        sweep_open,
    output logic        desc_seq_event,
    output logic        desc_rsvd_event
);

  // ==========================================================================
  // Descriptor register
  // ==========================================================================

  logic       held_first;
  logic       held_last;
  logic [7:0] held_tag;
  logic       next_buffer;
  logic       sweep_drained;
  logic       desc_accept;
  logic       step_start;
  logic       step_taken;

  assign desc_ready  = !descriptor_held && !rst;
  assign desc_accept = desc_valid && desc_ready;
  assign step_taken  = step_start && !stall;

  always_ff @(posedge clk) begin
    if (rst) begin
      descriptor_held <= 1'b0;
      held_first      <= 1'b0;
      held_last       <= 1'b0;
      held_tag        <= 8'd0;
      sweep_open      <= 1'b0;
      desc_seq_event  <= 1'b0;
      desc_rsvd_event <= 1'b0;
    end else begin
      desc_seq_event  <= desc_accept && (desc_data[0] == sweep_open);
      desc_rsvd_event <= desc_accept && ((|desc_data[7:2]) || (|desc_data[31:16]));
      if (desc_accept) begin
        descriptor_held <= 1'b1;
        held_first      <= !sweep_open;
        held_last       <= desc_data[1];
        held_tag        <= desc_data[15:8];
        sweep_open      <= !desc_data[1];
      end else if (step_taken) begin
        descriptor_held <= 1'b0;
      end
    end
  end

  // Buffer order and sweep boundary
  always_ff @(posedge clk) begin
    if (rst) begin
      next_buffer   <= 1'b0;
      sweep_drained <= 1'b1;
    end else begin
      if (step_taken) begin
        next_buffer <= !next_buffer;
      end
      if (step_taken && held_last) begin
        sweep_drained <= 1'b0;
      end else if (sweep_done) begin
        sweep_drained <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // S0 counters
  // ==========================================================================

  // Rotation rows use major = n, minor = m, term = abs(m').
  // Translation rows use major = j, minor = k, term = n.
  logic       active;
  logic [2:0] row_major;
  logic [2:0] row_minor;
  logic [2:0] term;
  logic       gap_active;
  logic [2:0] gap_count;
  logic       step_first;
  logic       step_last;

  logic       active_next;
  logic       valid_next;
  logic [1:0] pass_next;
  logic [9:0] entry_next;
  logic [2:0] major_next;
  logic [2:0] minor_next;
  logic [2:0] term_next;
  logic       conj_next;
  logic [5:0] input_next;
  logic [5:0] out_next;
  logic       row_start_next;
  logic       row_end_next;
  logic       gap_active_next;
  logic [2:0] gap_next;
  logic       first_next;
  logic       last_next;
  logic       buffer_next;
  logic [7:0] tag_next;

  logic       start_allowed;
  logic       source_ready;
  logic       at_boundary;
  logic       pass_end_next;

  // First input index of a row, x (x + 3) / 2
  function automatic logic [5:0] row_first_input(input logic [2:0] x);
    case (x)
      3'd0:    row_first_input = 6'd0;
      3'd1:    row_first_input = 6'd2;
      3'd2:    row_first_input = 6'd5;
      3'd3:    row_first_input = 6'd9;
      3'd4:    row_first_input = 6'd14;
      3'd5:    row_first_input = 6'd20;
      3'd6:    row_first_input = 6'd27;
      default: row_first_input = 6'd35;
    endcase
  endfunction

  // Step start
  // A step follows the previous one without a gap only when its whole vector
  // is written. Otherwise it waits for the previous step's last accumulator
  // write, so that a source stall of its pass 1 never holds an older step.
  assign source_ready  = vector_written || (!active && (pipeline_empty || step_done));
  assign start_allowed = descriptor_held && buffer_full[next_buffer] && (!held_first || sweep_drained || sweep_done) && source_ready;
  assign at_boundary   = !active || (s0_valid && s0_pass_end && (s0_pass == 2'd3));
  assign step_start    = at_boundary && start_allowed;

  always_comb begin
    active_next     = active;
    valid_next      = 1'b0;
    pass_next       = s0_pass;
    entry_next      = s0_entry;
    major_next      = row_major;
    minor_next      = row_minor;
    term_next       = term;
    conj_next       = s0_conj;
    input_next      = s0_input_index;
    out_next        = s0_out_index;
    row_start_next  = s0_row_start;
    row_end_next    = s0_row_end;
    gap_active_next = 1'b0;
    gap_next        = gap_count;
    first_next      = step_first;
    last_next       = step_last;
    buffer_next     = s0_buffer;
    tag_next        = s0_tag;

    if (step_start) begin
      // first entry of pass 1
      active_next    = 1'b1;
      valid_next     = 1'b1;
      pass_next      = 2'd1;
      entry_next     = 10'd0;
      major_next     = 3'd0;
      minor_next     = 3'd0;
      term_next      = 3'd0;
      conj_next      = 1'b0;
      input_next     = 6'd0;
      out_next       = 6'd0;
      row_start_next = 1'b1;
      row_end_next   = 1'b1;
      first_next     = held_first;
      last_next      = held_last;
      buffer_next    = next_buffer;
      tag_next       = held_tag;
    end else if (!active) begin
      active_next = 1'b0;
    end else if (gap_active) begin
      if (gap_count == 3'd0) begin
        // first entry of pass 2 or 3
        valid_next     = 1'b1;
        pass_next      = s0_pass + 2'd1;
        major_next     = 3'd0;
        minor_next     = 3'd0;
        term_next      = 3'd0;
        conj_next      = 1'b0;
        input_next     = 6'd0;
        out_next       = 6'd0;
        row_start_next = 1'b1;
        row_end_next   = (s0_pass == 2'd2);
      end else begin
        gap_active_next = 1'b1;
        gap_next        = gap_count - 3'd1;
      end
    end else if (s0_pass_end) begin
      entry_next = s0_entry + 10'd1;
      if (s0_pass == 2'd3) begin
        active_next = 1'b0;
      end else begin
        gap_active_next = 1'b1;
        gap_next        = 3'(PASS_GAP - 1);
      end
    end else if (s0_pass == 2'd2) begin
      // translation row walk
      valid_next     = 1'b1;
      entry_next     = s0_entry + 10'd1;
      row_start_next = s0_row_end;
      if (!s0_row_end) begin
        term_next    = term + 3'd1;
        input_next   = s0_input_index + {3'd0, term} + 6'd1;
        row_end_next = (term == 3'd6);
      end else if (row_minor != row_major) begin
        minor_next   = row_minor + 3'd1;
        term_next    = row_minor + 3'd1;
        input_next   = row_first_input(row_minor + 3'd1);
        out_next     = s0_out_index + 6'd1;
        row_end_next = (row_minor == 3'd6);
      end else begin
        major_next   = row_major + 3'd1;
        minor_next   = 3'd0;
        term_next    = 3'd0;
        input_next   = 6'd0;
        out_next     = s0_out_index + 6'd1;
        row_end_next = 1'b0;
      end
    end else begin
      // rotation row walk
      valid_next     = 1'b1;
      entry_next     = s0_entry + 10'd1;
      row_start_next = s0_row_end;
      if (!s0_row_end) begin
        if (s0_conj) begin
          term_next  = term - 3'd1;
          conj_next  = (term != 3'd1);
          input_next = s0_input_index - 6'd1;
        end else begin
          term_next  = term + 3'd1;
          input_next = s0_input_index + 6'd1;
        end
        row_end_next = !conj_next && (term_next == row_major);
      end else if (row_minor != row_major) begin
        minor_next   = row_minor + 3'd1;
        term_next    = row_major;
        conj_next    = 1'b1;
        input_next   = row_first_input(row_major);
        out_next     = s0_out_index + 6'd1;
        row_end_next = 1'b0;
      end else begin
        major_next   = row_major + 3'd1;
        minor_next   = 3'd0;
        term_next    = row_major + 3'd1;
        conj_next    = 1'b1;
        input_next   = row_first_input(row_major + 3'd1);
        out_next     = s0_out_index + 6'd1;
        row_end_next = 1'b0;
      end
    end
  end

  // Last row of every pass is (7, 7)
  assign pass_end_next = valid_next && (major_next == 3'd7) && (minor_next == 3'd7) && row_end_next;

  // ==========================================================================
  // S0 register, frozen by the spine stall copy
  // ==========================================================================

  logic gated_clk;

  m2l_clock_gate u_gate (
      .clk        (clk),
      .enable     (!stall || rst),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      active         <= 1'b0;
      s0_valid       <= 1'b0;
      s0_pass        <= 2'd1;
      s0_entry       <= 10'd0;
      row_major      <= 3'd0;
      row_minor      <= 3'd0;
      term           <= 3'd0;
      s0_conj        <= 1'b0;
      s0_input_index <= 6'd0;
      s0_out_index   <= 6'd0;
      s0_row_start   <= 1'b0;
      s0_row_end     <= 1'b0;
      s0_pass_end    <= 1'b0;
      gap_active     <= 1'b0;
      gap_count      <= 3'd0;
      step_first     <= 1'b0;
      step_last      <= 1'b0;
      s0_buffer      <= 1'b0;
      s0_tag         <= 8'd0;
    end else begin
      active         <= active_next;
      s0_valid       <= valid_next;
      s0_pass        <= pass_next;
      s0_entry       <= entry_next;
      row_major      <= major_next;
      row_minor      <= minor_next;
      term           <= term_next;
      s0_conj        <= conj_next;
      s0_input_index <= input_next;
      s0_out_index   <= out_next;
      s0_row_start   <= row_start_next;
      s0_row_end     <= row_end_next;
      s0_pass_end    <= pass_end_next;
      gap_active     <= gap_active_next;
      gap_count      <= gap_next;
      step_first     <= first_next;
      step_last      <= last_next;
      s0_buffer      <= buffer_next;
      s0_tag         <= tag_next;
    end
  end

  assign s0_first     = step_first;
  assign s0_word_read = (s0_entry[1:0] == 2'd0);
  assign s0_step_end  = s0_pass_end && (s0_pass == 2'd3);
  assign s0_sweep_end = s0_step_end && step_last;
  assign step_active  = active;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  entry_in_step : assert property (@(posedge clk) disable iff (rst) !(s0_valid && (s0_entry >= 10'(STEP_ENTRIES))));
  step_end_entry : assert property (@(posedge clk) disable iff (rst) !(s0_valid && s0_step_end && (s0_entry != 10'(STEP_ENTRIES - 1))));
  pass1_end_entry : assert property (@(posedge clk) disable iff (rst) !(s0_valid && s0_pass_end && (s0_pass == 2'd1) && (s0_entry != 10'(PASS1_ENTRIES - 1))));
  pass2_end_entry : assert property (@(posedge clk) disable iff (rst) !(s0_valid && s0_pass_end && (s0_pass == 2'd2) && (s0_entry != 10'(PASS1_ENTRIES + PASS2_ENTRIES - 1))));

endmodule
