// Ometepe-RWV top level
//
// The history banks, the correlator and the port registers stream each track's known bits and the
// samples to the four partitions, whose records the merger turns into the grading stream. Bank k
// holds tracks 4k to 4k+3 and stands in column k / 2 above partition k / 2, so partition p takes the
// known bits of its eight tracks from banks 2p and 2p+1, straight down, and those of tracks 8p-1 and
// 8p+8 from the neighbouring columns. The missing neighbours of tracks 0 and 31 enter as 0. The window
// advance is v(E-4), which the write port already holds after edge E-1, so all partitions share it.
// The correlator in the middle of the die reaches the banks over a narrow delay bus, and their answers
// come back on two read chains, banks 0 to 3 from the west and banks 7 to 4 from the east.
module rwv_top
  import rwv_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   clk_ring,
  input  logic                   rst_core_n,
  input  logic                   rst_ring_n,

  input  logic [255:0]           rd_sample,
  input  logic                   rd_valid,

  input  logic [31:0]            wr_bit,
  input  logic                   wr_valid,
  input  logic                   wr_gate,

  output logic [63:0]            grade_data,
  output logic                   grade_valid,
  input  logic                   grade_ready,

  input  logic [15:0]            ring_in_data,
  input  logic                   ring_in_valid,
  input  logic                   ring_in_first,
  output logic [15:0]            ring_out_data,
  output logic                   ring_out_valid,
  output logic                   ring_out_first,

  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets
  logic               rst_core_sync_n;
  logic               rst_ring_sync_n;

  // configuration
  logic               cfg_valid;
  logic [31:0]        cfg_track_en;
  logic [2:0]         cfg_step_in;
  logic [2:0]         cfg_step_x;
  logic [15:0]        cfg_thr_e;
  logic [15:0]        cfg_thr_x;
  logic [11:0]        cfg_win_lo;
  logic [11:0]        cfg_win_hi;
  logic [3:0]         cfg_acq_len;
  logic [15:0]        cfg_floor;
  logic [15:0]        cfg_margin;
  logic [3:0]         cfg_retry;
  logic [3:0]         cfg_loss_count;
  logic [31:0]        reacq;

  // register access
  logic               core_req;
  logic [15:0]        core_addr;
  logic               core_write;
  logic               core_ack;
  logic [15:0]        core_rdata;
  logic [1:0]         core_resp;
  logic               open_req;
  logic [3:0]         part_req;
  logic [11:0]        part_addr;
  logic [63:0]        part_rdata;
  logic [3:0]         part_ack;
  logic               corr_req;
  logic [5:0]         corr_addr;
  logic [15:0]        corr_rdata;
  logic               corr_ack;

  // clock gates
  logic [3:0]         gclk_part;
  logic               gclk_hist;
  logic               gates_open;
  logic [15:0]        gate_close_index;
  logic [3:0]         part_idle;
  logic               merge_idle;
  logic [15:0]        rewrite_count;

  // write side
  logic [31:0]        bit_q;
  logic               valid_q;
  logic               gate_q;
  logic [3:1]         valid_late;
  logic [11:0]        bit_index;
  logic [5:0]         index_late;
  logic [3:0][11:0]   enter_delay;
  logic [3:0][12:0]   leave_delay;
  logic [GAP_PLACES-1:0][11:0] gap_enter;
  logic [GAP_PLACES-1:0][11:0] gap_leave;
  logic [3:0]         range_valid;
  logic [2:0]         range_head;
  logic [2:0]         range_tail;
  logic               merge_q;
  logic               retire_q;
  logic               outstanding;

  // read side
  logic [255:0]       smp_data;
  logic               smp_valid;
  logic [15:0]        smp_index;
  logic [3:0][9:0]    smp_pos;
  logic [31:0]        trk_acq;
  logic [31:0]        trk_unver;
  logic               flush;
  logic [7:0]         corr_sample;

  // correlator and banks
  logic [4:0]         corr_track;
  logic [4:0]         slot;
  logic [7:0]         bank_rd_en;
  logic [8:0]         bank_rd_addr;
  logic [7:0][31:0]   read_chain;
  logic [31:0]        acquired;
  logic               delay_valid;
  logic               delay_load;
  logic               delay_read;
  logic [4:0]         delay_track;
  logic [11:0]        delay_value;
  logic [2:0]         load_range;
  logic               load_inside;
  logic               search_busy;
  logic               settling;
  logic [31:0]        track_kb_bit;
  logic [31:0]        track_kb_qual;

  // partitions and merger
  logic [255:0]       rec_data;
  logic [3:0]         rec_valid;
  logic [3:0]         rec_ready;
  logic [31:0]        lost;

  // The top's own chains, above the partitions' 32, are stitched in the layout, so their RTL ports carry nothing.
  logic               unused_scan;

  assign unused_scan = ^scan_in[SCAN_CHAINS-1:PARTS*PART_CHAINS];
  assign scan_out[SCAN_CHAINS-1:PARTS*PART_CHAINS] = '0;

  // reset synchronizers
  rst_sync u_rst_core_sync (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .scan_mode   (scan_mode),
    .rst_n       (rst_core_sync_n)
  );

  rst_sync u_rst_ring_sync (
    .clk         (clk_ring),
    .rst_async_n (rst_ring_n),
    .scan_mode   (scan_mode),
    .rst_n       (rst_ring_sync_n)
  );

  // register ring and core-side register access
  ring_node u_ring_node (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_sync_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_sync_n),
    .cfg_valid      (cfg_valid),
    .cfg_track_en   (cfg_track_en),
    .cfg_step_in    (cfg_step_in),
    .cfg_step_x     (cfg_step_x),
    .cfg_thr_e      (cfg_thr_e),
    .cfg_thr_x      (cfg_thr_x),
    .cfg_win_lo     (cfg_win_lo),
    .cfg_win_hi     (cfg_win_hi),
    .cfg_acq_len    (cfg_acq_len),
    .cfg_floor      (cfg_floor),
    .cfg_margin     (cfg_margin),
    .cfg_retry      (cfg_retry),
    .cfg_loss_count (cfg_loss_count),
    .reacq          (reacq),
    .core_req       (core_req),
    .core_addr      (core_addr),
    .core_write     (core_write),
    .core_ack       (core_ack),
    .core_rdata     (core_rdata),
    .core_resp      (core_resp)
  );

  reg_master u_reg_master (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .core_req         (core_req),
    .core_addr        (core_addr),
    .core_write       (core_write),
    .core_ack         (core_ack),
    .core_rdata       (core_rdata),
    .core_resp        (core_resp),
    .open_req         (open_req),
    .gates_open       (gates_open),
    .cfg_valid        (cfg_valid),
    .outstanding      (outstanding),
    .search_busy      (search_busy),
    .gate_close_index (gate_close_index),
    .rewrite_count    (rewrite_count),
    .part_req         (part_req),
    .part_addr        (part_addr),
    .part_rdata       (part_rdata),
    .part_ack         (part_ack),
    .corr_req         (corr_req),
    .corr_addr        (corr_addr),
    .corr_rdata       (corr_rdata),
    .corr_ack         (corr_ack)
  );

  // clock gates
  gate_ctl u_gate_ctl (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .scan_en          (scan_en),
    .write_req        (gate_q),
    .outstanding      (outstanding),
    .search_busy      (search_busy),
    .part_idle        (part_idle),
    .merge_idle       (merge_idle),
    .open_req         (open_req),
    .smp_index        (smp_index),
    .gclk_part        (gclk_part),
    .gclk_hist        (gclk_hist),
    .gates_open       (gates_open),
    .gate_close_index (gate_close_index)
  );

  // port registers
  wr_port u_wr_port (
    .clk         (clk_core),
    .rst_n       (rst_core_sync_n),
    .wr_bit      (wr_bit),
    .wr_valid    (wr_valid),
    .wr_gate     (wr_gate),
    .bit_q       (bit_q),
    .valid_q     (valid_q),
    .gate_q      (gate_q),
    .valid_late  (valid_late),
    .bit_index   (bit_index),
    .index_late  (index_late),
    .enter_delay (enter_delay),
    .leave_delay (leave_delay),
    .gap_enter   (gap_enter),
    .gap_leave   (gap_leave),
    .range_valid (range_valid),
    .range_head  (range_head),
    .range_tail  (range_tail),
    .merge_q     (merge_q),
    .retire_q    (retire_q),
    .outstanding (outstanding)
  );

  rd_port u_rd_port (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .rd_sample     (rd_sample),
    .rd_valid      (rd_valid),
    .acquired      (acquired),
    .track_enabled (cfg_track_en),
    .outstanding   (outstanding),
    .retire_q      (retire_q),
    .corr_track    (corr_track),
    .settling      (settling),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .smp_index     (smp_index),
    .smp_pos       (smp_pos),
    .trk_acq       (trk_acq),
    .trk_unver     (trk_unver),
    .flush         (flush),
    .corr_sample   (corr_sample)
  );

  // correlator
  corr u_corr (
    .clk           (gclk_hist),
    .clk_free      (clk_core),
    .rst_n         (rst_core_sync_n),
    .track_enabled (cfg_track_en),
    .cfg_win_lo    (cfg_win_lo),
    .cfg_win_hi    (cfg_win_hi),
    .cfg_acq_len   (cfg_acq_len),
    .cfg_floor     (cfg_floor),
    .cfg_margin    (cfg_margin),
    .cfg_retry     (cfg_retry),
    .reacq         (reacq),
    .lost          (lost),
    .bit_index     (bit_index),
    .valid_late    (valid_late),
    .outstanding   (outstanding),
    .enter_delay   (enter_delay),
    .leave_delay   (leave_delay),
    .gap_enter     (gap_enter),
    .gap_leave     (gap_leave),
    .range_valid   (range_valid),
    .range_head    (range_head),
    .smp_valid     (smp_valid),
    .smp_index     (smp_index),
    .corr_sample   (corr_sample),
    .corr_track    (corr_track),
    .slot          (slot),
    .bank_rd_en    (bank_rd_en),
    .bank_rd_addr  (bank_rd_addr),
    .read_west     (read_chain[3]),
    .read_east     (read_chain[4]),
    .acquired      (acquired),
    .delay_valid   (delay_valid),
    .delay_load    (delay_load),
    .delay_read    (delay_read),
    .delay_track   (delay_track),
    .delay_value   (delay_value),
    .load_range    (load_range),
    .load_inside   (load_inside),
    .search_busy   (search_busy),
    .settling      (settling),
    .corr_req      (corr_req),
    .corr_addr     (corr_addr),
    .corr_rdata    (corr_rdata),
    .corr_ack      (corr_ack)
  );

  // history banks, two per column, with the read chains running towards the correlator
  hist_bank #(
    .BANK (0)
  ) u_bank0 (
    .clk          (gclk_hist),
    .rst_n        (rst_core_sync_n),
    .bit_q        (bit_q[3:0]),
    .valid_q      (valid_q),
    .bit_index    (bit_index),
    .index_late   (index_late),
    .enter_delay  (enter_delay),
    .leave_delay  (leave_delay),
    .range_tail   (range_tail),
    .merge_q      (merge_q),
    .acquired     (acquired[3:0]),
    .delay_valid  (delay_valid),
    .delay_load   (delay_load),
    .delay_read   (delay_read),
    .delay_track  (delay_track),
    .delay_value  (delay_value),
    .load_range   (load_range),
    .load_inside  (load_inside),
    .gates_open   (gates_open),
    .slot         (slot),
    .corr_rd_en   (bank_rd_en[0]),
    .corr_rd_addr (bank_rd_addr),
    .read_in      ('0),
    .read_out     (read_chain[0]),
    .kb_bit       (track_kb_bit[3:0]),
    .kb_qual      (track_kb_qual[3:0])
  );

  hist_bank #(
    .BANK (1)
  ) u_bank1 (
    .clk          (gclk_hist),
    .rst_n        (rst_core_sync_n),
    .bit_q        (bit_q[7:4]),
    .valid_q      (valid_q),
    .bit_index    (bit_index),
    .index_late   (index_late),
    .enter_delay  (enter_delay),
    .leave_delay  (leave_delay),
    .range_tail   (range_tail),
    .merge_q      (merge_q),
    .acquired     (acquired[7:4]),
    .delay_valid  (delay_valid),
    .delay_load   (delay_load),
    .delay_read   (delay_read),
    .delay_track  (delay_track),
    .delay_value  (delay_value),
    .load_range   (load_range),
    .load_inside  (load_inside),
    .gates_open   (gates_open),
    .slot         (slot),
    .corr_rd_en   (bank_rd_en[1]),
    .corr_rd_addr (bank_rd_addr),
    .read_in      (read_chain[0]),
    .read_out     (read_chain[1]),
    .kb_bit       (track_kb_bit[7:4]),
    .kb_qual      (track_kb_qual[7:4])
  );

  hist_bank #(
    .BANK (2)
  ) u_bank2 (
    .clk          (gclk_hist),
    .rst_n        (rst_core_sync_n),
    .bit_q        (bit_q[11:8]),
    .valid_q      (valid_q),
    .bit_index    (bit_index),
    .index_late   (index_late),
    .enter_delay  (enter_delay),
    .leave_delay  (leave_delay),
    .range_tail   (range_tail),
    .merge_q      (merge_q),
    .acquired     (acquired[11:8]),
    .delay_valid  (delay_valid),
    .delay_load   (delay_load),
    .delay_read   (delay_read),
    .delay_track  (delay_track),
    .delay_value  (delay_value),
    .load_range   (load_range),
    .load_inside  (load_inside),
    .gates_open   (gates_open),
    .slot         (slot),
    .corr_rd_en   (bank_rd_en[2]),
    .corr_rd_addr (bank_rd_addr),
    .read_in      (read_chain[1]),
    .read_out     (read_chain[2]),
    .kb_bit       (track_kb_bit[11:8]),
    .kb_qual      (track_kb_qual[11:8])
  );

  hist_bank #(
    .BANK (3)
  ) u_bank3 (
    .clk          (gclk_hist),
    .rst_n        (rst_core_sync_n),
    .bit_q        (bit_q[15:12]),
    .valid_q      (valid_q),
    .bit_index    (bit_index),
    .index_late   (index_late),
    .enter_delay  (enter_delay),
    .leave_delay  (leave_delay),
    .range_tail   (range_tail),
    .merge_q      (merge_q),
    .acquired     (acquired[15:12]),
    .delay_valid  (delay_valid),
    .delay_load   (delay_load),
    .delay_read   (delay_read),
    .delay_track  (delay_track),
    .delay_value  (delay_value),
    .load_range   (load_range),
    .load_inside  (load_inside),
    .gates_open   (gates_open),
    .slot         (slot),
    .corr_rd_en   (bank_rd_en[3]),
    .corr_rd_addr (bank_rd_addr),
    .read_in      (read_chain[2]),
    .read_out     (read_chain[3]),
    .kb_bit       (track_kb_bit[15:12]),
    .kb_qual      (track_kb_qual[15:12])
  );

  hist_bank #(
    .BANK (4)
  ) u_bank4 (
    .clk          (gclk_hist),
    .rst_n        (rst_core_sync_n),
    .bit_q        (bit_q[19:16]),
    .valid_q      (valid_q),
    .bit_index    (bit_index),
    .index_late   (index_late),
    .enter_delay  (enter_delay),
    .leave_delay  (leave_delay),
    .range_tail   (range_tail),
    .merge_q      (merge_q),
    .acquired     (acquired[19:16]),
    .delay_valid  (delay_valid),
    .delay_load   (delay_load),
    .delay_read   (delay_read),
    .delay_track  (delay_track),
    .delay_value  (delay_value),
    .load_range   (load_range),
    .load_inside  (load_inside),
    .gates_open   (gates_open),
    .slot         (slot),
    .corr_rd_en   (bank_rd_en[4]),
    .corr_rd_addr (bank_rd_addr),
    .read_in      (read_chain[5]),
    .read_out     (read_chain[4]),
    .kb_bit       (track_kb_bit[19:16]),
    .kb_qual      (track_kb_qual[19:16])
  );

  hist_bank #(
    .BANK (5)
  ) u_bank5 (
    .clk          (gclk_hist),
    .rst_n        (rst_core_sync_n),
    .bit_q        (bit_q[23:20]),
    .valid_q      (valid_q),
    .bit_index    (bit_index),
    .index_late   (index_late),
    .enter_delay  (enter_delay),
    .leave_delay  (leave_delay),
    .range_tail   (range_tail),
    .merge_q      (merge_q),
    .acquired     (acquired[23:20]),
    .delay_valid  (delay_valid),
    .delay_load   (delay_load),
    .delay_read   (delay_read),
    .delay_track  (delay_track),
    .delay_value  (delay_value),
    .load_range   (load_range),
    .load_inside  (load_inside),
    .gates_open   (gates_open),
    .slot         (slot),
    .corr_rd_en   (bank_rd_en[5]),
    .corr_rd_addr (bank_rd_addr),
    .read_in      (read_chain[6]),
    .read_out     (read_chain[5]),
    .kb_bit       (track_kb_bit[23:20]),
    .kb_qual      (track_kb_qual[23:20])
  );

  hist_bank #(
    .BANK (6)
  ) u_bank6 (
    .clk          (gclk_hist),
    .rst_n        (rst_core_sync_n),
    .bit_q        (bit_q[27:24]),
    .valid_q      (valid_q),
    .bit_index    (bit_index),
    .index_late   (index_late),
    .enter_delay  (enter_delay),
    .leave_delay  (leave_delay),
    .range_tail   (range_tail),
    .merge_q      (merge_q),
    .acquired     (acquired[27:24]),
    .delay_valid  (delay_valid),
    .delay_load   (delay_load),
    .delay_read   (delay_read),
    .delay_track  (delay_track),
    .delay_value  (delay_value),
    .load_range   (load_range),
    .load_inside  (load_inside),
    .gates_open   (gates_open),
    .slot         (slot),
    .corr_rd_en   (bank_rd_en[6]),
    .corr_rd_addr (bank_rd_addr),
    .read_in      (read_chain[7]),
    .read_out     (read_chain[6]),
    .kb_bit       (track_kb_bit[27:24]),
    .kb_qual      (track_kb_qual[27:24])
  );

  hist_bank #(
    .BANK (7)
  ) u_bank7 (
    .clk          (gclk_hist),
    .rst_n        (rst_core_sync_n),
    .bit_q        (bit_q[31:28]),
    .valid_q      (valid_q),
    .bit_index    (bit_index),
    .index_late   (index_late),
    .enter_delay  (enter_delay),
    .leave_delay  (leave_delay),
    .range_tail   (range_tail),
    .merge_q      (merge_q),
    .acquired     (acquired[31:28]),
    .delay_valid  (delay_valid),
    .delay_load   (delay_load),
    .delay_read   (delay_read),
    .delay_track  (delay_track),
    .delay_value  (delay_value),
    .load_range   (load_range),
    .load_inside  (load_inside),
    .gates_open   (gates_open),
    .slot         (slot),
    .corr_rd_en   (bank_rd_en[7]),
    .corr_rd_addr (bank_rd_addr),
    .read_in      ('0),
    .read_out     (read_chain[7]),
    .kb_bit       (track_kb_bit[31:28]),
    .kb_qual      (track_kb_qual[31:28])
  );

  // partitions west to east, known-bit entry 0 being track 8p-1 and entry 9 track 8p+8
  rwv_part u_part0 (
    .clk            (gclk_part[0]),
    .rst_n          (rst_core_sync_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:0]),
    .scan_out       (scan_out[7:0]),
    .cfg_step_in    (cfg_step_in),
    .cfg_step_x     (cfg_step_x),
    .cfg_thr_e      (cfg_thr_e),
    .cfg_thr_x      (cfg_thr_x),
    .cfg_loss_count (cfg_loss_count),
    .smp_data       (smp_data[63:0]),
    .smp_valid      (smp_valid),
    .smp_pos        (smp_pos[0]),
    .trk_acq        (trk_acq[7:0]),
    .trk_unver      (trk_unver[7:0]),
    .flush          (flush),
    .kb_bit         ({track_kb_bit[8], track_kb_bit[7:0], 1'b0}),
    .kb_qual        ({track_kb_qual[8], track_kb_qual[7:0], 1'b0}),
    .kb_adv         (valid_late[3]),
    .rec_data       (rec_data[63:0]),
    .rec_valid      (rec_valid[0]),
    .rec_ready      (rec_ready[0]),
    .lost           (lost[7:0]),
    .idle           (part_idle[0]),
    .reg_req        (part_req[0]),
    .reg_addr       (part_addr),
    .reg_rdata      (part_rdata[15:0]),
    .reg_ack        (part_ack[0])
  );

  rwv_part u_part1 (
    .clk            (gclk_part[1]),
    .rst_n          (rst_core_sync_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8]),
    .cfg_step_in    (cfg_step_in),
    .cfg_step_x     (cfg_step_x),
    .cfg_thr_e      (cfg_thr_e),
    .cfg_thr_x      (cfg_thr_x),
    .cfg_loss_count (cfg_loss_count),
    .smp_data       (smp_data[127:64]),
    .smp_valid      (smp_valid),
    .smp_pos        (smp_pos[1]),
    .trk_acq        (trk_acq[15:8]),
    .trk_unver      (trk_unver[15:8]),
    .flush          (flush),
    .kb_bit         ({track_kb_bit[16], track_kb_bit[15:8], track_kb_bit[7]}),
    .kb_qual        ({track_kb_qual[16], track_kb_qual[15:8], track_kb_qual[7]}),
    .kb_adv         (valid_late[3]),
    .rec_data       (rec_data[127:64]),
    .rec_valid      (rec_valid[1]),
    .rec_ready      (rec_ready[1]),
    .lost           (lost[15:8]),
    .idle           (part_idle[1]),
    .reg_req        (part_req[1]),
    .reg_addr       (part_addr),
    .reg_rdata      (part_rdata[31:16]),
    .reg_ack        (part_ack[1])
  );

  rwv_part u_part2 (
    .clk            (gclk_part[2]),
    .rst_n          (rst_core_sync_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16]),
    .cfg_step_in    (cfg_step_in),
    .cfg_step_x     (cfg_step_x),
    .cfg_thr_e      (cfg_thr_e),
    .cfg_thr_x      (cfg_thr_x),
    .cfg_loss_count (cfg_loss_count),
    .smp_data       (smp_data[191:128]),
    .smp_valid      (smp_valid),
    .smp_pos        (smp_pos[2]),
    .trk_acq        (trk_acq[23:16]),
    .trk_unver      (trk_unver[23:16]),
    .flush          (flush),
    .kb_bit         ({track_kb_bit[24], track_kb_bit[23:16], track_kb_bit[15]}),
    .kb_qual        ({track_kb_qual[24], track_kb_qual[23:16], track_kb_qual[15]}),
    .kb_adv         (valid_late[3]),
    .rec_data       (rec_data[191:128]),
    .rec_valid      (rec_valid[2]),
    .rec_ready      (rec_ready[2]),
    .lost           (lost[23:16]),
    .idle           (part_idle[2]),
    .reg_req        (part_req[2]),
    .reg_addr       (part_addr),
    .reg_rdata      (part_rdata[47:32]),
    .reg_ack        (part_ack[2])
  );

  rwv_part u_part3 (
    .clk            (gclk_part[3]),
    .rst_n          (rst_core_sync_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24]),
    .cfg_step_in    (cfg_step_in),
    .cfg_step_x     (cfg_step_x),
    .cfg_thr_e      (cfg_thr_e),
    .cfg_thr_x      (cfg_thr_x),
    .cfg_loss_count (cfg_loss_count),
    .smp_data       (smp_data[255:192]),
    .smp_valid      (smp_valid),
    .smp_pos        (smp_pos[3]),
    .trk_acq        (trk_acq[31:24]),
    .trk_unver      (trk_unver[31:24]),
    .flush          (flush),
    .kb_bit         ({1'b0, track_kb_bit[31:24], track_kb_bit[23]}),
    .kb_qual        ({1'b0, track_kb_qual[31:24], track_kb_qual[23]}),
    .kb_adv         (valid_late[3]),
    .rec_data       (rec_data[255:192]),
    .rec_valid      (rec_valid[3]),
    .rec_ready      (rec_ready[3]),
    .lost           (lost[31:24]),
    .idle           (part_idle[3]),
    .reg_req        (part_req[3]),
    .reg_addr       (part_addr),
    .reg_rdata      (part_rdata[63:48]),
    .reg_ack        (part_ack[3])
  );

  // record merger
  rec_merge u_rec_merge (
    .clk         (clk_core),
    .rst_n       (rst_core_sync_n),
    .rec_data    (rec_data),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .grade_data  (grade_data),
    .grade_valid (grade_valid),
    .grade_ready (grade_ready),
    .idle        (merge_idle),
    .rewrite_count (rewrite_count)
  );

endmodule
