// Node of the register ring and every crossing between clk_ring and clk_core.
// On clk_ring it parses frames, forwards every frame that is not for it one cycle later, and answers
// its own registers in the cycle after the last request word. Configuration, pending REACQ bits and one
// core-side access cross together in a holding register on a four-phase request and acknowledge
// handshake. The clk_core side copies it into its shadow, runs the access on reg_master and returns the answer.
module ring_node (
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,
  output logic        ring_out_first,

  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        cfg_valid,
  output logic [31:0] cfg_track_en,
  output logic [2:0]  cfg_step_in,
  output logic [2:0]  cfg_step_x,
  output logic [15:0] cfg_thr_e,
  output logic [15:0] cfg_thr_x,
  output logic [11:0] cfg_win_lo,
  output logic [11:0] cfg_win_hi,
  output logic [3:0]  cfg_acq_len,
  output logic [15:0] cfg_floor,
  output logic [15:0] cfg_margin,
  output logic [3:0]  cfg_retry,
  output logic [3:0]  cfg_loss_count,
  output logic [31:0] reacq,

  output logic        core_req,
  output logic [15:0] core_addr,
  output logic        core_write,
  input  logic        core_ack,
  input  logic [15:0] core_rdata,
  input  logic [1:0]  core_resp
);

  import rwv_pkg::*;

  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // ring side registers
  logic [31:0] track_en;
  logic [2:0]  step_in;
  logic [2:0]  step_x;
  logic [15:0] thr_e;
  logic [15:0] thr_x;
  logic [11:0] win_lo;
  logic [11:0] win_hi;
  logic [3:0]  acq_len;
  logic [15:0] floor_level;
  logic [15:0] margin;
  logic [3:0]  retry;
  logic [3:0]  loss_count;
  logic [31:0] reacq_pending;
  logic        overrun;
  logic        snapshot_wanted;

  // frame reception
  logic        ring_up;
  logic [1:0]  in_position;
  logic        in_forward;
  logic        in_consume;
  logic [7:0]  request_tag;
  logic        request_write;
  logic [15:0] request_address;

  // request and answer
  logic        request_pending;
  logic        access_queued;
  logic        access_flight;
  logic        answer_ready;
  logic [1:0]  answer_code;
  logic [15:0] answer_data;
  logic [1:0]  send_position;

  // handshake, ring side
  logic        hs_request;
  logic        hs_release;
  logic        ack_sync;
  logic        core_up_sync;
  logic        ask_sync;

  // holding register, no reset
  logic [31:0] hold_track_en;
  logic [2:0]  hold_step_in;
  logic [2:0]  hold_step_x;
  logic [15:0] hold_thr_e;
  logic [15:0] hold_thr_x;
  logic [11:0] hold_win_lo;
  logic [11:0] hold_win_hi;
  logic [3:0]  hold_acq_len;
  logic [15:0] hold_floor;
  logic [15:0] hold_margin;
  logic [3:0]  hold_retry;
  logic [3:0]  hold_loss_count;
  logic [31:0] hold_reacq;
  logic        hold_access;
  logic [15:0] hold_address;
  logic        hold_write;

  // handshake, core side
  logic        core_up;
  logic        request_sync;
  logic        ring_up_sync;
  logic        request_armed;
  logic        snapshot_ask;
  logic        core_access;
  logic        core_acknowledge;
  logic        land;

  // shadow and answer, no reset
  logic [31:0] shadow_track_en;
  logic [15:0] answer_rdata;
  logic [1:0]  answer_resp;

  // incoming word
  logic [3:0]  in_hop;
  logic [1:0]  in_kind;
  logic        frame_start;
  logic        frame_word;
  logic        for_node;
  logic        forward_busy;
  logic        request_done;
  logic        local_address;
  logic        local_done;
  logic        local_write;
  logic        answer_start;
  logic        answering;
  logic        start_forward;
  logic        start_consume;
  logic        forward_word;
  logic [15:0] forward_data;
  logic [15:0] local_data;
  logic [31:0] reacq_written;

  // handshake events
  logic        launch;
  logic        acked;
  logic        aborted;
  logic        refused;

  assign in_hop = ring_in_data[15:12];
  assign in_kind = ring_in_data[11:10];

  // frame parsing
  assign frame_start = ring_in_valid & ring_in_first;
  assign frame_word = ring_in_valid & ~ring_in_first & (in_position != 2'd0);
  assign for_node = (in_hop == 4'd0) & ~in_kind[1];
  assign forward_busy = in_forward & (in_position != 2'd0);
  assign request_done = frame_word & in_consume & (in_position == 2'd2);
  assign local_address = (request_address[15:4] == 12'h000) & (request_address[3:0] != 4'hF);
  assign local_done = request_done & local_address;
  assign local_write = local_done & request_write;

  // response slot
  assign answer_start = local_done | (answer_ready & ~forward_busy);
  assign answering = answer_start | (send_position != 2'd0);

  // frame classes
  assign start_forward = frame_start & ~answering & (in_kind != KIND_RESERVED) & ~for_node;
  assign start_consume = frame_start & ~answering & for_node & ~request_pending;
  assign forward_word = start_forward | (frame_word & in_forward & ~answering);
  assign forward_data = (frame_start & ~in_kind[1]) ? {in_hop - 4'd1, ring_in_data[11:0]} : ring_in_data;

  // local register read
  always_comb begin
    case (request_address[3:0])
      4'h0: local_data = track_en[15:0];
      4'h1: local_data = track_en[31:16];
      4'h2: local_data = {9'd0, step_x, 1'b0, step_in};
      4'h3: local_data = thr_e;
      4'h4: local_data = thr_x;
      4'h5: local_data = {4'd0, win_lo};
      4'h6: local_data = {4'd0, win_hi};
      4'h7: local_data = {12'd0, acq_len};
      4'h8: local_data = floor_level;
      4'h9: local_data = margin;
      4'hA: local_data = {12'd0, retry};
      4'hB: local_data = {12'd0, loss_count};
      4'hE: local_data = {15'd0, overrun};
      default: local_data = 16'd0;
    endcase
  end

  assign reacq_written[15:0] = (local_write & (request_address[3:0] == 4'hC)) ? ring_in_data : 16'd0;
  assign reacq_written[31:16] = (local_write & (request_address[3:0] == 4'hD)) ? ring_in_data : 16'd0;

  // handshake decisions
  assign launch = ~hs_request & ~hs_release & core_up_sync & ~ack_sync & (access_queued | snapshot_wanted | ask_sync);
  assign refused = ~hs_request & ~hs_release & ~core_up_sync & access_queued;
  assign acked = hs_request & ack_sync;
  assign aborted = hs_request & ~ack_sync & ~core_up_sync;

  // clk_ring side state
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ring_up <= 1'b0;
      in_position <= 2'd0;
      in_forward <= 1'b0;
      in_consume <= 1'b0;
      request_tag <= 8'd0;
      request_write <= 1'b0;
      request_address <= 16'd0;
      request_pending <= 1'b0;
      access_queued <= 1'b0;
      access_flight <= 1'b0;
      answer_ready <= 1'b0;
      answer_code <= RESP_OKAY;
      answer_data <= 16'd0;
      send_position <= 2'd0;
      hs_request <= 1'b0;
      hs_release <= 1'b0;
      ring_out_valid <= 1'b0;
      ring_out_first <= 1'b0;
      ring_out_data <= 16'd0;
    end else begin
      ring_up <= 1'b1;

      // frame position and class
      if (frame_start) begin
        in_position <= 2'd1;
        in_forward <= start_forward;
        in_consume <= start_consume;
      end else if (frame_word) begin
        in_position <= (in_position == 2'd2) ? 2'd0 : 2'd2;
      end

      // request capture
      if (start_consume) begin
        request_tag <= ring_in_data[7:0];
        request_write <= in_kind[0];
      end
      if (frame_word & in_consume & (in_position == 2'd1)) begin
        request_address <= ring_in_data;
      end

      // request for the clk_core side
      if (request_done & ~local_address) begin
        request_pending <= 1'b1;
      end else if (answer_start) begin
        request_pending <= 1'b0;
      end
      if (request_done & ~local_address) begin
        access_queued <= 1'b1;
      end else if (launch | refused) begin
        access_queued <= 1'b0;
      end
      if (launch) begin
        access_flight <= access_queued;
      end else if (acked | aborted) begin
        access_flight <= 1'b0;
      end

      // answer
      if (local_done) begin
        answer_data <= request_write ? 16'd0 : local_data;
      end else if (acked & access_flight) begin
        answer_code <= answer_resp;
        answer_data <= answer_rdata;
      end else if ((aborted & access_flight) | refused) begin
        answer_code <= RESP_SLVERR;
        answer_data <= 16'd0;
      end
      if ((acked | aborted) & access_flight) begin
        answer_ready <= 1'b1;
      end else if (refused) begin
        answer_ready <= 1'b1;
      end else if (answer_start) begin
        answer_ready <= 1'b0;
      end

      // response words
      if (answer_start) begin
        send_position <= 2'd1;
      end else if (send_position == 2'd1) begin
        send_position <= 2'd2;
      end else begin
        send_position <= 2'd0;
      end

      // ring output
      ring_out_valid <= answering | forward_word;
      ring_out_first <= answer_start | start_forward;
      if (answer_start) begin
        ring_out_data <= {4'd0, KIND_RESPONSE, local_done ? RESP_OKAY : answer_code, request_tag};
      end else if (send_position == 2'd1) begin
        ring_out_data <= request_address;
      end else if (send_position == 2'd2) begin
        ring_out_data <= answer_data;
      end else if (forward_word) begin
        ring_out_data <= forward_data;
      end

      // handshake flags
      if (launch) begin
        hs_request <= 1'b1;
      end else if (acked | aborted) begin
        hs_request <= 1'b0;
      end
      if (acked) begin
        hs_release <= 1'b1;
      end else if (~ack_sync) begin
        hs_release <= 1'b0;
      end
    end
  end

  // configuration registers
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      track_en <= 32'h0000_0000;
      step_in <= 3'd4;
      step_x <= 3'd5;
      thr_e <= 16'h0190;
      thr_x <= 16'h0190;
      win_lo <= 12'h060;
      win_hi <= 12'hFA0;
      acq_len <= 4'd4;
      floor_level <= 16'h0000;
      margin <= 16'h0000;
      retry <= 4'd3;
      loss_count <= 4'd0;
      reacq_pending <= 32'd0;
      overrun <= 1'b0;
      snapshot_wanted <= 1'b0;
    end else begin
      if (local_write) begin
        case (request_address[3:0])
          4'h0: track_en[15:0] <= ring_in_data;
          4'h1: track_en[31:16] <= ring_in_data;
          4'h2: begin
            step_in <= ring_in_data[2:0];
            step_x <= ring_in_data[6:4];
          end
          4'h3: thr_e <= ring_in_data;
          4'h4: thr_x <= ring_in_data;
          4'h5: win_lo <= ring_in_data[11:0];
          4'h6: win_hi <= ring_in_data[11:0];
          4'h7: acq_len <= ring_in_data[3:0];
          4'h8: floor_level <= ring_in_data;
          4'h9: margin <= ring_in_data;
          4'hA: retry <= ring_in_data[3:0];
          4'hB: loss_count <= ring_in_data[3:0];
          default: ;
        endcase
      end

      // REACQ bits leave with the next snapshot
      if (launch) begin
        reacq_pending <= reacq_written;
      end else begin
        reacq_pending <= reacq_pending | reacq_written;
      end

      // snapshot after a configuration write
      if (local_write & (request_address[3:0] <= 4'hD)) begin
        snapshot_wanted <= 1'b1;
      end else if (launch) begin
        snapshot_wanted <= 1'b0;
      end

      // ring overrun
      if (frame_start & (answering | (for_node & request_pending))) begin
        overrun <= 1'b1;
      end else if (local_write & (request_address[3:0] == 4'hE) & ring_in_data[0]) begin
        overrun <= 1'b0;
      end
    end
  end

  // holding register
  // It has no reset and loads only at a launch, which needs the acknowledge low and the clk_core side
  // out of reset, so a reset on either side leaves it whole while the other side may still copy it.
  always_ff @(posedge clk_ring) begin
    if (launch) begin
      hold_track_en <= track_en;
      hold_step_in <= step_in;
      hold_step_x <= step_x;
      hold_thr_e <= thr_e;
      hold_thr_x <= thr_x;
      hold_win_lo <= win_lo;
      hold_win_hi <= win_hi;
      hold_acq_len <= acq_len;
      hold_floor <= floor_level;
      hold_margin <= margin;
      hold_retry <= retry;
      hold_loss_count <= loss_count;
      hold_reacq <= reacq_pending;
      hold_access <= access_queued;
      hold_address <= request_address;
      hold_write <= request_write;
    end
  end

  // crossings into clk_ring
  sync_2ff u_sync_ack (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (core_acknowledge),
    .q     (ack_sync)
  );

  sync_2ff u_sync_core_up (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (core_up),
    .q     (core_up_sync)
  );

  sync_2ff u_sync_ask (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (snapshot_ask),
    .q     (ask_sync)
  );

  // crossings into clk_core
  sync_2ff u_sync_request (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (hs_request),
    .q     (request_sync)
  );

  sync_2ff u_sync_ring_up (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (ring_up),
    .q     (ring_up_sync)
  );

  // landing
  // The request must have been seen low since the last landing or reset, so a request that was
  // still high when this side left reset is never taken for a new one.
  assign land = request_sync & request_armed & ~core_access & ~core_acknowledge;

  // clk_core side state
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_up <= 1'b0;
      request_armed <= 1'b0;
      snapshot_ask <= 1'b1;
      core_access <= 1'b0;
      core_acknowledge <= 1'b0;
      cfg_valid <= 1'b0;
      reacq <= 32'd0;
      core_req <= 1'b0;
    end else begin
      core_up <= 1'b1;

      if (land) begin
        request_armed <= 1'b0;
      end else if (~request_sync) begin
        request_armed <= 1'b1;
      end

      // ask for a snapshot while the clk_ring side is in reset and until one lands
      if (~ring_up_sync) begin
        snapshot_ask <= 1'b1;
      end else if (land) begin
        snapshot_ask <= 1'b0;
      end

      if (land) begin
        cfg_valid <= 1'b1;
      end
      reacq <= land ? hold_reacq : 32'd0;
      core_req <= land & hold_access;

      // access on reg_master
      // An access always runs to its acknowledge. If a clk_ring reset dropped its request meanwhile, the
      // answer can only acknowledge the first request after that reset, which is always a bare snapshot,
      // and the snapshot ask stays up until one lands, so that snapshot is sent again.
      if (land & hold_access) begin
        core_access <= 1'b1;
      end else if (core_ack) begin
        core_access <= 1'b0;
      end
      if ((land & ~hold_access) | (core_access & core_ack)) begin
        core_acknowledge <= 1'b1;
      end else if (~request_sync) begin
        core_acknowledge <= 1'b0;
      end
    end
  end

  // shadow
  always_ff @(posedge clk_core) begin
    if (land) begin
      shadow_track_en <= hold_track_en;
      cfg_step_in <= hold_step_in;
      cfg_step_x <= hold_step_x;
      cfg_thr_e <= hold_thr_e;
      cfg_thr_x <= hold_thr_x;
      cfg_win_lo <= hold_win_lo;
      cfg_win_hi <= hold_win_hi;
      cfg_acq_len <= hold_acq_len;
      cfg_floor <= hold_floor;
      cfg_margin <= hold_margin;
      cfg_retry <= hold_retry;
      cfg_loss_count <= hold_loss_count;
      core_addr <= hold_address;
      core_write <= hold_write;
    end
  end

  // answer for the clk_ring side
  // It has no reset for the same reason as the holding register. A clk_core reset while the clk_ring side
  // copies it must leave it whole, so that side reads either the full answer or sees the reset and answers SLVERR.
  always_ff @(posedge clk_core) begin
    if (core_ack) begin
      answer_rdata <= core_rdata;
      answer_resp <= core_resp;
    end
  end

  // every track reads as disabled until the first snapshot
  assign cfg_track_en = shadow_track_en & {32{cfg_valid}};

endmodule
