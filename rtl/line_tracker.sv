// Tag record store in two single-port banks split by tag parity.
module line_tracker
  import ge_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic             wr_en,
  input  logic [TAG_W-1:0] wr_tag,
  input  rec_t             wr_rec,

  input  logic             rd_en,
  input  logic [TAG_W-1:0] rd_tag,
  output rec_t             rd_rec
);

  logic        read_bank_q;
  logic [27:0] bank_data [2];

  // BANKS
  // A read and a write of the same bank never come together, and the read is kept if they do.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic read_here;
    logic write_here;

    assign read_here = rd_en && rd_tag[0] == 1'(b);
    assign write_here = wr_en && wr_tag[0] == 1'(b);

    sram_64x28 u_bank (
      .clk        (clk),
      .enable     (read_here | write_here),
      .write      (write_here & ~read_here),
      .address    ({1'b0, read_here ? rd_tag[5:1] : wr_tag[5:1]}),
      .write_data (wr_rec),
      .read_data  (bank_data[b])
    );
  end

  always_ff @(posedge clk) begin
    if (rst)
      read_bank_q <= 1'b0;
    else if (rd_en)
      read_bank_q <= rd_tag[0];
  end

  assign rd_rec = bank_data[read_bank_q];

endmodule
