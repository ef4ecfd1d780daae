// Write formatter port, write bit index and the queue of write ranges
//
// The port registers take wr_bit, wr_valid and wr_gate at the west edge, and bit_index gives the
// bit in them its index. The queue keeps each range as the two delays at which a stream track
// meets its first and last bit at the next window update, so the banks and the correlator compare
// a track's delay with them and never handle an index. After edge X, enter_delay is M(X-2) less the
// range's first index plus 3 and leave_delay is M(X-2) less its last index plus 2. Enter delays stop at
// 4,095, beyond every delay and lag, and leave delays at 8,191, beyond the retirement. The gaps that
// merges put into a range are kept apart in the same form for the correlator, four at most.
module wr_port
  import rwv_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic [31:0]       wr_bit,
  input  logic              wr_valid,
  input  logic              wr_gate,

  output logic [31:0]       bit_q,
  output logic              valid_q,
  output logic              gate_q,
  output logic [3:1]        valid_late,
  output logic [11:0]       bit_index,
  output logic [5:0]        index_late,

  output logic [3:0][11:0]  enter_delay,
  output logic [3:0][12:0]  leave_delay,
  output logic [GAP_PLACES-1:0][11:0] gap_enter,
  output logic [GAP_PLACES-1:0][11:0] gap_leave,
  output logic [3:0]        range_valid,
  output logic [2:0]        range_head,
  output logic [2:0]        range_tail,
  output logic              merge_q,
  output logic              retire_q,
  output logic              outstanding
);

  localparam logic [12:0] LEAVE_TOP = '1;
  localparam logic [11:0] ENTER_TOP = '1;

  logic [3:1]  valid_hist;
  logic [2:0]  range_count;
  logic [1:0]  range_newest;
  logic        was_written;
  logic        written;
  logic        open_range;
  logic        extend_range;
  logic        merge_range;
  logic        retire_range;
  logic [13:0] retire_age;
  logic [12:0] gap_start;
  logic [GAP_PLACES-1:0] gap_free;
  logic [GAP_PLACES-1:0] gap_open;
  logic [GAP_PLACES-1:0] gap_extend;
  logic [1:0]  gap_newest;

  // port registers and bit index
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_q <= '0;
      valid_q <= 1'b0;
      gate_q <= 1'b0;
      valid_hist <= '0;
      bit_index <= '0;
      index_late <= '0;
    end else begin
      bit_q <= wr_bit;
      valid_q <= wr_valid;
      gate_q <= wr_gate;
      valid_hist <= {valid_hist[2:1], valid_q};
      bit_index <= bit_index + {11'd0, valid_q};
      index_late <= bit_index[5:0];
    end
  end

  // queue decisions from the bit in the port registers
  assign range_count = range_tail - range_head;
  assign range_newest = range_tail[1:0] - 2'd1;
  assign written = valid_q & gate_q;
  assign open_range = written & ((~was_written & (range_count != 3'd4)) | (range_count == 3'd0));
  assign extend_range = written & was_written & (range_count != 3'd0);
  assign merge_range = written & ~was_written & (range_count == 3'd4);

  // A range retires once M - last reaches 4,097. leave_delay holds M two edges ago less last plus 2,
  // so the two newest valid bits are added back here.
  assign retire_age = {1'b0, leave_delay[range_head[1:0]]} + {13'd0, valid_q} + {13'd0, valid_hist[1]};
  assign retire_range = (range_count != 3'd0) & (retire_age >= 14'd4099);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_head <= '0;
      range_tail <= '0;
      was_written <= 1'b0;
      merge_q <= 1'b0;
      retire_q <= 1'b0;
    end else begin
      if (open_range) begin
        range_tail <= range_tail + 3'd1;
      end
      if (retire_range) begin
        range_head <= range_head + 3'd1;
      end
      if (valid_q) begin
        was_written <= gate_q;
      end
      merge_q <= merge_range;
      retire_q <= retire_range;
    end
  end

  // Merged gaps. A merge records the bits from the newest range's last up to the merging bit, in the
  // first free place. A place is free once its gap lies beyond every lag (leave delay at 4,095). With
  // none free the newest gap is extended over the new one, so the written bits between them count as
  // a gap too.
  assign gap_start = leave_delay[range_newest] + {12'd0, valid_hist[1]};

  always_comb begin
    gap_open = '0;
    for (int g = 0; g < GAP_PLACES; g++) begin
      gap_free[g] = gap_leave[g] == ENTER_TOP;
      gap_extend[g] = merge_range & (gap_newest == 2'(g));
    end
    for (int g = GAP_PLACES - 1; g >= 0; g--) begin
      if (gap_free[g]) begin
        gap_open = '0;
        gap_open[g] = merge_range;
      end
    end
    if (|gap_free) begin
      gap_extend = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_newest <= '0;
    end else begin
      for (int g = 0; g < GAP_PLACES; g++) begin
        if (gap_open[g]) begin
          gap_newest <= 2'(g);
        end
      end
    end
  end

  for (genvar g = 0; g < GAP_PLACES; g++) begin : g_gap
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        gap_enter[g] <= ENTER_TOP;
        gap_leave[g] <= ENTER_TOP;
      end else begin
        if (gap_open[g]) begin
          gap_enter[g] <= gap_start[12] ? ENTER_TOP : gap_start[11:0];
        end else if (gap_enter[g] != ENTER_TOP) begin
          gap_enter[g] <= gap_enter[g] + {11'd0, valid_hist[1]};
        end
        if (gap_open[g] | gap_extend[g]) begin
          gap_leave[g] <= 12'd3;
        end else if (!gap_free[g]) begin
          gap_leave[g] <= gap_leave[g] + {11'd0, valid_hist[1]};
        end
      end
    end
  end

  // range delays
  for (genvar s = 0; s < 4; s++) begin : g_range
    logic opened;
    logic extended;

    assign opened = open_range & (range_tail[1:0] == 2'(s));
    assign extended = (extend_range | merge_range) & (range_newest == 2'(s));
    assign range_valid[s] = {1'b0, 2'(2'(s) - range_head[1:0])} < range_count;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enter_delay[s] <= ENTER_TOP;
        leave_delay[s] <= LEAVE_TOP;
      end else begin
        if (opened) begin
          enter_delay[s] <= 12'd3;
        end else if (enter_delay[s] != ENTER_TOP) begin
          enter_delay[s] <= enter_delay[s] + {11'd0, valid_hist[1]};
        end
        if (opened | extended) begin
          leave_delay[s] <= 13'd2;
        end else if (leave_delay[s] != LEAVE_TOP) begin
          leave_delay[s] <= leave_delay[s] + {12'd0, valid_hist[1]};
        end
      end
    end
  end

  assign valid_late = valid_hist;
  assign outstanding = (range_count != 3'd0) | gate_q;

endmodule
