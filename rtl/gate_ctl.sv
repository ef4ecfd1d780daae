module gate_ctl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write_req,
  input  logic        outstanding,
  input  logic        search_busy,
  input  logic [3:0]  part_idle,
  input  logic        merge_idle,
  input  logic        open_req,
  input  logic [15:0] smp_index,

  output logic [3:0]  gclk_part,
  output logic        gclk_hist,
  output logic        gates_open,
  output logic [15:0] gate_close_index
);
endmodule
