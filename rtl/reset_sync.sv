// Reset synchroniser with asynchronous assertion and synchronous release.
module reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  output logic rst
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

endmodule
