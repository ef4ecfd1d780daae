// The register access's answer to REWRITE_COUNT, every bit of it, from any state
module reg_master_count_properties (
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
  input  logic [63:0] part_rdata,
  input  logic [3:0]  part_ack,
  input  logic [15:0] corr_rdata,
  input  logic        corr_ack
);

  import rwv_pkg::*;

  logic        core_ack;
  logic [15:0] core_rdata;
  logic [1:0]  core_resp;
  logic        open_req;
  logic [3:0]  part_req;
  logic [11:0] part_addr;
  logic        corr_req;
  logic [5:0]  corr_addr;

  reg_master u_master (.*);

  // Decode of 0x010E
  // An answer from a partition or the correlator that completes at the same edge sets the
  // acknowledge, data and response after the decode does, so such an edge is left out. The
  // condition is written from the access state itself rather than from the module's own name for it.
  logic pending_answer;
  logic count_decode;

  assign pending_answer = u_master.waiting & (u_master.target_corr ? corr_ack : part_ack[u_master.target_index]);
  assign count_decode = rst_n & core_req & (core_addr == 16'h010E) & ~pending_answer;

  // Previous cycle
  // No reset is forced at the start, so the access state begins anywhere, mid-access too.
  logic        started = 1'b0;
  logic        read_before;
  logic        write_before;
  logic [15:0] count_before;
  logic        open_before;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    read_before <= count_decode & ~core_write;
    write_before <= count_decode & core_write;
    count_before <= rewrite_count;
    open_before <= open_req;
  end

  // Answer in the next cycle
  // A reset in that cycle clears the answer at once, as it does every answer, so it is left out.
  always_comb begin
    if (started && rst_n && read_before) begin
      assert (core_ack);
      assert (core_resp == RESP_OKAY);
      assert (core_rdata == count_before);
    end
    if (started && rst_n && write_before) begin
      assert (core_ack);
      assert (core_resp == RESP_SLVERR);
      assert (core_rdata == 16'd0);
    end
  end

  // Gate request untouched
  always_comb begin
    if (started && rst_n && (read_before || write_before)) begin
      assert (open_req == open_before);
    end
  end

endmodule
