module ibw_port_fifo #(
  parameter int WIDTH = 6,
  parameter int DEPTH = 64,
  localparam int POINTER_BITS = $clog2(DEPTH)
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  pin_reset_n,
  input  logic                  scan_en,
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
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
    end
  end

  // a place of fewer than eight bits shares one gate with the others
  if (WIDTH >= 8) begin : g_places
    for (genvar place = 0; place < DEPTH; place++) begin : g_entry
      logic             load;
      logic             clk_entry;
      logic [WIDTH-1:0] data;

      assign load = push && write_pointer == POINTER_BITS'(place);

      ibw_clock_gate u_gate_entry (
        .clk         (clk),
        .enable      (load | !reset_n),
        .test_enable (scan_en),
        .gated_clk   (clk_entry)
      );

      always_ff @(posedge clk_entry) begin
        if (!reset_n) begin
          data <= '0;
        end else begin
          data <= push_data;
        end
      end

      assign storage[place] = data;
    end
  end else begin : g_shared
    logic clk_storage;

    ibw_clock_gate u_gate_storage (
      .clk         (clk),
      .enable      (push | !reset_n),
      .test_enable (scan_en),
      .gated_clk   (clk_storage)
    );

    always_ff @(posedge clk_storage) begin
      if (!reset_n) begin
        storage <= '0;
      end else begin
        storage[write_pointer] <= push_data;
      end
    end
  end

  assign valid = count != '0;
  assign head = storage[read_pointer];

  // the reset pin holds the checks off until the synchronized reset is known
  no_overflow: assert property (@(posedge clk) disable iff (!reset_n || !pin_reset_n) !(push && !pop && count == (POINTER_BITS+1)'(DEPTH)));
  no_underflow: assert property (@(posedge clk) disable iff (!reset_n || !pin_reset_n) !(pop && !valid));

endmodule
