// ============================================================================
// lane_top.sv  One lane with free inputs for the read proof
// ============================================================================

module lane_top (
    input  logic        clk,
    input  logic        rst_in,
    input  logic        stall_in,
    input  logic        hub_valid_in,
    input  logic [31:0] hub_entry,
    input  logic [1:0]  hub_pass,
    input  logic        hub_conj,
    input  logic        hub_row_start,
    input  logic        hub_row_end,
    input  logic        hub_first,
    input  logic [6:0]  hub_read_addr,
    input  logic [5:0]  hub_out_index,
    input  logic        load_write,
    input  logic [5:0]  load_index,
    input  logic [35:0] load_data,
    input  logic        emit_read,
    input  logic [5:0]  emit_index,
    output logic [63:0] emit_data
);
  // Control inputs change only after a rising clk edge, as the flops that
  // drive them in the block do
  logic rst;
  logic stall;
  logic hub_valid;
  always_ff @(posedge clk) begin
    rst       <= rst_in;
    stall     <= stall_in;
    hub_valid <= hub_valid_in;
  end
  m2l_lane dut (
      .clk(clk), .rst(rst), .scan_en(1'b0), .stall(stall),
      .hub_valid(hub_valid), .hub_entry(hub_entry), .hub_pass(hub_pass), .hub_conj(hub_conj),
      .hub_row_start(hub_row_start), .hub_row_end(hub_row_end), .hub_first(hub_first),
      .hub_read_addr(hub_read_addr), .hub_out_index(hub_out_index),
      .load_write(load_write), .load_index(load_index), .load_data(load_data),
      .emit_read(emit_read), .emit_index(emit_index), .emit_data(emit_data));
endmodule
