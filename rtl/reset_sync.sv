// Reset synchroniser with asynchronous assertion and synchronous release.
module reset_sync #(
  parameter bit COPY = 1'b0
) (
  input  logic clk,
  input  logic raw_rst_n,
  output logic rst,
  output logic rst_copy           // rst registered once, for logic that rst steers but does not clear
);

  logic meta;

  // These are the only flops in the design with an asynchronous reset.
  always_ff @(posedge clk or negedge raw_rst_n) begin
    if (!raw_rst_n) begin
      meta <= 1'b1;
      rst <= 1'b1;
    end else begin
      meta <= 1'b0;
      rst <= meta;
    end
  end

  // An asserting rst reaches the flops of one enable at different times, so a register that it does not
  // clear could take part of an update. Such logic reads this copy, which changes only at a clock edge.
  if (COPY) begin : g_copy
    always_ff @(posedge clk) begin
      rst_copy <= rst;
    end
  end else begin : g_no_copy
    assign rst_copy = 1'b0;
  end

endmodule
