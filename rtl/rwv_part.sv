// Partition of eight tracks with their known-bit windows, LMS channels and record log
module rwv_part
  import rwv_pkg::*;
(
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

  // Each window holds three entries more than its taps reach, so that the coefficient update
  // can look back by up to three advances.
  localparam int HALF = (IN_TAPS - 1) / 2;
  localparam int OWN_DEPTH = (3 - HALF + IN_TAPS > 5 ? 3 - HALF + IN_TAPS : 5) + 3;
  localparam int EDGE_DEPTH = 8;
  localparam int WINDOWS = PART_TRACKS + 2;

  // Scan chains are stitched in the layout, so the scan ports have no function in the RTL.
  // Partition register addresses stay below 0x800.
  logic unused_inputs;

  assign unused_inputs = ^{scan_mode, scan_en, scan_in, reg_addr[11]};
  assign scan_out = '0;

  // Known-bit windows, entry 0 newest
  // The windows of tracks 8p-1 and 8p+8 only feed the cross-track taps of channels 0 and 7.
  logic [OWN_DEPTH-1:0] window_bit [WINDOWS];
  logic [OWN_DEPTH-1:0] window_qualifier [WINDOWS];

  for (genvar w = 0; w < WINDOWS; w++) begin : g_window
    localparam int DEPTH = (w == 0 || w == WINDOWS - 1) ? EDGE_DEPTH : OWN_DEPTH;

    logic [DEPTH-1:0] entry_bit;
    logic [DEPTH-1:0] entry_qualifier;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_bit <= '0;
        entry_qualifier <= '0;
      end else if (kb_adv) begin
        entry_bit <= {entry_bit[DEPTH-2:0], kb_bit[w]};
        entry_qualifier <= {entry_qualifier[DEPTH-2:0], kb_qual[w]};
      end
    end

    assign window_bit[w] = OWN_DEPTH'(entry_bit);
    assign window_qualifier[w] = OWN_DEPTH'(entry_qualifier);
  end

  // Flush, lookback and coefficient select, shared by the channels
  // A flush arrives one cycle after the last sample of the segment it closes, so it joins that
  // sample at c2 and reaches the channels' segment sums with it at c4. The lookback counts the
  // window advances of the last three edges, for the coefficient update of the sample in c2.
  logic flush_2;
  logic flush_3;
  logic flush_4;
  logic [1:0] advance_history;
  logic [1:0] lookback;
  logic [3:0] coef_sel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_2 <= 1'b0;
      flush_3 <= 1'b0;
      flush_4 <= 1'b0;
      advance_history <= '0;
      lookback <= '0;
    end else begin
      flush_2 <= flush;
      flush_3 <= flush_2;
      flush_4 <= flush_3;
      advance_history <= {advance_history[0], kb_adv};
      lookback <= 2'(kb_adv) + 2'(advance_history[0]) + 2'(advance_history[1]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_sel <= '0;
    end else if (reg_req) begin
      coef_sel <= reg_addr[3:0];
    end
  end

  // Channels
  logic [PART_TRACKS*REC_W-1:0] chan_rec;
  logic [PART_TRACKS-1:0] chan_full;
  logic [PART_TRACKS-1:0] chan_take;
  logic [PART_TRACKS-1:0] chan_made;
  logic [PART_TRACKS-1:0] chan_busy;
  logic [PART_TRACKS*COEF_W-1:0] coef_value;

  for (genvar i = 0; i < PART_TRACKS; i++) begin : g_chan
    lms_chan #(
      .CHANNEL (i)
    ) u_chan (
      .clk             (clk),
      .rst_n           (rst_n),
      .cfg_step_in     (cfg_step_in),
      .cfg_step_x      (cfg_step_x),
      .cfg_thr_e       (cfg_thr_e),
      .cfg_thr_x       (cfg_thr_x),
      .cfg_loss_count  (cfg_loss_count),
      .smp_data        (smp_data[8*i +: 8]),
      .smp_valid       (smp_valid),
      .smp_pos         (smp_pos),
      .trk_acq         (trk_acq[i]),
      .trk_unver       (trk_unver[i]),
      .flush_4         (flush_4),
      .kb_adv          (kb_adv),
      .lookback        (lookback),
      .own_bit         (window_bit[i+1][3-HALF +: IN_TAPS+3]),
      .own_qualifier   (window_qualifier[i+1][3-HALF +: IN_TAPS+3]),
      .left_bit        (window_bit[i][7:3]),
      .left_qualifier  (window_qualifier[i][7:3]),
      .right_bit       (window_bit[i+2][7:3]),
      .right_qualifier (window_qualifier[i+2][7:3]),
      .coef_sel        (coef_sel),
      .coef_value      (coef_value[i*COEF_W +: COEF_W]),
      .rec_data        (chan_rec[i*REC_W +: REC_W]),
      .rec_full        (chan_full[i]),
      .rec_take        (chan_take[i]),
      .rec_made        (chan_made[i]),
      .lost            (lost[i]),
      .busy            (chan_busy[i])
    );
  end

  // Record log
  rec_log u_log (
    .clk        (clk),
    .rst_n      (rst_n),
    .chan_rec   (chan_rec),
    .chan_full  (chan_full),
    .chan_take  (chan_take),
    .chan_made  (chan_made),
    .chan_busy  (chan_busy),
    .coef_value (coef_value),
    .rec_data   (rec_data),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .idle       (idle),
    .reg_req    (reg_req),
    .reg_addr   (reg_addr[10:0]),
    .reg_rdata  (reg_rdata),
    .reg_ack    (reg_ack)
  );

endmodule
