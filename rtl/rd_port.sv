// Read channel port registers along the south edge, the sample index and the track state sent
// with each sample. A track that settles after its acquisition stays unverified, and it is the
// correlator's track, since no search starts while it settles.
module rd_port
  import rwv_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic [255:0]      rd_sample,
  input  logic              rd_valid,

  input  logic [31:0]       acquired,
  input  logic [31:0]       track_enabled,
  input  logic              outstanding,
  input  logic              retire_q,
  input  logic [4:0]        corr_track,
  input  logic              settling,

  output logic [255:0]      smp_data,
  output logic              smp_valid,
  output logic [15:0]       smp_index,
  output logic [3:0][9:0]   smp_pos,
  output logic [31:0]       trk_acq,
  output logic [31:0]       trk_unver,
  output logic              flush,
  output logic [7:0]        corr_sample
);

  logic [15:0] index_next;
  logic [2:0][9:0] part_pos;
  logic [4:0] corr_select;

  // smp_index is J of the sample in the port registers, whether or not one was captured
  assign index_next = smp_index + {15'd0, smp_valid};

  // The select is registered here in the strip, a cycle behind the correlator. The track
  // changes only when a search starts, and a search sums no sample for 128 samples after.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_data <= '0;
      smp_valid <= 1'b0;
      smp_index <= '0;
      part_pos[0] <= 10'd992;
      part_pos[1] <= 10'd960;
      part_pos[2] <= 10'd928;
      trk_acq <= '0;
      trk_unver <= '0;
      flush <= 1'b0;
      corr_select <= '0;
      corr_sample <= '0;
    end else begin
      smp_data <= rd_sample;
      smp_valid <= rd_valid;
      smp_index <= index_next;
      part_pos[0] <= index_next[9:0] - 10'd32;
      part_pos[1] <= index_next[9:0] - 10'd64;
      part_pos[2] <= index_next[9:0] - 10'd96;
      trk_acq <= acquired;
      trk_unver <= track_enabled & (~acquired | ({32{settling}} & (32'd1 << corr_track))) & {32{outstanding}};
      flush <= retire_q;
      corr_select <= corr_track;
      corr_sample <= smp_data[8 * corr_select +: 8];
    end
  end

  // partition p counts from J less 32p
  assign smp_pos[0] = smp_index[9:0];
  assign smp_pos[1] = part_pos[0];
  assign smp_pos[2] = part_pos[1];
  assign smp_pos[3] = part_pos[2];

endmodule
