// ============================================================================
// seq_proof.sv  Helper invariants for the step proof
// ============================================================================

module seq_proof
  import m2l_pkg::*;
  import seq_walk::*;
#(
    parameter int LANES = 4
) (
    input  logic                   clk,
    input  logic                   rst_in,
    input  logic [31:0]            desc_data,
    input  logic                   desc_valid,
    input  logic [1:0]             buffer_full,
    input  logic [LANES-1:0][5:0]  written_count,
    input  logic [31:0]            s2_operator,
    input  logic [LANES-1:0][63:0] emit_data,
    input  logic                   le_tready
);
  seq_top #(
      .LANES(LANES)
  ) u_top (
      .*
  );

  localparam logic [5:0] DONE = 6'(COEFFICIENTS);

  logic        checked;
  logic        active;
  logic [5:0]  progress;
  logic        waiting;
  logic [9:0]  slot;
  logic [41:0] s0_state;
  logic [30:0] s1_state;
  logic [30:0] s2_state;

  assign checked  = u_top.u_seq.reset_seen && !u_top.rst;
  assign active   = u_top.u_seq.active;
  assign progress = u_top.u_leout.emit_progress;
  assign waiting  = (progress != DONE);

  // Position of S0 in the step, gap edges included
  always_comb begin
    if (u_top.u_seq.gap_active) begin
      if (u_top.u_seq.s0_pass == 2'd1) begin
        slot = 10'(PASS1_ENTRIES + PASS_GAP - 1) - 10'(u_top.u_seq.gap_count);
      end else begin
        slot = 10'(PASS1_ENTRIES + PASS2_ENTRIES + 2 * PASS_GAP - 1) - 10'(u_top.u_seq.gap_count);
      end
    end else begin
      case (u_top.u_seq.s0_pass)
        2'd1:    slot = u_top.u_seq.s0_entry;
        2'd2:    slot = u_top.u_seq.s0_entry + 10'(PASS_GAP);
        default: slot = u_top.u_seq.s0_entry + 10'(2 * PASS_GAP);
      endcase
    end
  end

  assign s0_state = {u_top.u_seq.gap_active, u_top.u_seq.gap_count, u_top.u_seq.s0_valid, u_top.u_seq.s0_pass,
                     u_top.u_seq.s0_entry, u_top.u_seq.row_major, u_top.u_seq.row_minor, u_top.u_seq.term,
                     u_top.u_seq.s0_conj, u_top.u_seq.s0_input_index, u_top.u_seq.s0_out_index,
                     u_top.u_seq.s0_row_start, u_top.u_seq.s0_row_end, u_top.u_seq.s0_pass_end};

  // S2 keeps only the low two bits of its entry
  assign s1_state = {u_top.u_bcast.s1_valid, u_top.u_bcast.s1_pass, u_top.u_bcast.s1_read_addr,
                     u_top.u_bcast.s1_out_index, u_top.u_bcast.s1_row_start, u_top.u_bcast.s1_row_end,
                     u_top.u_bcast.s1_conj, u_top.u_bcast.s1_word_address, u_top.u_bcast.s1_select,
                     u_top.u_bcast.s1_pass_end, u_top.u_bcast.s1_step_end};
  assign s2_state = {u_top.u_bcast.s2_valid, u_top.u_bcast.s2_pass, u_top.u_bcast.s2_read_addr,
                     u_top.u_bcast.s2_out_index, u_top.u_bcast.s2_row_start, u_top.u_bcast.s2_row_end,
                     u_top.u_bcast.s2_conj, 8'd0, u_top.u_bcast.s2_select,
                     u_top.u_bcast.s2_pass_end, u_top.u_bcast.s2_step_end};

  function automatic logic stage_holds(input logic [30:0] state, input logic [9:0] at, input logic full_entry);
    logic [30:0] expected;
    expected = stage_expected(at);
    if (!full_entry) begin
      expected[11:4] = 8'd0;
    end
    stage_holds = expected[30] ? (state == expected) : !state[30];
  endfunction

  // ==========================================================================
  // Sequencer walk
  // ==========================================================================

  always_comb begin
    if (checked) begin
      if (active) begin
        s0_walk : assert ((slot <= LAST_SLOT) && (s0_state == s0_expected(slot)));
      end else begin
        s0_idle : assert (!u_top.u_seq.s0_valid && !u_top.u_seq.gap_active && (u_top.u_seq.gap_count == 3'd0));
      end
    end
  end

  // ==========================================================================
  // S1 and S2 one and two edges behind S0
  // ==========================================================================

  logic s1_same_step;
  logic s2_same_step;

  assign s1_same_step = !u_top.u_bcast.s1_valid || ((u_top.u_bcast.s1_first == u_top.u_seq.step_first) && !u_top.u_bcast.s1_sweep_end);
  assign s2_same_step = !u_top.u_bcast.s2_valid || ((u_top.u_bcast.s2_first == u_top.u_seq.step_first) && !u_top.u_bcast.s2_sweep_end);

  always_comb begin
    if (checked) begin
      if (active && (slot >= 10'd2)) begin
        stages_inside : assert (stage_holds(s1_state, slot - 10'd1, 1'b1) && stage_holds(s2_state, slot - 10'd2, 1'b0) && s1_same_step && s2_same_step);
      end else if (active && (slot == 10'd1)) begin
        stages_second : assert (stage_holds(s1_state, 10'd0, 1'b1) && s1_same_step && (!u_top.u_bcast.s2_valid || stage_holds(s2_state, LAST_SLOT, 1'b0)));
      end else begin
        stages_between : assert ((u_top.u_bcast.s2_valid && stage_holds(s1_state, LAST_SLOT, 1'b1) && stage_holds(s2_state, LAST_SLOT - 10'd1, 1'b0)
                                  && (u_top.u_bcast.s1_first == u_top.u_bcast.s2_first) && !u_top.u_bcast.s2_sweep_end)
                                 || (!u_top.u_bcast.s1_valid && (!u_top.u_bcast.s2_valid || stage_holds(s2_state, LAST_SLOT, 1'b0))));
      end
    end
  end

  // ==========================================================================
  // Emitter progress
  // ==========================================================================

  always_comb begin
    if (checked) begin
      emit_single : assert (!(u_top.u_leout.pending && u_top.u_leout.reading));
      emit_index : assert (u_top.u_leout.read_index < DONE);
      if (u_top.u_leout.reading) begin
        emit_reading : assert ((u_top.u_leout.read_lane == 2'(LANES - 1)) ? (progress == u_top.u_leout.read_index) : (progress == 6'd0));
      end else begin
        emit_idle : assert (u_top.u_leout.pending ? (progress == 6'd0) : (progress == DONE));
      end
    end
  end

  // ==========================================================================
  // Descriptors and sweep ends
  // ==========================================================================

  logic [9:0] stage_valid;
  logic [9:0] stage_sweep_end;
  logic       sweep_end_alone;

  assign stage_valid     = {u_top.u_bcast.shadow_valid, u_top.u_bcast.hub_valid, u_top.u_bcast.s2_valid, u_top.u_bcast.s1_valid};
  assign stage_sweep_end = {u_top.u_bcast.shadow_sweep_end, u_top.u_bcast.hub_sweep_end, u_top.u_bcast.s2_sweep_end, u_top.u_bcast.s1_sweep_end};

  // A sweep end past S0 has an idle sequencer, an empty pipeline ahead of
  // it and a finished emitter
  always_comb begin
    sweep_end_alone = 1'b1;
    for (int stage = 0; stage < 10; stage++) begin
      if (stage_valid[stage] && stage_sweep_end[stage]) begin
        sweep_end_alone = sweep_end_alone && !active && !u_top.u_seq.sweep_drained && !waiting
                          && ((stage_valid & ((10'd1 << stage) - 10'd1)) == 10'd0);
      end
    end
  end

  always_comb begin
    if (checked) begin
      held_open : assert (!u_top.u_seq.descriptor_held || (u_top.u_seq.sweep_open == !u_top.u_seq.held_last));
      closed_free : assert (u_top.u_seq.sweep_drained || u_top.u_seq.descriptor_held || !u_top.u_seq.sweep_open);
      closed_held : assert (u_top.u_seq.sweep_drained || !u_top.u_seq.descriptor_held || u_top.u_seq.held_first);
      last_undrained : assert (!(active && u_top.u_seq.step_last) || !u_top.u_seq.sweep_drained);
      sweep_end_single : assert (sweep_end_alone);
    end
  end

  // ==========================================================================
  // First step against the emitter
  // ==========================================================================

  // Pass 3 row end of coefficient 34 in a first step
  logic s1_wait_row;
  logic s2_wait_row;

  assign s1_wait_row = u_top.u_bcast.s1_valid && (u_top.u_bcast.s1_pass == 2'd3) && u_top.u_bcast.s1_row_end
                       && (u_top.u_bcast.s1_out_index == DONE - 6'd2) && u_top.u_bcast.s1_first;
  assign s2_wait_row = u_top.u_bcast.s2_valid && (u_top.u_bcast.s2_pass == 2'd3) && u_top.u_bcast.s2_row_end
                       && (u_top.u_bcast.s2_out_index == DONE - 6'd2) && u_top.u_bcast.s2_first;

  always_comb begin
    if (checked) begin
      wait_active : assert (!(waiting && active) || (u_top.u_seq.step_first && (slot <= WAIT_SLOT + 10'd2)));
      wait_idle : assert (!(waiting && !active) || (u_top.u_seq.descriptor_held ? u_top.u_seq.held_first : !u_top.u_seq.sweep_open));
      wait_stages : assert (!waiting || !((u_top.u_bcast.s1_valid && u_top.u_bcast.s1_step_end) || (u_top.u_bcast.s2_valid && u_top.u_bcast.s2_step_end)));
      wait_registered : assert (!((s1_wait_row || s2_wait_row) && (progress < DONE - 6'd1)) || u_top.u_stall.condition_registered);
      wait_spine : assert (!(s2_wait_row && (progress < DONE - 6'd1)) || u_top.u_stall.spine_stall_copy);
      registered_early : assert (!u_top.u_stall.condition_registered || (active && (slot <= LAST_SLOT - 10'd2)));
      spine_early : assert (!u_top.u_stall.spine_stall_copy || (active && (slot < LAST_SLOT)));
    end
  end
endmodule
