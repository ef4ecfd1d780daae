// Reset synchronizer with asynchronous assertion and a bypass for scan
module rst_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic release_first;
  logic release_second;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      release_first <= 1'b0;
      release_second <= 1'b0;
    end else begin
      release_first <= 1'b1;
      release_second <= release_first;
    end
  end

  // test mode drives the reset straight from the port
  assign rst_n = scan_mode ? rst_async_n : release_second;

endmodule
