// ============================================================================
// seq_top.sv  Sequencer, spine, stall, loader and emitter for the proofs
// ============================================================================

module seq_top
  import m2l_pkg::*;
#(
    parameter int LANES      = 4,
    parameter bit LOADER     = 1'b1,
    parameter bit HOST_WAITS = 1'b0,
    parameter int HOST_BEATS = 72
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
  // The synchronized reset changes only after a rising clk edge, as the
  // reset synchronizer's flop does in the block
  logic rst;
  always_ff @(posedge clk) begin
    rst <= rst_in;
  end

  // Loader progress
  logic [LANES-1:0][5:0] written_count;
  logic                  vector_written;

  // Stall and S0
  logic [LANES-1:0] stall_lane;
  logic             stall_spine;
  logic [5:0]       emit_progress;
  logic             s0_valid;
  logic [1:0]       s0_pass;
  logic [9:0]       s0_entry;
  logic [5:0]       s0_input_index;
  logic [5:0]       s0_out_index;
  logic             s0_row_start;
  logic             s0_row_end;
  logic             s0_conj;
  logic             s0_first;
  logic             s0_word_read;
  logic             s0_buffer;
  logic             s0_pass_end;
  logic             s0_step_end;
  logic             s0_sweep_end;
  logic [7:0]       s0_tag;

  // S1 and S2
  logic             s1_valid;
  logic             s1_word_read;
  logic [7:0]       s1_word_address;
  logic             s1_buffer;
  logic [1:0]       s1_pass;
  logic [5:0]       s1_source_index;
  logic [5:0]       s1_out_index;
  logic             s1_row_end;
  logic             s1_first;
  logic             s2_valid;
  logic [1:0]       s2_pass;
  logic [5:0]       s2_source_index;
  logic [5:0]       s2_out_index;
  logic             s2_row_end;
  logic             s2_first;
  logic [1:0]       s2_select;
  logic             port_busy;
  logic             pass1_done;
  logic             step_done;
  logic             sweep_done;
  logic             pipeline_empty;

  m2l_stall #(
      .LANES(LANES)
  ) u_stall (
      .clk               (clk),
      .rst               (rst),
      .stage_valid       ({s2_valid, s1_valid, s0_valid}),
      .stage_pass        ({s2_pass, s1_pass, s0_pass}),
      .stage_source_index({s2_source_index, s1_source_index, s0_input_index}),
      .stage_out_index   ({s2_out_index, s1_out_index, s0_out_index}),
      .stage_row_end     ({s2_row_end, s1_row_end, s0_row_end}),
      .stage_first       ({s2_first, s1_first, s0_first}),
      .written_count     (written_count),
      .emit_progress     (emit_progress),
      .stall_lane        (stall_lane),
      .stall_spine       (stall_spine)
  );

  m2l_seq u_seq (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (1'b0),
      .stall          (stall_spine),
      .desc_data      (desc_data),
      .desc_valid     (desc_valid),
      .desc_ready     (),
      .buffer_full    (buffer_full),
      .vector_written (vector_written),
      .step_done      (step_done),
      .sweep_done     (sweep_done),
      .pipeline_empty (pipeline_empty),
      .s0_valid       (s0_valid),
      .s0_pass        (s0_pass),
      .s0_entry       (s0_entry),
      .s0_input_index (s0_input_index),
      .s0_out_index   (s0_out_index),
      .s0_row_start   (s0_row_start),
      .s0_row_end     (s0_row_end),
      .s0_conj        (s0_conj),
      .s0_first       (s0_first),
      .s0_word_read   (s0_word_read),
      .s0_buffer      (s0_buffer),
      .s0_pass_end    (s0_pass_end),
      .s0_step_end    (s0_step_end),
      .s0_sweep_end   (s0_sweep_end),
      .s0_tag         (s0_tag),
      .step_active    (),
      .descriptor_held(),
      .sweep_open     (),
      .desc_seq_event (),
      .desc_rsvd_event()
  );

  // S1, S2 and the shadow pipeline that returns the step and sweep ends
  m2l_bcast u_bcast (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (1'b0),
      .stall           (stall_spine),
      .s0_valid        (s0_valid),
      .s0_pass         (s0_pass),
      .s0_entry        (s0_entry),
      .s0_input_index  (s0_input_index),
      .s0_out_index    (s0_out_index),
      .s0_row_start    (s0_row_start),
      .s0_row_end      (s0_row_end),
      .s0_conj         (s0_conj),
      .s0_first        (s0_first),
      .s0_word_read    (s0_word_read),
      .s0_buffer       (s0_buffer),
      .s0_pass_end     (s0_pass_end),
      .s0_step_end     (s0_step_end),
      .s0_sweep_end    (s0_sweep_end),
      .s0_tag          (s0_tag),
      .s1_valid        (s1_valid),
      .s1_word_read    (s1_word_read),
      .s1_word_address (s1_word_address),
      .s1_buffer       (s1_buffer),
      .s1_pass         (s1_pass),
      .s1_source_index (s1_source_index),
      .s1_out_index    (s1_out_index),
      .s1_row_end      (s1_row_end),
      .s1_first        (s1_first),
      .s2_valid        (s2_valid),
      .s2_pass         (s2_pass),
      .s2_source_index (s2_source_index),
      .s2_out_index    (s2_out_index),
      .s2_row_end      (s2_row_end),
      .s2_first        (s2_first),
      .s2_select       (s2_select),
      .s2_operator     (s2_operator),
      .hub_valid       (),
      .hub_entry       (),
      .hub_pass        (),
      .hub_conj        (),
      .hub_row_start   (),
      .hub_row_end     (),
      .hub_first       (),
      .hub_read_addr   (),
      .hub_out_index   (),
      .port_busy       (port_busy),
      .accumulator_read(),
      .pass1_done      (pass1_done),
      .step_done       (step_done),
      .sweep_done      (sweep_done),
      .pipeline_empty  (pipeline_empty),
      .last_tag        (),
      .step_count      ()
  );

  // Emitter, whose read progress gates pass 3 of a sweep's first step
  m2l_leout #(
      .LANES(LANES)
  ) u_leout (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (1'b0),
      .sweep_done      (sweep_done),
      .emit_read       (),
      .emit_index      (),
      .emit_data       (emit_data),
      .le_tdata        (),
      .le_tvalid       (),
      .le_tlast        (),
      .le_tready       (le_tready),
      .emit_progress   (emit_progress),
      .busy            (),
      .sweep_done_event()
  );

  // ==========================================================================
  // Loader
  // ==========================================================================

  // Without the loader, written_count and vector_written are free, which
  // covers every loader behaviour and keeps the step start counter-run short
  if (LOADER) begin : gen_loader
    m2l_mpload #(
        .LANES(LANES)
    ) u_mpload (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (1'b0),
        .mp_tdata      (mp_tdata),
        .mp_tvalid     (mp_tvalid),
        .mp_tlast      (mp_tlast),
        .mp_tready     (),
        .port_busy     (port_busy),
        .pass1_done    (pass1_done),
        .load_write    (),
        .load_index    (),
        .load_data     (),
        .written_count (written_count),
        .vector_written(vector_written),
        .mp_last_event ()
    );
  end else begin : gen_free_loader
    assign written_count  = free_written_count;
    assign vector_written = free_vector_written;
  end

  // ==========================================================================
  // Source stall against steps in flight
  // ==========================================================================

  // Steps taken and not yet completed. A step is in flight from its start
  // until its last entry leaves S10.
  logic       reset_seen = 1'b0;
  logic [1:0] steps_in_flight;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen      <= 1'b1;
      steps_in_flight <= 2'd0;
    end else begin
      steps_in_flight <= steps_in_flight + 2'(u_seq.step_taken) - 2'(step_done);
    end
  end

  if (LOADER) begin : gen_source_check
    always_comb begin
      if (reset_seen && !rst && (steps_in_flight >= 2'd2)) begin
        no_source_stall_in_flight : assert (!(|u_stall.source_missing));
      end
    end
  end

  // ==========================================================================
  // Pass 3 entries of a later step against the stall
  // ==========================================================================

  // The spine keeps no pass or first flag in S10, so the harness carries both
  // from S9 through the same freeze
  logic [1:0]  s10_pass;
  logic        s10_first;
  logic [10:4] later_pass3;

  always_ff @(posedge clk) begin
    if (rst) begin
      s10_pass  <= 2'd0;
      s10_first <= 1'b0;
    end else if (!stall_spine) begin
      s10_pass  <= u_bcast.shadow_pass[9];
      s10_first <= u_bcast.shadow_first[9];
    end
  end

  always_comb begin
    for (int stage = 4; stage <= 9; stage++) begin
      later_pass3[stage] = u_bcast.shadow_valid[stage] && (u_bcast.shadow_pass[stage] == 2'd3) && !u_bcast.shadow_first[stage];
    end
    later_pass3[10] = u_bcast.shadow_valid[10] && (s10_pass == 2'd3) && !s10_first;
  end

  // A lane's pass 3 accumulator read of the cycle before, and whether a stall
  // has ever met the cycle after such a read. The lane uses the bank's read
  // port in the cycle after the read without a holding register, so no stall
  // may meet that cycle. The flag stays set, so that a counter-run checked
  // at its last step alone still sees an earlier meeting.
  logic accum_read_pending;
  logic accum_read_stalled;

  always_ff @(posedge clk) begin
    if (rst) begin
      accum_read_pending <= 1'b0;
      accum_read_stalled <= 1'b0;
    end else begin
      accum_read_pending <= u_bcast.accumulator_read;
      accum_read_stalled <= accum_read_stalled || (stall_lane[0] && accum_read_pending);
    end
  end

  if (LOADER) begin : gen_read_check
    always_comb begin
      if (reset_seen && !rst) begin
        if (stall_spine) begin
          no_later_pass3_under_stall : assert (!(|later_pass3));
        end
        accum_read_unstalled : assert (!accum_read_stalled);
      end
    end
  end

  // Scripted host of the source stall counter-runs: one reset, one open
  // sweep with both buffers full, and HOST_BEATS multipole beats in all
  if (HOST_WAITS) begin : gen_host
    logic [7:0] beats_sent = 8'd0;

    always_ff @(posedge clk) begin
      if (rst) begin
        beats_sent <= 8'd0;
      end else if (gen_loader.u_mpload.beat_accept) begin
        beats_sent <= beats_sent + 8'd1;
      end
    end

    always_comb begin
      host_reset : assume (rst_in == !reset_seen);
      host_descriptor : assume (desc_valid && !desc_data[1]);
      host_buffers : assume (buffer_full == 2'b11);
      host_vector : assume (mp_tvalid == (beats_sent < 8'(HOST_BEATS)));
      host_emitter : assume (le_tready);
    end
  end
endmodule
