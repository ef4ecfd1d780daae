module rwv_part (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic [2:0]  cfg_step_in,
  input  logic [2:0]  cfg_step_x,
  input  logic [15:0] cfg_thr_e,
  input  logic [15:0] cfg_thr_x,
  input  logic [3:0]  cfg_loss_count,

  input  logic [63:0] smp_data,
  input  logic        smp_valid,
  input  logic [9:0]  smp_pos,
  input  logic [7:0]  trk_acq,
  input  logic [7:0]  trk_unver,
  input  logic        flush,

  input  logic [9:0]  kb_bit,
  input  logic [9:0]  kb_qual,
  input  logic        kb_adv,

  output logic [63:0] rec_data,
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [7:0]  lost,
  output logic        idle,

  input  logic        reg_req,
  input  logic [11:0] reg_addr,
  output logic [15:0] reg_rdata,
  output logic        reg_ack
);
endmodule
