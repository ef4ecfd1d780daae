`timescale 1ns/1ps
// Four-state run of rwv_top from power-up. Both resets are held from the start for the specification's
// minimum length, then the ring enables every track and reads a core register, and the formatter writes
// while the read channel streams samples. From the first ring clock edge on, no one-bit output may be
// unknown, and neither may the data of a word that its valid offers. +no_reset leaves both resets
// released from power-up, which must fail.
module four_state_tb;
  import rwv_pkg::*;

  localparam real CORE_HALF = 8.333 / 2.0;
  localparam real RING_HALF = 40.0 / 2.0;
  localparam int RESET_RING_CYCLES = 16;
  localparam int WRITE_CYCLES = 1800;
  localparam int TAIL_CYCLES = 1200;
  localparam int RING_TIMEOUT = 400;

  logic                   clk_core = 1'b0;
  logic                   clk_ring = 1'b0;
  logic                   rst_core_n;
  logic                   rst_ring_n;
  logic [255:0]           rd_sample;
  logic                   rd_valid;
  logic [31:0]            wr_bit;
  logic                   wr_valid;
  logic                   wr_gate;
  logic [63:0]            grade_data;
  logic                   grade_valid;
  logic                   grade_ready;
  logic [15:0]            ring_in_data;
  logic                   ring_in_valid;
  logic                   ring_in_first;
  logic [15:0]            ring_out_data;
  logic                   ring_out_valid;
  logic                   ring_out_first;
  logic                   scan_mode;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  rwv_top dut (.*);

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(RING_HALF) clk_ring = ~clk_ring;

  // Outputs watched once the resets have acted
  bit watching;
  int unknowns;
  int records;
  int ring_words;

  task automatic unknown(string what);
    unknowns++;
    if (unknowns <= 20) begin
      $display("report: %s unknown at %0t ps", what, $time);
    end
  endtask

  always @(negedge clk_core) begin
    if (watching) begin
      if ($isunknown(grade_valid)) unknown("grade_valid");
      if ($isunknown(scan_out)) unknown("scan_out");
      if (grade_valid === 1'b1) begin
        if ($isunknown(grade_data)) unknown("grade_data while grade_valid");
        if (grade_ready === 1'b1) records++;
      end
    end
  end

  always @(negedge clk_ring) begin
    if (watching) begin
      if ($isunknown(ring_out_valid)) unknown("ring_out_valid");
      if ($isunknown(ring_out_first)) unknown("ring_out_first");
      if (ring_out_valid === 1'b1) begin
        if ($isunknown(ring_out_data)) unknown("ring_out_data while ring_out_valid");
        ring_words++;
      end
    end
  end

  // One ring request and its response frame
  task automatic ring_access(input int kind, input logic [15:0] address, input logic [15:0] data,
                             output logic [15:0] answer);
    logic [15:0] words [3];
    int seen;
    words[0] = {4'd0, kind[1:0], 2'd0, 8'h5A};
    words[1] = address;
    words[2] = data;
    for (int i = 0; i < 3; i++) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_first = (i == 0);
      ring_in_data = words[i];
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data = '0;
    seen = 0;
    for (int cycle = 0; cycle < RING_TIMEOUT && seen < 3; cycle++) begin
      @(posedge clk_ring);
      if (ring_out_valid === 1'b1) begin
        if (seen == 2) answer = ring_out_data;
        seen++;
      end
    end
    if (seen < 3) begin
      $display("report: no response to the ring request at %h", address);
      unknowns++;
    end
  endtask

  // Formatter and read channel, both on every clk_core cycle
  task automatic traffic(input int cycles, input bit write);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      wr_valid = 1'b1;
      wr_gate = write;
      wr_bit = $urandom;
      rd_valid = 1'b1;
      for (int word = 0; word < 8; word++) begin
        rd_sample[word * 32 +: 32] = $urandom;
      end
      grade_ready = ($urandom_range(0, 7) != 0);
    end
  endtask

  initial begin
    logic [15:0] answer;
    bit no_reset;
    no_reset = $test$plusargs("no_reset");

    // Power-up with the inputs known and both resets held
    rst_core_n = no_reset;
    rst_ring_n = no_reset;
    rd_sample = '0;
    rd_valid = 1'b0;
    wr_bit = '0;
    wr_valid = 1'b0;
    wr_gate = 1'b0;
    grade_ready = 1'b1;
    ring_in_data = '0;
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    @(posedge clk_ring);
    watching = 1'b1;
    repeat (RESET_RING_CYCLES) @(posedge clk_ring);
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (RESET_RING_CYCLES) @(posedge clk_ring);

    // Every track enabled, then a core-side read
    ring_access(1, 16'h0000, 16'hFFFF, answer);
    ring_access(1, 16'h0001, 16'hFFFF, answer);
    repeat (RESET_RING_CYCLES) @(posedge clk_ring);
    ring_access(0, 16'h0100, 16'h0000, answer);
    $display("report: STATUS reads %h", answer);

    // A write while samples stream in, then samples alone
    traffic(WRITE_CYCLES, 1'b1);
    traffic(TAIL_CYCLES, 1'b0);
    ring_access(0, 16'h0101, 16'h0000, answer);

    $display("report: %0d records accepted, %0d ring words out", records, ring_words);
    if (records == 0) begin
      $display("report: no record was offered, so grade_data was never watched");
      unknowns++;
    end
    if (unknowns != 0) begin
      $display("FOUR-STATE FAIL");
      $error("%0d unknown outputs", unknowns);
    end else begin
      $display("FOUR-STATE PASS");
    end
    $finish;
  end
endmodule
