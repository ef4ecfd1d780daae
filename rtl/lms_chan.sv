// LMS channel of one track: prediction, residual, sign-error update and segment sums.
// The prediction for the sample captured at edge k is summed in the two cycles before the sample
// reaches the partition input, from the coefficients and windows as they stood after edge k-1.
// The residual's sign updates the coefficients at edge k+3. Squares and segment sums follow in
// two more stages, and a closing segment waits in the record register until the log takes it,
// while a segment that closes in the meantime is added into the waiting record.
module lms_chan
  import rwv_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [2:0]         cfg_step_in,
  input  logic [2:0]         cfg_step_x,
  input  logic [15:0]        cfg_thr_e,
  input  logic [15:0]        cfg_thr_x,
  input  logic [3:0]         cfg_loss_count,

  input  logic [7:0]         smp_data,
  input  logic               smp_valid,
  input  logic [9:0]         smp_pos,
  input  logic               trk_acq,
  input  logic               trk_unver,
  input  logic               flush_4,

  input  logic               kb_adv,
  input  logic [1:0]         lookback,
  input  logic [IN_TAPS+2:0] own_bit,
  input  logic [IN_TAPS+2:0] own_qualifier,
  input  logic [4:0]         left_bit,
  input  logic [4:0]         left_qualifier,
  input  logic [4:0]         right_bit,
  input  logic [4:0]         right_qualifier,

  input  logic [3:0]         coef_sel,
  output logic [COEF_W-1:0]  coef_value,

  output logic [REC_W-1:0]   rec_data,
  output logic               rec_full,
  input  logic               rec_take,
  output logic               rec_made,

  output logic               lost,
  output logic               busy
);

  localparam int TAPS = IN_TAPS + 4;
  localparam int HALF = (IN_TAPS - 1) / 2;
  localparam int IN_SUM_W = COEF_W + $clog2(IN_TAPS + 1);
  localparam int CROSS_SUM_W = COEF_W + 3;
  localparam int PREDICTION_W = (IN_SUM_W > CROSS_SUM_W ? IN_SUM_W : CROSS_SUM_W) + 1;
  localparam int ROUNDED_W = PREDICTION_W - 4;
  localparam int CROSS_Y_W = CROSS_SUM_W - 4;
  localparam int DIFFERENCE_W = ROUNDED_W + 1;
  localparam int COUNT_W = 11;
  localparam int ENERGY_W = 23;
  localparam int CROSS_W = 22;
  localparam int LIMIT_W = 26;
  localparam logic [9:0] LAST_POS = 10'((128 * CHANNEL + 1023) % 1024);
  localparam logic [2:0] TRACK = 3'(CHANNEL);

  // Coefficients, a[0..IN_TAPS-1] then b[0..3]
  logic signed [COEF_W-1:0] coef [TAPS];

  // Known values of the windows as they stand
  logic [TAPS-1:0] known_nonzero;
  logic [TAPS-1:0] known_negative;

  assign known_nonzero = {right_qualifier[1:0], left_qualifier[1:0], own_qualifier[IN_TAPS-1:0]};
  assign known_negative = known_nonzero & ~{right_bit[1:0], left_bit[1:0], own_bit[IN_TAPS-1:0]};

  // Prediction terms in ones' complement, with the negated terms counted for the carry in
  logic signed [COEF_W-1:0] term [TAPS];

  always_comb begin
    for (int j = 0; j < TAPS; j++) begin
      term[j] = {COEF_W{known_nonzero[j]}} & (coef[j] ^ {COEF_W{known_negative[j]}});
    end
  end

  // In-track and cross-track partial sums
  logic signed [IN_SUM_W-1:0] in_sum_next;
  logic signed [CROSS_SUM_W-1:0] cross_sum_next;

  always_comb begin
    in_sum_next = '0;
    for (int j = 0; j < IN_TAPS; j++) begin
      in_sum_next = in_sum_next + IN_SUM_W'(term[j]) + IN_SUM_W'(known_negative[j]);
    end
  end

  always_comb begin
    cross_sum_next = '0;
    for (int j = IN_TAPS; j < TAPS; j++) begin
      cross_sum_next = cross_sum_next + CROSS_SUM_W'(term[j]) + CROSS_SUM_W'(known_negative[j]);
    end
  end

  // Prediction, first half
  logic signed [IN_SUM_W-1:0] in_sum;
  logic signed [CROSS_SUM_W-1:0] cross_sum;
  logic centre_a;
  logic end_write_a;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_sum <= '0;
      cross_sum <= '0;
      centre_a <= 1'b0;
      end_write_a <= 1'b0;
    end else begin
      in_sum <= in_sum_next;
      cross_sum <= cross_sum_next;
      centre_a <= own_qualifier[HALF];
      end_write_a <= kb_adv & own_qualifier[HALF] & ~own_qualifier[HALF-1];
    end
  end

  // Rounded prediction and cross-track part
  logic signed [PREDICTION_W-1:0] prediction_round;
  logic signed [CROSS_SUM_W-1:0] cross_round;
  logic signed [ROUNDED_W-1:0] prediction_next;
  logic signed [CROSS_Y_W-1:0] cross_full;
  logic signed [6:0] cross_next;

  assign prediction_round = PREDICTION_W'(in_sum) + PREDICTION_W'(cross_sum) + PREDICTION_W'(8);
  assign cross_round = cross_sum + CROSS_SUM_W'(8);
  assign prediction_next = ROUNDED_W'(prediction_round >>> 4);
  assign cross_full = CROSS_Y_W'(cross_round >>> 4);

  always_comb begin
    if (cross_full > CROSS_Y_W'(63)) begin
      cross_next = 7'sd63;
    end else if (cross_full < -CROSS_Y_W'(63)) begin
      cross_next = -7'sd63;
    end else begin
      cross_next = 7'(cross_full);
    end
  end

  // Stage c1, sample at the partition input
  logic signed [7:0] sample_1;
  logic signed [ROUNDED_W-1:0] prediction_1;
  logic signed [6:0] cross_1;
  logic qualified_1;
  logic unverified_1;
  logic acquired_1;
  logic closing_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_1 <= '0;
      prediction_1 <= '0;
      cross_1 <= '0;
      qualified_1 <= 1'b0;
      unverified_1 <= 1'b0;
      acquired_1 <= 1'b0;
      closing_1 <= 1'b0;
    end else begin
      sample_1 <= smp_data;
      prediction_1 <= prediction_next;
      cross_1 <= cross_next;
      qualified_1 <= smp_valid & centre_a;
      unverified_1 <= smp_valid & trk_unver;
      acquired_1 <= trk_acq;
      closing_1 <= (smp_valid & (smp_pos == LAST_POS)) | end_write_a;
    end
  end

  // Residual, saturated to +-127
  logic signed [DIFFERENCE_W-1:0] difference;
  logic signed [7:0] residual_next;

  assign difference = DIFFERENCE_W'(sample_1) - DIFFERENCE_W'(prediction_1);

  always_comb begin
    if (difference > DIFFERENCE_W'(127)) begin
      residual_next = 8'sd127;
    end else if (difference < -DIFFERENCE_W'(127)) begin
      residual_next = -8'sd127;
    end else begin
      residual_next = 8'(difference);
    end
  end

  // Stage c2
  logic signed [7:0] residual_2;
  logic signed [6:0] cross_2;
  logic qualified_2;
  logic unverified_2;
  logic acquired_2;
  logic closing_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_2 <= '0;
      cross_2 <= '0;
      qualified_2 <= 1'b0;
      unverified_2 <= 1'b0;
      acquired_2 <= 1'b0;
      closing_2 <= 1'b0;
    end else begin
      residual_2 <= residual_next;
      cross_2 <= cross_1;
      qualified_2 <= qualified_1;
      unverified_2 <= unverified_1;
      acquired_2 <= acquired_1;
      closing_2 <= closing_1;
    end
  end

  // The update needs the windows as they stood for the sample now in c2, three edges back.
  // Rather than carry those known values down the pipeline, the windows are three entries
  // deeper and the update looks back by the number of advances since then (lookback).
  logic [TAPS-1:0] past_bit;
  logic [TAPS-1:0] past_qualifier;

  always_comb begin
    for (int j = 0; j < IN_TAPS; j++) begin
      past_bit[j] = own_bit[j + 32'(lookback)];
      past_qualifier[j] = own_qualifier[j + 32'(lookback)];
    end
    for (int m = 0; m < 2; m++) begin
      past_bit[IN_TAPS+m] = left_bit[m + 32'(lookback)];
      past_qualifier[IN_TAPS+m] = left_qualifier[m + 32'(lookback)];
      past_bit[IN_TAPS+2+m] = right_bit[m + 32'(lookback)];
      past_qualifier[IN_TAPS+2+m] = right_qualifier[m + 32'(lookback)];
    end
  end

  // Sign-error update, steps as masks of the bits below them
  logic update;
  logic [7:0] below_in;
  logic [7:0] below_x;

  assign update = qualified_2 & (residual_2 != 8'sd0);
  assign below_in = ~(8'hff << cfg_step_in);
  assign below_x = ~(8'hff << cfg_step_x);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < TAPS; j++) begin
        coef[j] <= '0;
      end
    end else begin
      for (int j = 0; j < TAPS; j++) begin
        coef[j] <= coef_step(coef[j], j < IN_TAPS ? below_in : below_x, update & past_qualifier[j],
                             past_bit[j] ^ ~residual_2[7]);
      end
    end
  end

  // Adding or taking the step flips the step's bit and every bit above it up to the first one
  // that stops the carry or borrow. Each flip is an AND over the bits below it, which synthesis
  // can build as a tree where a carry chain would run through all fourteen bits.
  function automatic logic signed [COEF_W-1:0] coef_step(
    input logic signed [COEF_W-1:0] value,
    input logic [7:0] below,
    input logic enable,
    input logic down
  );
    logic [COEF_W-1:0] below_wide;
    logic [COEF_W-1:0] pass;
    logic [COEF_W-1:0] lower;
    logic [COEF_W-1:0] flip;
    below_wide = COEF_W'(below);
    pass = (value ^ {COEF_W{down}}) | below_wide;
    for (int b = 0; b < COEF_W; b++) begin
      lower = (COEF_W'(1) << b) - COEF_W'(1);
      flip[b] = enable & ~below_wide[b] & (&(pass | ~lower));
    end
    if (value[COEF_W-1] == down && flip[COEF_W-1]) begin
      coef_step = {value[COEF_W-1], {(COEF_W-1){~value[COEF_W-1]}}};
    end else begin
      coef_step = value ^ flip;
    end
  endfunction

  // Stage c3, magnitudes for the squares
  logic [6:0] residual_abs_3;
  logic [5:0] cross_abs_3;
  logic qualified_3;
  logic unverified_3;
  logic acquired_3;
  logic closing_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_abs_3 <= '0;
      cross_abs_3 <= '0;
      qualified_3 <= 1'b0;
      unverified_3 <= 1'b0;
      acquired_3 <= 1'b0;
      closing_3 <= 1'b0;
    end else begin
      residual_abs_3 <= residual_2[7] ? 7'(-residual_2) : 7'(residual_2);
      cross_abs_3 <= cross_2[6] ? 6'(-cross_2) : 6'(cross_2);
      qualified_3 <= qualified_2;
      unverified_3 <= unverified_2;
      acquired_3 <= acquired_2;
      closing_3 <= closing_2;
    end
  end

  // Stage c4, squares of qualified samples, 0 for the others
  logic [13:0] residual_square_4;
  logic [11:0] cross_square_4;
  logic qualified_4;
  logic unverified_4;
  logic acquired_4;
  logic closing_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_square_4 <= '0;
      cross_square_4 <= '0;
      qualified_4 <= 1'b0;
      unverified_4 <= 1'b0;
      acquired_4 <= 1'b0;
      closing_4 <= 1'b0;
    end else begin
      residual_square_4 <= square7(residual_abs_3) & {14{qualified_3}};
      cross_square_4 <= square6(cross_abs_3) & {12{qualified_3}};
      qualified_4 <= qualified_3;
      unverified_4 <= unverified_3;
      acquired_4 <= acquired_3;
      closing_4 <= closing_3;
    end
  end

  // Squares from the products of bit pairs, each pair once
  function automatic logic [13:0] square7(input logic [6:0] value);
    square7 = '0;
    for (int i = 0; i < 7; i++) begin
      square7 = square7 + (14'(value[i]) << (2 * i));
      for (int j = i + 1; j < 7; j++) begin
        square7 = square7 + (14'(value[i] & value[j]) << (i + j + 1));
      end
    end
  endfunction

  function automatic logic [11:0] square6(input logic [5:0] value);
    square6 = '0;
    for (int i = 0; i < 6; i++) begin
      square6 = square6 + (12'(value[i]) << (2 * i));
      for (int j = i + 1; j < 6; j++) begin
        square6 = square6 + (12'(value[i] & value[j]) << (i + j + 1));
      end
    end
  endfunction

  // Record register, with the record that waits for the log
  logic record_rewrite;
  logic record_acquired;
  logic record_unverified;
  logic [COUNT_W-1:0] record_count;
  logic [ENERGY_W-1:0] record_energy;
  logic [CROSS_W-1:0] record_cross;

  // Stage c5, segment sums
  // Each qualified sample also adds the thresholds, so the excess test at the close is a
  // compare and needs no multiplier. The energy is kept exact and saturated in the record.
  logic [COUNT_W-1:0] count;
  logic [ENERGY_W:0] energy;
  logic [CROSS_W-1:0] cross_energy;
  logic [LIMIT_W-1:0] limit_e;
  logic [LIMIT_W-1:0] limit_x;
  logic segment_unverified;
  logic closing_5;
  logic acquired_5;

  // A segment that closed after the previous sample hands its sums to the record register at
  // this edge, and the sums restart from the current sample. Their adders then pass the closing
  // sums through to the record, or add them to the record that still waits for the log, so a
  // merge needs no adders of its own. Every operand and the take are registered, which keeps
  // the adders out of the take's path across the partition. The log serves channel 0 first, so
  // its record never waits past the next edge and channel 0 never merges.
  logic merge;
  logic [COUNT_W-1:0] count_addend;
  logic [ENERGY_W:0] energy_addend;
  logic [CROSS_W-1:0] cross_energy_addend;
  logic [COUNT_W-1:0] count_sum;
  logic [ENERGY_W+1:0] energy_sum;
  logic [CROSS_W-1:0] cross_energy_sum;
  logic [LIMIT_W-1:0] limit_e_base;
  logic [LIMIT_W-1:0] limit_x_base;
  logic segment_unverified_base;

  assign merge = CHANNEL != 0 && closing_5 && rec_full && !rec_take;
  assign count_addend = merge ? record_count : closing_5 ? '0 : COUNT_W'(qualified_4);
  assign energy_addend = merge ? (ENERGY_W+1)'(record_energy)
                       : closing_5 ? '0 : (ENERGY_W+1)'(residual_square_4);
  assign cross_energy_addend = merge ? record_cross : closing_5 ? '0 : CROSS_W'(cross_square_4);
  assign count_sum = count + count_addend;
  assign energy_sum = (ENERGY_W+2)'(energy) + (ENERGY_W+2)'(energy_addend);
  assign cross_energy_sum = cross_energy + cross_energy_addend;
  assign limit_e_base = closing_5 ? '0 : limit_e;
  assign limit_x_base = closing_5 ? '0 : limit_x;
  assign segment_unverified_base = closing_5 ? 1'b0 : segment_unverified;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      energy <= '0;
      cross_energy <= '0;
      limit_e <= '0;
      limit_x <= '0;
      segment_unverified <= 1'b0;
      closing_5 <= 1'b0;
      acquired_5 <= 1'b0;
    end else begin
      if (closing_5) begin
        count <= COUNT_W'(qualified_4);
        energy <= (ENERGY_W+1)'(residual_square_4);
        cross_energy <= CROSS_W'(cross_square_4);
      end else begin
        count <= count_sum;
        energy <= energy_sum[ENERGY_W:0];
        cross_energy <= cross_energy_sum;
      end
      limit_e <= limit_e_base + LIMIT_W'(cfg_thr_e & {16{qualified_4}});
      limit_x <= limit_x_base + LIMIT_W'(cfg_thr_x & {16{qualified_4}});
      segment_unverified <= segment_unverified_base | unverified_4;
      closing_5 <= closing_4 | (flush_4 & (segment_unverified_base | unverified_4));
      acquired_5 <= acquired_4;
    end
  end

  // Record of a closing segment
  logic segment_filled;
  logic record_made;
  logic excess_e_over;
  logic excess_x_over;
  logic rewrite;
  logic [ENERGY_W-1:0] energy_field;

  assign segment_filled = count != '0;
  assign record_made = closing_5 & (segment_filled | segment_unverified);
  assign rec_made = record_made;
  assign excess_e_over = LIMIT_W'(energy) > limit_e;
  assign excess_x_over = LIMIT_W'(cross_energy) > limit_x;
  assign rewrite = segment_unverified | (segment_filled & (excess_e_over | excess_x_over));
  assign energy_field = energy_sum[ENERGY_W+1:ENERGY_W] != '0 ? '1 : energy_sum[ENERGY_W-1:0];

  // Record register
  // A record made while the previous one waits and is not taken at this edge is merged into it.
  logic miss_6;
  logic hit_6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_rewrite <= 1'b0;
      record_acquired <= 1'b0;
      record_unverified <= 1'b0;
      record_count <= '0;
      record_energy <= '0;
      record_cross <= '0;
      rec_full <= 1'b0;
      miss_6 <= 1'b0;
      hit_6 <= 1'b0;
    end else begin
      if (record_made) begin
        record_rewrite <= (merge & record_rewrite) | rewrite;
        record_acquired <= acquired_5;
        record_unverified <= (merge & record_unverified) | segment_unverified;
        record_count <= count_sum;
        record_energy <= energy_field;
        record_cross <= cross_energy_sum;
        rec_full <= 1'b1;
      end else if (rec_take) begin
        rec_full <= 1'b0;
      end
      miss_6 <= closing_5 & acquired_5 & excess_e_over;
      hit_6 <= closing_5 & acquired_5 & segment_filled & ~excess_e_over;
    end
  end

  // The partition cannot know its place among the four, so the upper two bits of the track
  // number stay 0 here and the record merger fills them in.
  assign rec_data = {2'b00, TRACK, record_rewrite, record_acquired, record_unverified, record_count,
                     record_energy, record_cross};

  // Consecutive misses
  logic [3:0] miss_count;
  logic [4:0] miss_next;

  assign miss_next = 5'(miss_count) + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_count <= '0;
      lost <= 1'b0;
    end else begin
      lost <= 1'b0;
      if (miss_6) begin
        if (cfg_loss_count != 4'd0 && miss_next >= 5'(cfg_loss_count)) begin
          miss_count <= '0;
          lost <= 1'b1;
        end else if (miss_count != 4'hf) begin
          miss_count <= miss_next[3:0];
        end
      end else if (hit_6) begin
        miss_count <= '0;
      end
    end
  end

  // Coefficient readback
  always_comb begin
    coef_value = '0;
    for (int j = 0; j < IN_TAPS; j++) begin
      if (coef_sel == 4'(j)) begin
        coef_value = coef[j];
      end
    end
    for (int m = 0; m < 4; m++) begin
      if (coef_sel == 4'(8 + m)) begin
        coef_value = coef[IN_TAPS+m];
      end
    end
  end

  // Samples and segments in flight
  assign busy = qualified_1 | unverified_1 | qualified_2 | unverified_2
              | qualified_3 | unverified_3 | qualified_4 | unverified_4
              | segment_filled | segment_unverified | rec_full;

endmodule
