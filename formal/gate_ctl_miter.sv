// Two gate controls, fed the idle of the original partitions and of those with the busy-term mutant
module gate_ctl_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_req,
  input  logic        outstanding,
  input  logic        search_busy,
  input  logic        merge_idle,
  input  logic        open_req,
  input  logic [15:0] smp_index,
  input  logic [3:0]  part_idle_original,
  input  logic [3:0]  part_idle_mutant
);

  logic [3:0]  gclk_part [2];
  logic        gclk_hist [2];
  logic        gates_open [2];
  logic [15:0] gate_close_index [2];

  gate_ctl u_original (
    .clk, .rst_n, .scan_en, .write_req, .outstanding, .search_busy,
    .part_idle (part_idle_original), .merge_idle, .open_req, .smp_index,
    .gclk_part (gclk_part[0]), .gclk_hist (gclk_hist[0]), .gates_open (gates_open[0]),
    .gate_close_index (gate_close_index[0])
  );

  gate_ctl u_mutant (
    .clk, .rst_n, .scan_en, .write_req, .outstanding, .search_busy,
    .part_idle (part_idle_mutant), .merge_idle, .open_req, .smp_index,
    .gclk_part (gclk_part[1]), .gclk_hist (gclk_hist[1]), .gates_open (gates_open[1]),
    .gate_close_index (gate_close_index[1])
  );

  // Previous cycle
  logic       started = 1'b0;
  logic       reset_before;
  logic [3:0] differed;
  logic [3:0] busy_before;
  logic [1:0] not_idle_before;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    reset_before <= !rst_n;
    differed <= part_idle_original ^ part_idle_mutant;
    busy_before <= ~part_idle_original & ~part_idle_mutant;
    not_idle_before <= {~&part_idle_mutant, ~&part_idle_original};
  end

  // What the partition miter proves of each partition's idle: the two differ only in single
  // cycles, each after a cycle without reset in which neither partition was idle, and before one
  // in which neither is idle unless a reset comes between
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    for (int p = 0; p < 4; p++) begin
      if (part_idle_original[p] != part_idle_mutant[p]) begin
        assume (started && !reset_before && busy_before[p]);
      end
      if (started && differed[p] && !reset_before && rst_n) begin
        assume (!part_idle_original[p] && !part_idle_mutant[p]);
      end
    end
  end

  // The gate enable and the registered outputs agree, so the gated clocks do too
  always_comb begin
    assert (u_original.enable == u_mutant.enable);
    assert (gates_open[0] == gates_open[1]);
    assert (gate_close_index[0] == gate_close_index[1]);
  end

  // A partition that was not idle in the last cycle gets the next edge. An idle value that
  // follows such a cycle therefore lasts one clk_core cycle, as in the partition miter.
  always_comb begin
    if (started && !reset_before && rst_n) begin
      if (not_idle_before[0]) begin
        assert (u_original.enable);
      end
      if (not_idle_before[1]) begin
        assert (u_mutant.enable);
      end
    end
  end

endmodule
