// Record log of one partition. Channel records are written to the log memory, lowest channel
// first when several wait, and unsent entries are read back in order to the record output, so
// the log is also the output queue. The single memory port serves a record write first, then a
// send, then a register read of a log entry, while coefficient and pointer reads need no memory.
module rec_log
  import rwv_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [PART_TRACKS*REC_W-1:0]  chan_rec,
  input  logic [PART_TRACKS-1:0]        chan_full,
  output logic [PART_TRACKS-1:0]        chan_take,
  input  logic [PART_TRACKS-1:0]        chan_made,
  input  logic [PART_TRACKS-1:0]        chan_busy,

  input  logic [PART_TRACKS*COEF_W-1:0] coef_value,

  output logic [REC_W-1:0]              rec_data,
  output logic                          rec_valid,
  input  logic                          rec_ready,
  output logic                          idle,

  input  logic                          reg_req,
  input  logic [10:0]                   reg_addr,
  output logic [15:0]                   reg_rdata,
  output logic                          reg_ack
);

  localparam int LOG_ADDR_W = 8;
  localparam int LOG_DEPTH = 1 << LOG_ADDR_W;

  logic [LOG_ADDR_W-1:0] write_ptr;
  logic [LOG_ADDR_W-1:0] send_ptr;
  logic [LOG_ADDR_W:0] unsent;
  logic [15:0] drop_count;

  logic read_pending;
  logic read_issued;
  logic [10:0] read_addr;
  logic read_is_log;

  logic [2:0] send_stage;
  logic [2:0] fetch_stage;

  // Channel record taken this cycle
  logic take_any;
  logic log_full;
  logic write_go;
  logic log_drop;
  logic send_go;
  logic fetch_go;

  // The take is chosen a cycle ahead from the channels' next state, so that it reaches each
  // channel from a register. It is the lowest channel that holds a record after the edge.
  logic [PART_TRACKS-1:0] full_next;

  assign full_next = chan_made | (chan_full & ~chan_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_take <= '0;
    end else begin
      chan_take <= full_next & (~full_next + PART_TRACKS'(1));
    end
  end

  assign take_any = |chan_full;
  assign log_full = unsent == (LOG_ADDR_W+1)'(LOG_DEPTH);
  assign write_go = take_any & ~log_full;
  assign log_drop = take_any & log_full;

  // Port arbitration
  assign read_is_log = read_addr[10];
  assign send_go = ~write_go & (unsent != '0) & ~rec_valid & (send_stage == '0);
  assign fetch_go = ~write_go & ~send_go & read_pending & read_is_log & ~read_issued;

  logic [REC_W-1:0] take_record;

  always_comb begin
    take_record = '0;
    for (int i = 0; i < PART_TRACKS; i++) begin
      take_record = take_record | (chan_rec[i*REC_W +: REC_W] & {REC_W{chan_take[i]}});
    end
  end

  // Memory command, captured by the macro at the next edge
  logic mem_en;
  logic mem_wr;
  logic [LOG_ADDR_W-1:0] mem_addr;
  logic [REC_W-1:0] mem_wdata;
  logic [REC_W-1:0] mem_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_en <= 1'b0;
      mem_wr <= 1'b0;
      mem_addr <= '0;
      mem_wdata <= '0;
    end else begin
      mem_en <= write_go | send_go | fetch_go;
      mem_wr <= write_go;
      mem_wdata <= take_record;
      if (write_go) begin
        mem_addr <= write_ptr;
      end else if (send_go) begin
        mem_addr <= send_ptr;
      end else if (fetch_go) begin
        mem_addr <= read_addr[9:2];
      end
    end
  end

  sram_1p256x64 u_log (
    .clk     (clk),
    .en      (mem_en),
    .wr      (mem_wr),
    .addr    (mem_addr),
    .wr_data (mem_wdata),
    .rd_data (mem_rdata)
  );

  // Queue pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      send_ptr <= '0;
      unsent <= '0;
    end else begin
      if (write_go) begin
        write_ptr <= write_ptr + LOG_ADDR_W'(1);
      end
      if (send_go) begin
        send_ptr <= send_ptr + LOG_ADDR_W'(1);
      end
      if (write_go && !send_go) begin
        unsent <= unsent + (LOG_ADDR_W+1)'(1);
      end else if (send_go && !write_go) begin
        unsent <= unsent - (LOG_ADDR_W+1)'(1);
      end
    end
  end

  // Records that find the log full
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (log_drop && drop_count != 16'hffff) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // Reads in flight through the macro and its output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_stage <= '0;
      fetch_stage <= '0;
    end else begin
      send_stage <= {send_stage[1:0], send_go};
      fetch_stage <= {fetch_stage[1:0], fetch_go};
    end
  end

  // Record output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_data <= '0;
      rec_valid <= 1'b0;
    end else begin
      if (send_stage[2]) begin
        rec_data <= mem_rdata;
        rec_valid <= 1'b1;
      end else if (rec_ready) begin
        rec_valid <= 1'b0;
      end
    end
  end

  // Register reads
  logic [COEF_W-1:0] coef_channel;
  logic [15:0] direct_data;

  assign coef_channel = coef_value[read_addr[6:4]*COEF_W +: COEF_W];

  always_comb begin
    if (!read_addr[7]) begin
      direct_data = {{(16-COEF_W){coef_channel[COEF_W-1]}}, coef_channel};
    end else if (read_addr[0]) begin
      direct_data = drop_count;
    end else begin
      direct_data = 16'(write_ptr);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_issued <= 1'b0;
      read_addr <= '0;
      reg_rdata <= '0;
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= 1'b0;
      if (reg_req) begin
        read_pending <= 1'b1;
        read_issued <= 1'b0;
        read_addr <= reg_addr;
      end else if (read_pending && !read_is_log) begin
        read_pending <= 1'b0;
        reg_rdata <= direct_data;
        reg_ack <= 1'b1;
      end else if (fetch_stage[2]) begin
        read_pending <= 1'b0;
        reg_rdata <= mem_rdata[read_addr[1:0]*16 +: 16];
        reg_ack <= 1'b1;
      end else if (fetch_go) begin
        read_issued <= 1'b1;
      end
    end
  end

  // Partition idle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= ~(|chan_busy | (unsent != '0) | (send_stage != '0) | rec_valid);
    end
  end

endmodule
