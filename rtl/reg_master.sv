module reg_master (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        core_req,
  input  logic [15:0] core_addr,
  input  logic        core_write,
  output logic        core_ack,
  output logic [15:0] core_rdata,
  output logic [1:0]  core_resp,

  output logic        open_req,
  input  logic        gates_open,

  input  logic        cfg_valid,
  input  logic        outstanding,
  input  logic        search_busy,
  input  logic [15:0] gate_close_index,

  output logic [3:0]  part_req,
  output logic [11:0] part_addr,
  input  logic [63:0] part_rdata,
  input  logic [3:0]  part_ack,

  output logic        corr_req,
  output logic [5:0]  corr_addr,
  input  logic [15:0] corr_rdata,
  input  logic        corr_ack
);
endmodule
