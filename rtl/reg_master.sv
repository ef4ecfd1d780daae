// Core-side register access for the ring node.
// A request is decoded in its first cycle. Writes, unmapped addresses, STATUS, GATE_CLOSE and REWRITE_COUNT are answered
// at once. Every other read opens the clock gates, waits until they have been open at two edges, and is
// then sent to one partition or to the correlator, whose answer is returned.
module reg_master (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        core_req,
  input  logic [15:0] core_addr,
  input  logic        core_write,
  output logic        core_ack,
  output logic [15:0] core_rdata,
  output logic [1:0]  core_resp,

  output logic        open_req,
  input  logic        gates_open,

  input  logic        cfg_valid,
  input  logic        outstanding,
  input  logic        search_busy,
  input  logic [15:0] gate_close_index,
  input  logic [15:0] rewrite_count,

  output logic [3:0]  part_req,
  output logic [11:0] part_addr,
  input  logic [63:0] part_rdata,
  input  logic [3:0]  part_ack,

  output logic        corr_req,
  output logic [5:0]  corr_addr,
  input  logic [15:0] corr_rdata,
  input  logic        corr_ack
);

  import rwv_pkg::*;

  // address decode
  logic        status_hit;
  logic        gate_close_hit;
  logic        rewrite_count_hit;
  logic        corr_state_hit;
  logic        log_pointer_hit;
  logic        log_drop_hit;
  logic        offset_hit;
  logic        coef_hit;
  logic        log_hit;
  logic        tap_valid;
  logic        part_hit;
  logic        corr_hit;
  logic        register_hit;
  logic [1:0]  part_index;
  logic [10:0] part_address;
  logic [5:0]  corr_address;

  // access state
  logic        opening;
  logic        open_seen;
  logic        waiting;
  logic [10:0] part_offset;
  logic [1:0]  target_index;
  logic        target_corr;
  logic        answered;
  logic [15:0] part_word;

  assign status_hit = core_addr == 16'h0100;
  assign gate_close_hit = core_addr == 16'h0105;
  assign rewrite_count_hit = core_addr == 16'h010E;
  assign corr_state_hit = (core_addr >= 16'h0101) & (core_addr <= 16'h0104);
  assign log_pointer_hit = (core_addr >= 16'h0106) & (core_addr <= 16'h0109);
  assign log_drop_hit = (core_addr >= 16'h010A) & (core_addr <= 16'h010D);
  assign offset_hit = core_addr[15:5] == 11'h009;
  assign tap_valid = (core_addr[3:0] < 4'(IN_TAPS)) | (core_addr[3:2] == 2'b10);
  assign coef_hit = (core_addr[15:11] == 5'd0) & (core_addr[10] ^ core_addr[9]) & ~core_addr[7] & tap_valid;
  assign log_hit = core_addr[15:12] == 4'h1;

  assign part_hit = log_pointer_hit | log_drop_hit | coef_hit | log_hit;
  assign corr_hit = corr_state_hit | offset_hit;
  assign register_hit = status_hit | gate_close_hit | rewrite_count_hit | part_hit | corr_hit;

  // partition and unit address
  always_comb begin
    if (log_hit) begin
      part_index = core_addr[11:10];
      part_address = {1'b1, core_addr[9:0]};
    end else if (coef_hit) begin
      part_index = core_addr[9:8] - 2'd2;
      part_address = {4'd0, core_addr[6:0]};
    end else begin
      part_index = core_addr[1:0] - 2'd2;
      part_address = {10'h040, log_drop_hit};
    end
  end

  assign corr_address = offset_hit ? {1'b1, core_addr[4:0]} : {3'd0, core_addr[2:0] - 3'd1};

  // unit addresses stay below 0x800
  assign part_addr = {1'b0, part_offset};

  // answer from the unit
  assign part_word = part_rdata[16 * target_index +: 16];
  assign answered = waiting & (target_corr ? corr_ack : part_ack[target_index]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ack <= 1'b0;
      core_rdata <= 16'd0;
      core_resp <= RESP_OKAY;
      open_req <= 1'b0;
      opening <= 1'b0;
      open_seen <= 1'b0;
      waiting <= 1'b0;
      target_index <= 2'd0;
      target_corr <= 1'b0;
      part_req <= 4'd0;
      part_offset <= 11'd0;
      corr_req <= 1'b0;
      corr_addr <= 6'd0;
    end else begin
      core_ack <= 1'b0;
      part_req <= 4'd0;
      corr_req <= 1'b0;

      // decode
      if (core_req) begin
        if (core_write) begin
          core_ack <= 1'b1;
          core_rdata <= 16'd0;
          core_resp <= register_hit ? RESP_SLVERR : RESP_DECERR;
        end else if (status_hit) begin
          core_ack <= 1'b1;
          core_rdata <= {12'd0, gates_open, search_busy, outstanding, cfg_valid};
          core_resp <= RESP_OKAY;
        end else if (gate_close_hit) begin
          core_ack <= 1'b1;
          core_rdata <= gate_close_index;
          core_resp <= RESP_OKAY;
        end else if (rewrite_count_hit) begin
          core_ack <= 1'b1;
          core_rdata <= rewrite_count;
          core_resp <= RESP_OKAY;
        end else if (~register_hit) begin
          core_ack <= 1'b1;
          core_rdata <= 16'd0;
          core_resp <= RESP_DECERR;
        end else begin
          open_req <= 1'b1;
          opening <= 1'b1;
          open_seen <= 1'b0;
          target_index <= part_index;
          target_corr <= corr_hit;
          part_offset <= part_address;
          corr_addr <= corr_address;
        end
      end

      // wait for the gates
      if (opening & gates_open) begin
        open_seen <= 1'b1;
        if (open_seen) begin
          opening <= 1'b0;
          waiting <= 1'b1;
          part_req <= target_corr ? 4'd0 : 4'b0001 << target_index;
          corr_req <= target_corr;
        end
      end

      // answer
      if (answered) begin
        waiting <= 1'b0;
        open_req <= 1'b0;
        core_ack <= 1'b1;
        core_rdata <= target_corr ? corr_rdata : part_word;
        core_resp <= RESP_OKAY;
      end
    end
  end

endmodule
