// ============================================================================
// m2l_status_sync.sv  Core status snapshot for the register crossing
// ============================================================================

module m2l_status_sync
  import m2l_pkg::*;
(
    input  logic                  clk,
    input  logic                  rst,

    // Handshake with the register side
    input  logic                  request,
    output logic                  acknowledge,

    // Core status
    input  logic                  busy,
    input  logic                  sweep_open,
    input  logic [7:0]            tag,
    input  logic [31:0]           step_count,
    input  logic [EVENT_BITS-1:0] events,

    // Snapshot, stable from one answer to the next
    output logic                  snapshot_phase,
    output logic                  snapshot_busy,
    output logic                  snapshot_sweep_open,
    output logic [7:0]            snapshot_tag,
    output logic [31:0]           snapshot_step_count,
    output logic [EVENT_BITS-1:0] snapshot_events
);

  logic                  request_sync;
  logic                  answer;
  logic [EVENT_BITS-1:0] events_gathered;

  m2l_sync u_request_sync (
      .clk     (clk),
      .rst     (rst),
      .data_in (request),
      .data_out(request_sync)
  );

  // A toggled request is answered by loading the snapshot and toggling the
  // acknowledge. Events are gathered from one answer to the next.
  assign answer = request_sync != acknowledge;

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge     <= 1'b0;
      events_gathered <= '0;
    end else if (answer) begin
      acknowledge     <= request_sync;
      events_gathered <= '0;
    end else begin
      events_gathered <= events_gathered | events;
    end
  end

  // The snapshot has no reset. pclk may be capturing it when rst_n arrives,
  // and a reset would change it under that capture. It changes only with an
  // answer, and the first answer after a reset comes long after any capture
  // that began before it. Its phase is the acknowledge of the answer that
  // loaded it. A reset forces the acknowledge low without an answer, and the
  // register side then finds the phase apart from the acknowledge and does
  // not take the snapshot again.
  always_ff @(posedge clk) begin
    if (answer && !rst) begin
      snapshot_phase      <= request_sync;
      snapshot_busy       <= busy;
      snapshot_sweep_open <= sweep_open;
      snapshot_tag        <= tag;
      snapshot_step_count <= step_count;
      snapshot_events     <= events_gathered | events;
    end
  end

endmodule
