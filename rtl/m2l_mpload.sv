// ============================================================================
// m2l_mpload.sv  Multipole loader into the source regions
// ============================================================================

module m2l_mpload #(
    parameter int LANES = 4
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic                   scan_en,

    // Multipole stream
    input  logic [71:0]            mp_tdata,
    input  logic                   mp_tvalid,
    input  logic                   mp_tlast,
    output logic                   mp_tready,

    // Spine
    input  logic                   port_busy,
    input  logic                   pass1_done,

    // Source region writes
    output logic [LANES-1:0]       load_write,
    output logic [LANES-1:0][5:0]  load_index,
    output logic [LANES-1:0][35:0] load_data,

    output logic [LANES-1:0][5:0]  written_count,
    output logic                   vector_written,
    output logic                   mp_last_event
);

  localparam int          LANE_BITS  = (LANES > 2) ? 2 : 1;
  localparam logic [4:0]  LAST_GROUP = 5'd17;
  localparam logic [5:0]  VECTOR_COEFFICIENTS = 6'd36;

  // ==========================================================================
  // Beat counting
  // ==========================================================================

  logic [LANE_BITS-1:0] beat_lane;
  logic [4:0]           beat_group;
  logic                 load_allowed;
  logic                 beat_accept;
  logic                 last_beat;
  logic [LANES-1:0]     stage_valid;

  assign mp_tready   = load_allowed && !stage_valid[beat_lane] && !rst;
  assign beat_accept = mp_tvalid && mp_tready;
  assign last_beat   = (beat_lane == LANE_BITS'(LANES - 1)) && (beat_group == LAST_GROUP);

  // The next vector is taken only after pass 1 has read the current one.
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_lane     <= '0;
      beat_group    <= 5'd0;
      load_allowed  <= 1'b1;
      mp_last_event <= 1'b0;
    end else begin
      mp_last_event <= beat_accept && (mp_tlast != last_beat);
      if (beat_accept) begin
        if (beat_lane == LANE_BITS'(LANES - 1)) begin
          beat_lane <= '0;
          if (beat_group == LAST_GROUP) begin
            beat_group <= 5'd0;
          end else begin
            beat_group <= beat_group + 5'd1;
          end
        end else begin
          beat_lane <= beat_lane + LANE_BITS'(1);
        end
      end
      if (beat_accept && last_beat) begin
        load_allowed <= 1'b0;
      end else if (pass1_done) begin
        load_allowed <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Staging register of each lane
  // ==========================================================================

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic        take;
    logic        half;
    logic [4:0]  group;
    logic [71:0] beat;
    logic        beat_clk;

    assign take = beat_accept && (beat_lane == LANE_BITS'(lane));

    // Pass results take the write port in their write cycle, and the
    // coefficient then waits one cycle.
    assign load_write[lane] = stage_valid[lane] && !port_busy;
    assign load_index[lane] = {group, half};
    assign load_data[lane]  = half ? beat[71:36] : beat[35:0];

    always_ff @(posedge clk) begin
      if (rst) begin
        stage_valid[lane]   <= 1'b0;
        half                <= 1'b0;
        group               <= 5'd0;
        written_count[lane] <= 6'd0;
      end else begin
        if (take) begin
          stage_valid[lane] <= 1'b1;
          half              <= 1'b0;
          group             <= beat_group;
        end else if (load_write[lane]) begin
          half <= !half;
          if (half) begin
            stage_valid[lane] <= 1'b0;
          end
        end
        if (pass1_done) begin
          written_count[lane] <= 6'd0;
        end else if (load_write[lane]) begin
          written_count[lane] <= written_count[lane] + 6'd1;
        end
      end
    end

    m2l_clock_gate u_beat_gate (
        .clk        (clk),
        .enable     (take || rst),
        .test_enable(scan_en),
        .gated_clk  (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat <= mp_tdata;
    end

    count_in_range : assert property (@(posedge clk) disable iff (rst) !(load_write[lane] && (written_count[lane] >= 6'd36)));
    vector_written : assert property (@(posedge clk) disable iff (rst) !(pass1_done && stage_valid[lane]));
  end

  // ==========================================================================
  // Whole vector written
  // ==========================================================================

  // Set one edge after the last lane writes coefficient 35, and cleared with
  // the counts when pass 1 has read the vector.
  logic [LANES-1:0] lane_written;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_written
    assign lane_written[lane] = (written_count[lane] == VECTOR_COEFFICIENTS);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      vector_written <= 1'b0;
    end else begin
      vector_written <= (&lane_written) && !pass1_done;
    end
  end

endmodule
