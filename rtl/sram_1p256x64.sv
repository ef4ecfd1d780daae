module sram_1p256x64 (
  input  logic        clk,
  input  logic        en,
  input  logic        wr,
  input  logic [7:0]  addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data
);
endmodule
