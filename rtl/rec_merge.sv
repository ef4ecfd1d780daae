module rec_merge (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [255:0] rec_data,
  input  logic [3:0]   rec_valid,
  output logic [3:0]   rec_ready,

  output logic [63:0]  grade_data,
  output logic         grade_valid,
  input  logic         grade_ready,
  output logic         idle
);
endmodule
