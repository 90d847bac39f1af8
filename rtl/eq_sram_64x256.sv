module eq_sram_64x256 (
  input  logic         clk,
  input  logic         wr_en,
  input  logic [5:0]   wr_addr,
  input  logic [255:0] wr_data,
  input  logic         rd_en,
  input  logic [5:0]   rd_addr,
  output logic [255:0] rd_data
);

  // single port: a read and a write never share a cycle
  logic [5:0] addr;

  assign addr = wr_en ? wr_addr : rd_addr;

  fakeram7_64x256 u_ram (
    .clk   (clk),
    .ce_in (wr_en | rd_en),
    .we_in (wr_en),
    .addr_in(addr),
    .wd_in (wr_data),
    .rd_out(rd_data)
  );

  // an unknown request before reset has reached the buffer control is not a clash
  always @(posedge clk) begin
    assert (!(wr_en === 1'b1 && rd_en === 1'b1)) else $error("eq_sram_64x256: read and write in one cycle");
  end

endmodule
