module ibw_port_fifo #(
  parameter int WIDTH = 6,
  parameter int DEPTH = 64,
  localparam int POINTER_BITS = $clog2(DEPTH)
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  pin_reset_n,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic                  valid,
  output logic [WIDTH-1:0]      head,
  output logic [POINTER_BITS:0] count
);

  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      storage <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        storage[write_pointer] <= push_data;
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
    end
  end

  assign valid = count != '0;
  assign head = storage[read_pointer];

  // the reset pin holds the checks off until the synchronized reset is known
  no_overflow: assert property (@(posedge clk) disable iff (!reset_n || !pin_reset_n) !(push && !pop && count == (POINTER_BITS+1)'(DEPTH)));
  no_underflow: assert property (@(posedge clk) disable iff (!reset_n || !pin_reset_n) !(pop && !valid));

endmodule
