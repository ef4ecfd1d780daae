// Regional clock gates of the partitions and of the history memory, and the tracking that closes them.
// The gates open in the cycle after the write request or a register read is registered, because the
// enable is a plain OR of registers. They close once nothing has been busy at two consecutive edges,
// and the sample index of that closing edge is kept for GATE_CLOSE.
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

  logic enable;
  logic busy;
  logic hold;
  logic quiet;

  // enable straight from registers
  assign enable = write_req | open_req | hold;
  assign busy = write_req | outstanding | search_busy | ~&part_idle | ~merge_idle | open_req;

  // idle tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
      quiet <= 1'b0;
      gates_open <= 1'b0;
      gate_close_index <= 16'd0;
    end else begin
      gates_open <= enable;
      if (busy) begin
        hold <= 1'b1;
        quiet <= 1'b0;
      end else if (hold & quiet) begin
        hold <= 1'b0;
        quiet <= 1'b0;
        gate_close_index <= smp_index;
      end else if (hold) begin
        quiet <= 1'b1;
      end
    end
  end

  // partition gates
  clk_gate u_gate_part0 (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (gclk_part[0])
  );

  clk_gate u_gate_part1 (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (gclk_part[1])
  );

  clk_gate u_gate_part2 (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (gclk_part[2])
  );

  clk_gate u_gate_part3 (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (gclk_part[3])
  );

  // history memory gate
  clk_gate u_gate_hist (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (gclk_hist)
  );

endmodule
