`timescale 1ns / 1ps

module ibw_capture_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 36;
`else
  localparam int CHAINS = 4;
`endif

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic probe = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  int patterns = 10;
  int shift = 1500;
  int dump;
  string dump_file = "capture_shift.txt";

  always #5 clk = ~clk;

`ifdef SCAN_TOP
  ibw_top dut (
    .clk       (clk),
    .pclk      (clk),
    .rst_n     (1'b1),
    .presetn   (1'b1),
    .scan_mode (1'b1),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  ibw_port dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_mode (1'b1),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // unload of the last capture and load of the next pattern
  task automatic shift_cycles();
    for (int cycle = 0; cycle < shift; cycle++) begin
      @(negedge clk);
      scan_en = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = 1'($urandom);
      end
      #1;
      $fwrite(dump, "%b %b\n", scan_in, scan_out);
    end
  endtask

  initial begin
    void'($value$plusargs("patterns=%d", patterns));
    void'($value$plusargs("shift=%d", shift));
    void'($value$plusargs("dump=%s", dump_file));
    dump = $fopen(dump_file, "w");
    if (dump == 0) begin
      $fatal(1, "cannot open %s", dump_file);
    end

    for (int pattern = 0; pattern < patterns; pattern++) begin
      shift_cycles();

      // one capture edge with scan_en low. the cells print their pins 1 ns
      // before it, when every gate's latch is still open
      @(negedge clk);
      scan_en = 1'b0;
      $display("pattern %0d", pattern);
      #4 probe = 1'b1;
      @(posedge clk);
      #1 probe = 1'b0;
    end
    shift_cycles();

    $fclose(dump);
    $display("captured %0d patterns of %0d shift cycles", patterns, shift);
    $finish;
  end

endmodule
