// ============================================================================
// seq_proof.sv  Helper invariants for the sequencer proofs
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
    input  logic [71:0]            mp_tdata,
    input  logic                   mp_tvalid,
    input  logic                   mp_tlast,
    input  logic [LANES-1:0][5:0]  free_written_count,
    input  logic                   free_vector_written,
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

  // ==========================================================================
  // Loader counts
  // ==========================================================================

  localparam logic [4:0] LAST_GROUP = 5'd17;

  logic [LANES-1:0] lane_full;

  // Coefficients of a lane are counted as written or staged against the
  // beats taken for it
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane_count
    logic [5:0] taken;
    logic [5:0] staged;

    assign taken = !u_top.gen_loader.u_mpload.load_allowed ? DONE
                   : (6'(u_top.gen_loader.u_mpload.beat_group) << 1) + ((2'(lane) < u_top.gen_loader.u_mpload.beat_lane) ? 6'd2 : 6'd0);
    assign staged = !u_top.gen_loader.u_mpload.stage_valid[lane] ? 6'd0
                    : (u_top.gen_loader.u_mpload.gen_lane[lane].half ? 6'd1 : 6'd2);
    assign lane_full[lane] = (u_top.written_count[lane] == DONE);

    // The sum is taken in seven bits, because a six-bit sum wraps and lets
    // the induction start from counts of 63
    always_comb begin
      if (checked) begin
        loader_count : assert (7'(u_top.written_count[lane]) + 7'(staged) == 7'(taken));
      end
    end
  end

  always_comb begin
    if (checked) begin
      loader_group : assert (u_top.gen_loader.u_mpload.beat_group <= LAST_GROUP);
      loader_closed : assert (u_top.gen_loader.u_mpload.load_allowed
                              || ((u_top.gen_loader.u_mpload.beat_lane == 2'd0) && (u_top.gen_loader.u_mpload.beat_group == 5'd0)));
      vector_whole : assert (!u_top.vector_written || (&lane_full));
    end
  end

  // ==========================================================================
  // Pass 1 sources against the registered stall
  // ==========================================================================

  function automatic logic source_present(input logic [5:0] index);
    source_present = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (u_top.written_count[lane] <= index) begin
        source_present = 1'b0;
      end
    end
  endfunction

  logic s1_missing;
  logic s2_missing;
  logic hub_pass1;

  assign s1_missing = u_top.u_bcast.s1_valid && (u_top.u_bcast.s1_pass == 2'd1) && !source_present(u_top.u_bcast.s1_source_index);
  assign s2_missing = u_top.u_bcast.s2_valid && (u_top.u_bcast.s2_pass == 2'd1) && !source_present(u_top.u_bcast.s2_source_index);
  assign hub_pass1  = u_top.u_bcast.hub_valid && (u_top.u_bcast.hub_pass == 2'd1);

  // The last pass 1 entry reads coefficient 35 and reaches the hub three
  // edges after S0 leaves it
  always_comb begin
    if (checked) begin
      missing_registered : assert (!(s1_missing || s2_missing) || u_top.u_stall.condition_registered);
      missing_spine : assert (!s2_missing || u_top.u_stall.spine_stall_copy);
      hub_source : assert (!hub_pass1 || source_present(u_top.u_bcast.hub_read_addr[5:0]));
      hub_pass1_end : assert (!(hub_pass1 && u_top.u_bcast.hub_pass_end)
                              || (active && (slot == 10'(PASS1_ENTRIES + 2)) && (u_top.u_bcast.hub_read_addr == 7'(COEFFICIENTS - 1))));
    end
  end

  // ==========================================================================
  // Steps in flight
  // ==========================================================================

  logic [10:1] step_end_valid;
  logic [3:0]  step_end_count;
  logic        step_end_behind;

  assign step_end_valid = {u_top.u_bcast.shadow_valid & u_top.u_bcast.shadow_step_end,
                           u_top.u_bcast.hub_valid && u_top.u_bcast.hub_step_end,
                           u_top.u_bcast.s2_valid && u_top.u_bcast.s2_step_end,
                           u_top.u_bcast.s1_valid && u_top.u_bcast.s1_step_end};

  // A step end past S0 is ahead of the first entries of the step behind it
  always_comb begin
    step_end_count  = 4'd0;
    step_end_behind = 1'b1;
    for (int stage = 1; stage <= 10; stage++) begin
      if (step_end_valid[stage]) begin
        step_end_count  = step_end_count + 4'd1;
        step_end_behind = step_end_behind && (!active || (slot < 10'(stage)));
      end
    end
  end

  // The wrapper and the sequencer each note the first reset
  always_comb begin
    reset_both : assert (u_top.reset_seen == u_top.u_seq.reset_seen);
  end

  always_comb begin
    if (checked) begin
      flight_count : assert (4'(u_top.steps_in_flight) == 4'(active) + step_end_count);
      flight_single : assert (step_end_count <= 4'd1);
      flight_behind : assert (step_end_behind);
      flight_vector : assert (!(active && (step_end_count != 4'd0)) || u_top.vector_written);
    end
  end

  // ==========================================================================
  // Pass 3 entries past S0 against the stall
  // ==========================================================================

  localparam logic [9:0] PASS3_SLOT = 10'(PASS1_ENTRIES + PASS2_ENTRIES + 2 * PASS_GAP);

  logic [10:1] stage_pass3;
  logic [10:1] stage_first;
  logic [10:1] stage_placed;
  logic        origin_condition;
  logic        origin_registered;
  logic        origin_spine;

  assign stage_pass3 = {u_top.u_bcast.shadow_valid[10] && (u_top.s10_pass == 2'd3),
                        u_top.u_bcast.shadow_valid[9] && (u_top.u_bcast.shadow_pass[9] == 2'd3),
                        u_top.u_bcast.shadow_valid[8] && (u_top.u_bcast.shadow_pass[8] == 2'd3),
                        u_top.u_bcast.shadow_valid[7] && (u_top.u_bcast.shadow_pass[7] == 2'd3),
                        u_top.u_bcast.shadow_valid[6] && (u_top.u_bcast.shadow_pass[6] == 2'd3),
                        u_top.u_bcast.shadow_valid[5] && (u_top.u_bcast.shadow_pass[5] == 2'd3),
                        u_top.u_bcast.shadow_valid[4] && (u_top.u_bcast.shadow_pass[4] == 2'd3),
                        u_top.u_bcast.hub_valid && (u_top.u_bcast.hub_pass == 2'd3),
                        u_top.u_bcast.s2_valid && (u_top.u_bcast.s2_pass == 2'd3),
                        u_top.u_bcast.s1_valid && (u_top.u_bcast.s1_pass == 2'd3)};
  assign stage_first = {u_top.s10_first, u_top.u_bcast.shadow_first[9:4], u_top.u_bcast.hub_first,
                        u_top.u_bcast.s2_first, u_top.u_bcast.s1_first};

  // A pass 3 entry past S0 belongs to the active step, which has walked at
  // least as far past its first pass 3 slot, or lies ahead of an older step end
  always_comb begin
    for (int stage = 1; stage <= 10; stage++) begin
      stage_placed[stage] = (active && (slot >= PASS3_SLOT + 10'(stage)) && (stage_first[stage] == u_top.u_seq.step_first))
                            || ((step_end_valid & ((10'd2 << (stage - 1)) - 10'd1)) != 10'd0);
    end
  end

  // A condition comes from a pass 1 entry with one step in flight or from a
  // first step waiting for the emitter, and the stall follows it by two edges
  assign origin_condition  = active && (step_end_count == 4'd0)
                             && ((slot <= 10'(PASS1_ENTRIES + 1)) || (u_top.u_seq.step_first && (slot <= WAIT_SLOT + 10'd2)));
  assign origin_registered = active && (step_end_count == 4'd0)
                             && ((slot <= 10'(PASS1_ENTRIES + 2)) || (u_top.u_seq.step_first && (slot <= WAIT_SLOT + 10'd3)));
  assign origin_spine      = active && (step_end_count == 4'd0)
                             && ((slot <= 10'(PASS1_ENTRIES + 3)) || (u_top.u_seq.step_first && (slot <= WAIT_SLOT + 10'd4)));

  always_comb begin
    if (checked) begin
      pass3_placed : assert ((stage_pass3 & ~stage_placed) == 10'd0);
      condition_origin : assert (!u_top.u_stall.condition || origin_condition);
      registered_origin : assert (!u_top.u_stall.condition_registered || origin_registered);
      spine_origin : assert (!u_top.u_stall.spine_stall_copy || origin_spine);
      lane_copies : assert (u_top.stall_lane == {LANES{u_top.stall_spine}});
      read_pending : assert (!u_top.accum_read_pending || u_top.later_pass3[10]);
    end
  end
endmodule
