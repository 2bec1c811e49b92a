// ============================================================================
// models.sv  Formal models of the clock gate and the macros
// ============================================================================

module ICGx1_ASAP7_75t_R (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);
  logic enable_latched;
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA || SE;
    end
  end
  assign GCLK = CLK && enable_latched;
endmodule

// Read data of every macro is free in every cycle
module fakeram_256x128 (
    input  logic         clk,
    output logic [127:0] rd_out,
    input  logic         we_in,
    input  logic         ce_in,
    input  logic [7:0]   addr_in,
    input  logic [127:0] wd_in
);
  (* anyseq *) logic [127:0] free_data;
  assign rd_out = free_data;
endmodule

module fakeregfile_128x64 (
    input  logic        rclk,
    input  logic        wclk,
    output logic [63:0] rdata_out,
    input  logic        wen_in,
    input  logic        ren_in,
    input  logic [6:0]  raddr_in,
    input  logic [6:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in
);
  (* anyseq *) logic [63:0] free_data;
  assign rdata_out = free_data;
endmodule

module fakeregfile_64x64 (
    input  logic        rclk,
    input  logic        wclk,
    output logic [63:0] rdata_out,
    input  logic        wen_in,
    input  logic        ren_in,
    input  logic [5:0]  raddr_in,
    input  logic [5:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in
);
  (* anyseq *) logic [63:0] free_data;
  assign rdata_out = free_data;
endmodule
