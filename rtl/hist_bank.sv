// History memory bank of four tracks
//
// Each track shifts its bits into a 32-bit word that port A writes once it is full. The words of the
// bank's track j end where the bit index is 31 - 8j modulo 32, so no two writes share a cycle. Port B
// reads one word per track every 32 cycles into a two-word buffer, far enough ahead that the stream
// always finds its bit there, and gives the correlator a slot of its own. Each track's qualifier
// follows the write ranges with a pointer to the next range boundary it will meet. The bank keeps its
// tracks' delays, which the correlator writes and reads over the delay bus, and adds the correlator's
// words and delay answers to the read chain that passes through it towards the correlator.
module hist_bank
  import rwv_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [3:0]        bit_q,
  input  logic              valid_q,
  input  logic [11:0]       bit_index,
  input  logic [5:0]        index_late,

  input  logic [3:0][11:0]  enter_delay,
  input  logic [3:0][12:0]  leave_delay,
  input  logic [2:0]        range_tail,
  input  logic              merge_q,

  input  logic [3:0]        acquired,
  input  logic              delay_valid,
  input  logic              delay_load,
  input  logic              delay_read,
  input  logic [4:0]        delay_track,
  input  logic [11:0]       delay_value,
  input  logic [2:0]        load_range,
  input  logic              load_inside,
  input  logic              gates_open,
  input  logic [4:0]        slot,

  input  logic              corr_rd_en,
  input  logic [8:0]        corr_rd_addr,
  input  logic [31:0]       read_in,
  output logic [31:0]       read_out,

  output logic [3:0]        kb_bit,
  output logic [3:0]        kb_qual
);

  typedef enum logic [1:0] {
    FETCH_EMPTY,
    FETCH_ONE,
    FETCH_BOTH
  } fetch_state_t;

  logic                 bank_hit;
  logic [3:0]           track_hit;
  logic [3:0][11:0]     delay;
  logic                 next_written;

  logic [3:0][31:0]     pack;
  logic                 chunk_write;
  logic [1:0]           chunk_track;
  logic [6:0]           chunk_word;

  logic [1:0]           next_track;
  logic [11:0]          next_delay;
  logic [11:0]          fetch_sum;
  logic [6:0]           word_mid;
  logic [6:0]           word_up;
  logic [6:0]           word_down;
  logic                 word_carry;
  logic                 delay_known;

  logic                 track_slot;
  logic [1:0]           slot_track;
  logic                 fetch_up;
  logic [6:0]           fetch_top;
  logic                 fetch_below;
  logic [6:0]           fetch_word;
  fetch_state_t [3:0]   fetch_state;
  logic [3:0]           top_parity;
  logic [1:0]           land_valid;
  logic [1:0][1:0]      land_track;
  logic [1:0]           land_half;
  logic [3:0][1:0][31:0] buffer;

  logic                 port_b_en;
  logic [8:0]           port_b_addr;
  logic [31:0]          rd_data;
  logic [1:0]           corr_land;
  logic                 delay_reply;

  // track delays from the bus
  assign bank_hit = delay_track[4:2] == 3'(BANK);

  for (genvar j = 0; j < 4; j++) begin : g_hit
    assign track_hit[j] = bank_hit & (delay_track[1:0] == 2'(j));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        if (delay_valid && track_hit[j]) begin
          delay[j] <= delay_value;
        end
      end
    end
  end

  // packing, a word of track j completes with the bit whose index is 31 - 8j modulo 32
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack <= '0;
      chunk_write <= 1'b0;
      chunk_track <= '0;
      chunk_word <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        if (valid_q) begin
          pack[j] <= {bit_q[j], pack[j][31:1]};
        end
      end
      chunk_write <= valid_q & (&bit_index[2:0]);
      chunk_track <= ~bit_index[4:3];
      chunk_word <= bit_index[11:5];

      // Delays of 96 and more keep every read at least one word behind the word being written.
      // Judged once the reset is known to be released: a four-state run from power-up enters this branch
      // at time 0 with the reset and these registers still unknown. The guard is part of the condition, so
      // that it adds no branch to the coverage.
      port_a_b_apart : assert (rst_n !== 1'b1 || !(chunk_write && port_b_en && ({chunk_track, chunk_word} == port_b_addr)));
    end
  end

  // Next track's read word, one cycle ahead of its slot. The stream takes index M(s-1) - d + 3 two
  // edges after a read captured at edge s, and the next 32 edges stay covered that word and the word
  // after it. So the read asks for the word holding that index plus 32, and the other half of the
  // buffer already holds the word before it. M(s-1) is only known from valid_q in the slot cycle, so
  // that cycle picks the word or the one above it. A delay on the bus reaches its register one edge later, so a word worked
  // out meanwhile from the old delay is not read.
  //
  // The word read ends at index M(s-1) - d + 66 or earlier, 30 bits or more behind M(s-1) at d = 96.
  // Its last bit was captured 29 or more edges before s and port A wrote it two edges later, and the
  // word that port A writes at edge s ends at M(s-2) - 1, so it is a later word. The word read starts
  // at M(s-1) - d + 4 or later, less than 4,096 bits back at d = 4,000, so it is not yet overwritten.
  assign next_track = slot[4:3] + 2'd1;
  assign next_delay = delay[next_track];
  assign next_written = delay_valid & track_hit[next_track];
  assign fetch_sum = bit_index + {11'd0, valid_q} + 12'd35 + {7'd0, next_track, 3'd0} - next_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_mid <= '0;
      word_carry <= 1'b0;
      delay_known <= 1'b0;
    end else begin
      word_mid <= fetch_sum[11:5];
      word_carry <= &fetch_sum[4:0];
      delay_known <= (next_delay != 12'd0) & ~next_written;
    end
  end

  // Track read. A buffer with one valid half (after a new delay or a stop of the gated clock) first
  // fetches the word below the target if the target is already there.
  assign track_slot = (slot[2:0] == 3'd0) & delay_known;
  assign slot_track = slot[4:3];
  assign word_up = word_mid + 7'd1;
  assign word_down = word_mid - 7'd1;
  assign fetch_up = valid_q & word_carry;
  assign fetch_top = fetch_up ? word_up : word_mid;
  assign fetch_below = (fetch_state[slot_track] == FETCH_ONE) & (fetch_top[0] == top_parity[slot_track]);
  assign fetch_word = fetch_below ? (fetch_up ? word_mid : word_down) : fetch_top;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_state <= {4{FETCH_EMPTY}};
      top_parity <= '0;
      land_valid <= '0;
      land_track <= '0;
      land_half <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        if (!gates_open || (delay_load && track_hit[j])) begin
          fetch_state[j] <= FETCH_EMPTY;
        end else if (track_slot && slot_track == 2'(j)) begin
          fetch_state[j] <= (fetch_state[j] == FETCH_EMPTY) ? FETCH_ONE : FETCH_BOTH;
          top_parity[j] <= fetch_top[0];
        end
      end
      land_valid <= {land_valid[0], track_slot};
      land_track <= {land_track[0], slot_track};
      land_half <= {land_half[0], fetch_word[0]};
    end
  end

  // buffer halves by word parity
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer <= '0;
    end else if (land_valid[1]) begin
      buffer[land_track[1]][land_half[1]] <= rd_data;
    end
  end

  // memory
  assign port_b_en = track_slot | corr_rd_en;
  assign port_b_addr = corr_rd_en ? corr_rd_addr : {slot_track, fetch_word};

  sram_2p512x32 u_sram (
    .clk     (clk),
    .wr_en   (chunk_write),
    .wr_addr ({chunk_track, chunk_word}),
    .wr_data (pack[chunk_track]),
    .wr_mask ('1),
    .rd_en   (port_b_en),
    .rd_addr (port_b_addr),
    .rd_data (rd_data)
  );

  // The correlator's words and delay answers, each one cycle on the chain and 0 otherwise
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_land <= '0;
      delay_reply <= 1'b0;
    end else begin
      corr_land <= {corr_land[0], corr_rd_en};
      delay_reply <= delay_read & bank_hit;
    end
  end

  // The chain has no register, so a word still reaches the correlator two edges after its read.
  assign read_out = read_in | ({32{corr_land[1]}} & rd_data) | {20'd0, {12{delay_reply}} & next_delay};

  // known-bit stream
  for (genvar j = 0; j < 4; j++) begin : g_track
    logic [5:0]  select;
    logic        value;
    logic [2:0]  range_pointer;
    logic        covered;
    logic        acquired_late;
    logic [12:0] boundary;
    logic        boundary_hit;
    logic        at_tail;
    logic [2:0]  pointer_next;
    logic        covered_next;

    // bit M(E-4) - d + 3 of an entry at E, with index_late holding M(E-4) here
    assign select = index_late + 6'(3 + 8 * j) - delay[j][5:0];
    assign value = buffer[j][select[5]][select[4:0]];

    // next range boundary
    assign boundary = covered ? leave_delay[range_pointer[1:0]] : {1'b0, enter_delay[range_pointer[1:0]]};
    assign boundary_hit = {1'b0, delay[j]} == boundary;
    assign at_tail = range_pointer == range_tail;

    always_comb begin
      pointer_next = range_pointer;
      covered_next = covered;
      if (delay_load && track_hit[j]) begin
        pointer_next = load_range;
        covered_next = load_inside;
      end else if (merge_q && !covered && at_tail) begin
        pointer_next = range_pointer - 3'd1;
        covered_next = 1'b1;
      end else if (covered && boundary_hit) begin
        pointer_next = range_pointer + 3'd1;
        covered_next = 1'b0;
      end else if (!covered && !at_tail && boundary_hit) begin
        covered_next = 1'b1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        range_pointer <= '0;
        covered <= 1'b0;
        acquired_late <= 1'b0;
        kb_bit[j] <= 1'b0;
        kb_qual[j] <= 1'b0;
      end else begin
        range_pointer <= pointer_next;
        covered <= covered_next;
        acquired_late <= acquired[j];
        kb_bit[j] <= acquired_late & covered_next & value;
        kb_qual[j] <= acquired_late & covered_next;
      end
    end
  end

endmodule
