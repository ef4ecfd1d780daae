// Two register accesses, given the read data of the original partitions and of mutant ones
module reg_master_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_req,
  input  logic [15:0] core_addr,
  input  logic        core_write,
  input  logic        gates_open,
  input  logic        cfg_valid,
  input  logic        outstanding,
  input  logic        search_busy,
  input  logic [15:0] gate_close_index,
  input  logic [15:0] rewrite_count,
  input  logic [63:0] part_rdata_original,
  input  logic [63:0] part_rdata_mutant,
  input  logic [3:0]  part_ack,
  input  logic [15:0] corr_rdata,
  input  logic        corr_ack
);

  logic        core_ack [2];
  logic [15:0] core_rdata [2];
  logic [1:0]  core_resp [2];
  logic        open_req [2];
  logic [3:0]  part_req [2];
  logic [11:0] part_addr [2];
  logic        corr_req [2];
  logic [5:0]  corr_addr [2];

  // Inputs shared by both copies connect by name. The miter's rewrite_count stays unread on release
  // 1.1's reg_master, which has no such input, so one miter serves both releases.
  reg_master u_original (
    .core_ack (core_ack[0]), .core_rdata (core_rdata[0]), .core_resp (core_resp[0]),
    .open_req (open_req[0]), .part_req (part_req[0]), .part_addr (part_addr[0]),
    .part_rdata (part_rdata_original), .corr_req (corr_req[0]), .corr_addr (corr_addr[0]), .*
  );

  reg_master u_mutant (
    .core_ack (core_ack[1]), .core_rdata (core_rdata[1]), .core_resp (core_resp[1]),
    .open_req (open_req[1]), .part_req (part_req[1]), .part_addr (part_addr[1]),
    .part_rdata (part_rdata_mutant), .corr_req (corr_req[1]), .corr_addr (corr_addr[1]), .*
  );

  // Power-up reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // What the partition miter proves: a partition's read data is the same in both whenever its
  // acknowledge is high
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    for (int p = 0; p < 4; p++) begin
      if (part_ack[p]) begin
        assume (part_rdata_original[16*p +: 16] == part_rdata_mutant[16*p +: 16]);
      end
    end
  end

  // Every output agrees
  always_comb begin
    assert (core_ack[0] == core_ack[1]);
    assert (core_rdata[0] == core_rdata[1]);
    assert (core_resp[0] == core_resp[1]);
    assert (open_req[0] == open_req[1]);
    assert (part_req[0] == part_req[1]);
    assert (part_addr[0] == part_addr[1]);
    assert (corr_req[0] == corr_req[1]);
    assert (corr_addr[0] == corr_addr[1]);
  end

endmodule
