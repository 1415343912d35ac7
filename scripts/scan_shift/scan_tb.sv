`timescale 1ns/1ps

module scan_tb;

  localparam WIDTH = `SCAN_WIDTH;

  logic clk = 1'b0;
  logic [WIDTH-1:0] scan_in = '0;
  wire  [WIDTH-1:0] scan_out;
  logic [WIDTH-1:0] sampled;
  logic [31:0] pattern [WIDTH];
  int cycles;
  int stream;

  `include "dut.vh"

  // shift clock of 10 ns, both clocks of the top in phase
  always #5 clk = ~clk;

  // one 32-bit Galois LFSR a chain, driven and sampled at the falling edge
  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      $fatal(1, "no +cycles");
    stream = $fopen("stream.txt", "w");
    for (int chain = 0; chain < WIDTH; chain++)
      pattern[chain] = 32'h1234_5679 ^ (32'h9E37_79B9 * (chain + 1));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      sampled = scan_out;
      for (int chain = 0; chain < WIDTH; chain++) begin
        scan_in[chain] = pattern[chain][0];
        pattern[chain] = (pattern[chain] >> 1) ^ (pattern[chain][0] ? 32'h8020_0003 : 32'h0);
      end
      $fwrite(stream, "%b %b\n", scan_in, sampled);
    end
    $fclose(stream);
    $finish;
  end

endmodule
