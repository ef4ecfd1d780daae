// Merges the records of the four partitions into the grading stream.
// The partitions take turns, one per cycle in which the output register is empty, so the ready of a
// partition is a plain register decode. The partition number is written into bits 63:62 on the way.
// Records accepted with the rewrite bit are counted modulo 2^16 for REWRITE_COUNT. A read never clears
// the count, so a ring reset that drops a read's answer loses nothing. grade_ready arrives late in the
// cycle, so an accepted flagged record is registered first and counted one edge later, and the count
// given out adds that registered record back.
module rec_merge (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [255:0] rec_data,
  input  logic [3:0]   rec_valid,
  output logic [3:0]   rec_ready,

  output logic [63:0]  grade_data,
  output logic         grade_valid,
  input  logic         grade_ready,
  output logic         idle,
  output logic [15:0]  rewrite_count
);

  logic [1:0]  turn;
  logic        take;
  logic [61:0] record;
  logic        flagged_taken;
  logic [15:0] flagged_total;

  // partition on turn
  assign rec_ready = grade_valid ? 4'd0 : 4'b0001 << turn;
  assign take = ~grade_valid & rec_valid[turn];
  assign record = rec_data[64 * turn +: 62];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= 2'd0;
      grade_valid <= 1'b0;
      grade_data <= 64'd0;
    end else begin
      if (~grade_valid) begin
        turn <= turn + 2'd1;
      end
      if (take) begin
        grade_valid <= 1'b1;
        grade_data <= {turn, record};
      end else if (grade_ready) begin
        grade_valid <= 1'b0;
      end
    end
  end

  assign idle = ~grade_valid;

  // flagged records accepted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flagged_taken <= 1'b0;
      flagged_total <= 16'd0;
    end else begin
      flagged_taken <= grade_valid & grade_ready & grade_data[58];
      flagged_total <= flagged_total + {15'd0, flagged_taken};
    end
  end

  assign rewrite_count = flagged_total + {15'd0, flagged_taken};

endmodule
