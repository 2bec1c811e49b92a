// ============================================================================
// m2l_step_check.sv  Step start never meets the spine stall
// ============================================================================

module m2l_step_check (
    input logic clk,
    input logic rst,
    input logic step_start,
    input logic stall
);

  longint unsigned cycles_checked = 0;
  longint unsigned violations     = 0;

  // Sampled at each clk edge out of reset, before the edge's own updates
  always @(posedge clk) begin
    if (!rst) begin
      cycles_checked = cycles_checked + 1;
      if (step_start && stall) begin
        violations = violations + 1;
        $error("step start and stall both high at %0t", $time);
      end
    end
  end

  final begin
    $display("m2l_step_check: %0d clk cycles checked out of reset, %0d with step start and stall",
             cycles_checked, violations);
  end

endmodule

// Bound by module name, so it sits in every m2l_seq of an RTL build. The
// sign-off bench may not reach inside the design, so this file is built only
// by run.sh beside it, never into the sign-off bench or gate simulation.
bind m2l_seq m2l_step_check u_step_check (
    .clk       (clk),
    .rst       (rst),
    .step_start(step_start),
    .stall     (stall)
);
