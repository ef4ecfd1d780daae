// The partition against its copy with chan_made[7] stuck at 1 in the log's take
module part_line58_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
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
  input  logic        rec_ready,
  input  logic        reg_req,
  input  logic [11:0] reg_addr,

  // Read data of both copies' log memory, connected in the proof script
  input  logic [63:0] log_read_data
);

  // Outputs of both copies
  logic [7:0]  scan_out [2];
  logic [63:0] rec_data [2];
  logic        rec_valid [2];
  logic [7:0]  lost [2];
  logic        idle [2];
  logic [15:0] reg_rdata [2];
  logic        reg_ack [2];

  rwv_part u_original (
    .clk, .rst_n, .scan_mode, .scan_en, .scan_in, .scan_out (scan_out[0]),
    .cfg_step_in, .cfg_step_x, .cfg_thr_e, .cfg_thr_x, .cfg_loss_count,
    .smp_data, .smp_valid, .smp_pos, .trk_acq, .trk_unver, .flush, .kb_bit, .kb_qual, .kb_adv,
    .rec_data (rec_data[0]), .rec_valid (rec_valid[0]), .rec_ready, .lost (lost[0]), .idle (idle[0]),
    .reg_req, .reg_addr, .reg_rdata (reg_rdata[0]), .reg_ack (reg_ack[0])
  );

  rwv_part_mutant u_mutant (
    .clk, .rst_n, .scan_mode, .scan_en, .scan_in, .scan_out (scan_out[1]),
    .cfg_step_in, .cfg_step_x, .cfg_thr_e, .cfg_thr_x, .cfg_loss_count,
    .smp_data, .smp_valid, .smp_pos, .trk_acq, .trk_unver, .flush, .kb_bit, .kb_qual, .kb_adv,
    .rec_data (rec_data[1]), .rec_valid (rec_valid[1]), .rec_ready, .lost (lost[1]), .idle (idle[1]),
    .reg_req, .reg_addr, .reg_rdata (reg_rdata[1]), .reg_ack (reg_ack[1])
  );

  // Power-up reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Ports
  always_comb begin
    assert (scan_out[0] == scan_out[1]);
    assert (rec_data[0] == rec_data[1]);
    assert (rec_valid[0] == rec_valid[1]);
    assert (lost[0] == lost[1]);
    assert (idle[0] == idle[1]);
    assert (reg_rdata[0] == reg_rdata[1]);
    assert (reg_ack[0] == reg_ack[1]);
  end

  // Log memory commands. The memory's read data is cut, which holds only while both copies give
  // it the same commands.
  always_comb begin
    assert (u_original.u_log.mem_en == u_mutant.u_log.mem_en);
    assert (u_original.u_log.mem_wr == u_mutant.u_log.mem_wr);
    assert (u_original.u_log.mem_addr == u_mutant.u_log.mem_addr);
    if (u_original.u_log.mem_wr) begin
      assert (u_original.u_log.mem_wdata == u_mutant.u_log.mem_wdata);
    end
  end

  // Every other register agrees in both copies. The list is made from the elaborated partition
  // and leaves out chan_take and mem_wdata.
  always_comb begin
    if (started) begin
      `include "registers.svh"
    end
  end

  // The take differs only in channel 7 and only while no channel holds a record
  always_comb begin
    assert (u_original.chan_take[6:0] == u_mutant.chan_take[6:0]);
    if (u_original.chan_take[7] != u_mutant.chan_take[7]) begin
      assert (u_original.chan_full == '0);
    end
  end

endmodule
