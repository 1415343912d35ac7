module fakeram_256x128(rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [127:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [127:0] wd_in;
  input clk;
  input ce_in;
  assign rd_out = 128'b0;
endmodule

module fakeram7_128x64(rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [63:0] rd_out;
  input [6:0] addr_in;
  input we_in;
  input [63:0] wd_in;
  input clk;
  input ce_in;
  assign rd_out = 64'b0;
endmodule
