// ============================================================================
// m2l_apb.sv  APB registers and status capture
// ============================================================================

module m2l_apb
  import m2l_pkg::*;
#(
    parameter int LANES = 4
) (
    input  logic                  pclk,
    input  logic                  rst,

    // APB slave
    input  logic                  psel,
    input  logic                  penable,
    input  logic                  pwrite,
    input  logic [11:0]           paddr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]           pwdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0]           prdata,
    output logic                  pready,
    output logic                  pslverr,
    output logic                  irq,

    // Handshake with the core
    output logic                  request,
    input  logic                  acknowledge,
    input  logic                  snapshot_phase,
    input  logic                  snapshot_busy,
    input  logic                  snapshot_sweep_open,
    input  logic [7:0]            snapshot_tag,
    input  logic [31:0]           snapshot_step_count,
    input  logic [EVENT_BITS-1:0] snapshot_events
);

  // ==========================================================================
  // Status capture
  // ==========================================================================

  logic                  acknowledge_sync;
  logic                  capture;
  logic                  status_busy;
  logic                  status_sweep_open;
  logic [7:0]            status_tag;
  logic [31:0]           status_step_count;
  logic [EVENT_BITS-1:0] event_flags;
  logic [EVENT_BITS-1:0] irq_enable;
  logic [EVENT_BITS-1:0] event_clear;
  logic [EVENT_BITS-1:0] event_set;
  logic [EVENT_BITS-1:0] event_next;
  logic [EVENT_BITS-1:0] irq_enable_next;

  // The acknowledge synchronizer is not cleared by presetn, so the handshake
  // keeps running through a register reset and the snapshot stays current.
  m2l_sync u_acknowledge_sync (
      .clk     (pclk),
      .rst     (1'b0),
      .data_in (acknowledge),
      .data_out(acknowledge_sync)
  );

  // The snapshot is stable once the acknowledge matches the request, and the
  // next request is sent in that cycle. The snapshot is captured then only
  // if its phase also matches the request: an acknowledge forced low by a
  // core reset answers nothing, and the snapshot that it finds was loaded by
  // the answer before, which has been captured or lost already. In reset the
  // request is set from the acknowledge, which also resolves its start value.
  logic answered;

  assign answered = acknowledge_sync == request;
  assign capture  = answered && (snapshot_phase == request);

  always_ff @(posedge pclk) begin
    if (answered || rst) begin
      request <= !acknowledge_sync;
    end
  end

  always_ff @(posedge pclk) begin
    if (capture) begin
      status_busy       <= snapshot_busy;
      status_sweep_open <= snapshot_sweep_open;
      status_tag        <= snapshot_tag;
      status_step_count <= snapshot_step_count;
    end
  end

  // ==========================================================================
  // Access decode
  // ==========================================================================

  logic        access;
  logic        listed;
  logic        read_only;
  logic        write_access;
  logic [31:0] read_value;

  assign access = psel && penable && !rst;

  always_comb begin
    listed     = 1'b1;
    read_only  = 1'b1;
    read_value = 32'd0;
    case (paddr)
      ADDRESS_ID: begin
        read_value = ID_VALUE;
      end
      ADDRESS_CONFIG: begin
        read_value = 32'(LANES);
      end
      ADDRESS_STATUS: begin
        read_value = {16'd0, status_tag, 6'd0, status_sweep_open, status_busy};
      end
      ADDRESS_STEP_COUNT: begin
        read_value = status_step_count;
      end
      ADDRESS_EVENT: begin
        read_value = {27'd0, event_flags};
        read_only  = 1'b0;
      end
      ADDRESS_IRQ_ENABLE: begin
        read_value = {27'd0, irq_enable};
        read_only  = 1'b0;
      end
      default: begin
        listed = 1'b0;
      end
    endcase
  end

  assign write_access = access && pwrite && listed && !read_only;
  assign pready       = !rst;
  assign pslverr      = access && (!listed || (pwrite && read_only));
  assign prdata       = (access && !pwrite) ? read_value : 32'd0;

  // ==========================================================================
  // EVENT, IRQ_ENABLE and irq
  // ==========================================================================

  // A set wins over a clear in the same cycle. Events of a snapshot that is
  // captured while presetn is asserted are dropped.
  assign event_clear     = (write_access && (paddr == ADDRESS_EVENT)) ? pwdata[EVENT_BITS-1:0] : '0;
  assign event_set       = capture ? snapshot_events : '0;
  assign event_next      = (event_flags & ~event_clear) | event_set;
  assign irq_enable_next = (write_access && (paddr == ADDRESS_IRQ_ENABLE)) ? pwdata[EVENT_BITS-1:0] : irq_enable;

  logic irq_register;

  always_ff @(posedge pclk) begin
    if (rst) begin
      event_flags  <= '0;
      irq_enable   <= '0;
      irq_register <= 1'b0;
    end else begin
      event_flags  <= event_next;
      irq_enable   <= irq_enable_next;
      irq_register <= |(event_next & irq_enable_next);
    end
  end

  assign irq = irq_register && !rst;

endmodule
