// Merges the records of the four partitions into the grading stream.
// The partitions take turns, one per cycle in which the output register is empty, so the ready of a
// partition is a plain register decode. The partition number is written into bits 63:62 on the way.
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

  logic [1:0]  turn;
  logic        take;
  logic [61:0] record;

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

endmodule
