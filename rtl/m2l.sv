// ============================================================================
// m2l.sv  Multipole-to-local translation engine, top level
// ============================================================================

module m2l
  import m2l_pkg::*;
#(
    parameter int LANES = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pclk,
    input  logic         presetn,

    // Operator stream
    input  logic [127:0] op_tdata,
    input  logic         op_tvalid,
    input  logic         op_tlast,
    output logic         op_tready,

    // Multipole stream
    input  logic [71:0]  mp_tdata,
    input  logic         mp_tvalid,
    input  logic         mp_tlast,
    output logic         mp_tready,

    // Descriptor
    input  logic [31:0]  desc_data,
    input  logic         desc_valid,
    output logic         desc_ready,

    // Local-expansion stream
    output logic [95:0]  le_tdata,
    output logic         le_tvalid,
    output logic         le_tlast,
    input  logic         le_tready,

    // APB slave
    input  logic         psel,
    input  logic         penable,
    input  logic         pwrite,
    input  logic [11:0]  paddr,
    input  logic [31:0]  pwdata,
    output logic [31:0]  prdata,
    output logic         pready,
    output logic         pslverr,
    output logic         irq,

    // Scan
    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [16:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [16:0]  scan_out
);

  // Chains are stitched by the flow
  assign scan_out = 17'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset_n;
  logic register_reset_n;
  logic rst;
  logic prst;

  m2l_sync u_core_reset_sync (
      .clk     (clk),
      .rst     (1'b0),
      .data_in (rst_n),
      .data_out(core_reset_n)
  );

  m2l_sync u_register_reset_sync (
      .clk     (pclk),
      .rst     (1'b0),
      .data_in (presetn),
      .data_out(register_reset_n)
  );

  assign rst  = !core_reset_n;
  assign prst = !register_reset_n;

  // ==========================================================================
  // Stall control
  // ==========================================================================

  logic [LANES-1:0]       stall_lane;
  logic                   stall_spine;
  logic [LANES-1:0][5:0]  written_count;
  logic                   vector_written;
  logic [5:0]             emit_progress;

  // S0 entry
  logic        s0_valid;
  logic [1:0]  s0_pass;
  logic [9:0]  s0_entry;
  logic [5:0]  s0_input_index;
  logic [5:0]  s0_out_index;
  logic        s0_row_start;
  logic        s0_row_end;
  logic        s0_conj;
  logic        s0_first;
  logic        s0_word_read;
  logic        s0_buffer;
  logic        s0_pass_end;
  logic        s0_step_end;
  logic        s0_sweep_end;
  logic [7:0]  s0_tag;

  // S1 and S2
  logic        s1_valid;
  logic        s1_word_read;
  logic [7:0]  s1_word_address;
  logic        s1_buffer;
  logic [1:0]  s1_pass;
  logic [5:0]  s1_source_index;
  logic [5:0]  s1_out_index;
  logic        s1_row_end;
  logic        s1_first;
  logic        s2_valid;
  logic [1:0]  s2_pass;
  logic [5:0]  s2_source_index;
  logic [5:0]  s2_out_index;
  logic        s2_row_end;
  logic        s2_first;
  logic [1:0]  s2_select;
  logic [31:0] s2_operator;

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

  // ==========================================================================
  // Sequencer, operator buffers and spine
  // ==========================================================================

  logic [1:0]  buffer_full;
  logic        step_done;
  logic        sweep_done;
  logic        step_active;
  logic        descriptor_held;
  logic        sweep_open;
  logic        desc_seq_event;
  logic        desc_rsvd_event;
  logic        op_last_event;
  logic        port_busy;
  logic        accumulator_read;
  logic        pass1_done;
  logic        pipeline_empty;
  logic [7:0]  last_tag;
  logic [31:0] step_count;

  // Hub
  logic        hub_valid;
  logic [31:0] hub_entry;
  logic [1:0]  hub_pass;
  logic        hub_conj;
  logic        hub_row_start;
  logic        hub_row_end;
  logic        hub_first;
  logic [6:0]  hub_read_addr;
  logic [5:0]  hub_out_index;

  m2l_seq u_seq (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .stall          (stall_spine),
      .desc_data      (desc_data),
      .desc_valid     (desc_valid),
      .desc_ready     (desc_ready),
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
      .step_active    (step_active),
      .descriptor_held(descriptor_held),
      .sweep_open     (sweep_open),
      .desc_seq_event (desc_seq_event),
      .desc_rsvd_event(desc_rsvd_event)
  );

  m2l_opbuf u_opbuf (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .stall          (stall_spine),
      .op_tdata       (op_tdata),
      .op_tvalid      (op_tvalid),
      .op_tlast       (op_tlast),
      .op_tready      (op_tready),
      .s1_valid       (s1_valid),
      .s1_word_read   (s1_word_read),
      .s1_word_address(s1_word_address),
      .s1_buffer      (s1_buffer),
      .s2_select      (s2_select),
      .s2_operator    (s2_operator),
      .buffer_full    (buffer_full),
      .op_last_event  (op_last_event)
  );

  m2l_bcast u_bcast (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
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
      .hub_valid       (hub_valid),
      .hub_entry       (hub_entry),
      .hub_pass        (hub_pass),
      .hub_conj        (hub_conj),
      .hub_row_start   (hub_row_start),
      .hub_row_end     (hub_row_end),
      .hub_first       (hub_first),
      .hub_read_addr   (hub_read_addr),
      .hub_out_index   (hub_out_index),
      .port_busy       (port_busy),
      .accumulator_read(accumulator_read),
      .pass1_done      (pass1_done),
      .step_done       (step_done),
      .sweep_done      (sweep_done),
      .pipeline_empty  (pipeline_empty),
      .last_tag        (last_tag),
      .step_count      (step_count)
  );

  // ==========================================================================
  // Multipole loader and emitter
  // ==========================================================================

  logic [LANES-1:0]        load_write;
  logic [LANES-1:0][5:0]   load_index;
  logic [LANES-1:0][35:0]  load_data;
  logic                    mp_last_event;
  logic [LANES-1:0]        emit_read;
  logic [5:0]              emit_index;
  logic [LANES-1:0][63:0]  emit_data;
  logic                    emit_busy;
  logic                    sweep_done_event;

  m2l_mpload #(
      .LANES(LANES)
  ) u_mpload (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .mp_tdata      (mp_tdata),
      .mp_tvalid     (mp_tvalid),
      .mp_tlast      (mp_tlast),
      .mp_tready     (mp_tready),
      .port_busy     (port_busy),
      .pass1_done    (pass1_done),
      .load_write    (load_write),
      .load_index    (load_index),
      .load_data     (load_data),
      .written_count (written_count),
      .vector_written(vector_written),
      .mp_last_event (mp_last_event)
  );

  m2l_leout #(
      .LANES(LANES)
  ) u_leout (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .sweep_done      (sweep_done),
      .emit_read       (emit_read),
      .emit_index      (emit_index),
      .emit_data       (emit_data),
      .le_tdata        (le_tdata),
      .le_tvalid       (le_tvalid),
      .le_tlast        (le_tlast),
      .le_tready       (le_tready),
      .emit_progress   (emit_progress),
      .busy            (emit_busy),
      .sweep_done_event(sweep_done_event)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    m2l_lane u_lane (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .stall        (stall_lane[lane]),
        .hub_valid    (hub_valid),
        .hub_entry    (hub_entry),
        .hub_pass     (hub_pass),
        .hub_conj     (hub_conj),
        .hub_row_start(hub_row_start),
        .hub_row_end  (hub_row_end),
        .hub_first    (hub_first),
        .hub_read_addr(hub_read_addr),
        .hub_out_index(hub_out_index),
        .load_write   (load_write[lane]),
        .load_index   (load_index[lane]),
        .load_data    (load_data[lane]),
        .emit_read    (emit_read[lane]),
        .emit_index   (emit_index),
        .emit_data    (emit_data[lane])
    );
  end

  // ==========================================================================
  // Status crossing and registers
  // ==========================================================================

  logic                  status_request;
  logic                  status_acknowledge;
  logic                  snapshot_phase;
  logic                  busy;
  logic [EVENT_BITS-1:0] events;
  logic                  snapshot_busy;
  logic                  snapshot_sweep_open;
  logic [7:0]            snapshot_tag;
  logic [31:0]           snapshot_step_count;
  logic [EVENT_BITS-1:0] snapshot_events;

  assign busy = descriptor_held || step_active || !pipeline_empty || emit_busy;

  always_comb begin
    events                   = '0;
    events[EVENT_OP_LAST]    = op_last_event;
    events[EVENT_MP_LAST]    = mp_last_event;
    events[EVENT_DESC_RSVD]  = desc_rsvd_event;
    events[EVENT_DESC_SEQ]   = desc_seq_event;
    events[EVENT_SWEEP_DONE] = sweep_done_event;
  end

  m2l_status_sync u_status_sync (
      .clk                (clk),
      .rst                (rst),
      .request            (status_request),
      .acknowledge        (status_acknowledge),
      .snapshot_phase     (snapshot_phase),
      .busy               (busy),
      .sweep_open         (sweep_open),
      .tag                (last_tag),
      .step_count         (step_count),
      .events             (events),
      .snapshot_busy      (snapshot_busy),
      .snapshot_sweep_open(snapshot_sweep_open),
      .snapshot_tag       (snapshot_tag),
      .snapshot_step_count(snapshot_step_count),
      .snapshot_events    (snapshot_events)
  );

  m2l_apb #(
      .LANES(LANES)
  ) u_apb (
      .pclk               (pclk),
      .rst                (prst),
      .psel               (psel),
      .penable            (penable),
      .pwrite             (pwrite),
      .paddr              (paddr),
      .pwdata             (pwdata),
      .prdata             (prdata),
      .pready             (pready),
      .pslverr            (pslverr),
      .irq                (irq),
      .request            (status_request),
      .acknowledge        (status_acknowledge),
      .snapshot_phase     (snapshot_phase),
      .snapshot_busy      (snapshot_busy),
      .snapshot_sweep_open(snapshot_sweep_open),
      .snapshot_tag       (snapshot_tag),
      .snapshot_step_count(snapshot_step_count),
      .snapshot_events    (snapshot_events)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The emitter and a later step's pass 3 never share the accumulator read port
  accumulator_port_shared : assert property (@(posedge clk) disable iff (rst) !((|emit_read) && accumulator_read));

endmodule
