`timescale 1ns / 1ps

module ibw_scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 36;
`else
  localparam int CHAINS = 4;
`endif

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  int cycles = 4096;
  int dump;
  string dump_file = "scan_shift.txt";

  // shift clock at 100 MHz
  always #5 clk = ~clk;

  // functional inputs stay open, since shift does not use them
`ifdef SCAN_TOP
  ibw_top dut (
    .clk       (clk),
    .pclk      (clk),
    .rst_n     (1'b1),
    .presetn   (1'b1),
    .scan_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  ibw_port dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // drive each chain a random bit at the falling edge, then record both sides
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("dump=%s", dump_file));
    dump = $fopen(dump_file, "w");
    if (dump == 0) begin
      $fatal(1, "cannot open %s", dump_file);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = 1'($urandom);
      end
      #1;
      $fwrite(dump, "%b %b\n", scan_in, scan_out);
    end

    $fclose(dump);
    $display("shifted %0d cycles", cycles);
    $finish;
  end

endmodule
