module ibw_memory_checks #(
  parameter int ADDR_BITS = 7
) (
  input logic                 clk,
  input logic                 pin_reset_n,
  input logic                 read_clock,
  input logic                 write_clock,
  input logic                 read,
  input logic [ADDR_BITS-1:0] raddr,
  input logic                 write,
  input logic [ADDR_BITS-1:0] waddr
);

  string where;

  initial where = $sformatf("%m");

  function automatic void stop(string message);
    $display("ERROR %0s: %0s", where, message);
    $display("BENCH FAIL");
    $fatal(1, "bench failed");
  endfunction

  // both clock pins rise with clk. Each pin's edge is compared with clk, its
  // source, and not with the other pin, so that a simulator that settles
  // the two port connections one after the other cannot fail a good design
  always @(posedge write_clock) begin
    if (clk !== 1'b1) stop("write clock pin rose while clk was low");
  end

  always @(posedge read_clock) begin
    if (clk !== 1'b1) stop("read clock pin rose while clk was low");
  end

  // the wrapper's own assertion watches its write input, so a write enable
  // that differs at the macro pin is seen only here
  always @(posedge clk) begin
    if (pin_reset_n === 1'b1 && read !== 1'b0 && write !== 1'b0 && raddr === waddr) begin
      stop($sformatf("word %0d read and written in one cycle at the macro pins", raddr));
    end
  end

endmodule

bind ibw_sram_chain ibw_memory_checks #(.ADDR_BITS(7)) u_memory_checks (
  .clk         (clk),
  .pin_reset_n (pin_reset_n),
  .read_clock  (u_ram.rclk),
  .write_clock (u_ram.wclk),
  .read        (u_ram.ren_in),
  .raddr       (u_ram.raddr_in),
  .write       (u_ram.wen_in),
  .waddr       (u_ram.waddr_in)
);

bind ibw_sram_log ibw_memory_checks #(.ADDR_BITS(6)) u_memory_checks (
  .clk         (clk),
  .pin_reset_n (pin_reset_n),
  .read_clock  (u_ram.rclk),
  .write_clock (u_ram.wclk),
  .read        (u_ram.ren_in),
  .raddr       (u_ram.raddr_in),
  .write       (u_ram.wen_in),
  .waddr       (u_ram.waddr_in)
);
