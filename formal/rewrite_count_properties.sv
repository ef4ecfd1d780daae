// The merger's rewrite count against the register's definition, from any state
module rewrite_count_properties (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] rec_data,
  input  logic [3:0]   rec_valid,
  input  logic         grade_ready
);

  logic [3:0]  rec_ready;
  logic [63:0] grade_data;
  logic        grade_valid;
  logic        idle;
  logic [15:0] rewrite_count;

  rec_merge u_merge (.*);

  // Previous cycle
  // No reset is forced at the start, so the registers begin in any state, the count at 0xFFFF too.
  // A wrap is then one edge away rather than 65,535 flagged records.
  logic        started = 1'b0;
  logic        reset_before;
  logic        counted_before;
  logic [15:0] count_before;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    reset_before <= !rst_n;
    counted_before <= grade_valid & grade_ready & grade_data[58];
    count_before <= rewrite_count;
  end

  // Cleared by reset
  always_comb begin
    if (!rst_n) begin
      assert (rewrite_count == 16'd0);
    end
    if (started && reset_before) begin
      assert (rewrite_count == 16'd0);
    end
  end

  // One more for each flagged record accepted, modulo 2^16, and held otherwise
  always_comb begin
    if (started && !reset_before && rst_n) begin
      if (counted_before) begin
        assert (rewrite_count == count_before + 16'd1);
      end else begin
        assert (rewrite_count == count_before);
      end
      if (counted_before && count_before == 16'hFFFF) begin
        assert (rewrite_count == 16'd0);
      end
    end
  end

endmodule
