module ibw_spine_queue
  import ibw_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // partition side
  input  logic                      in_valid,
  input  logic [PORT_DESC_BITS-1:0] in_data,
  output logic                      credit,

  // merge side
  output logic                      nonempty,
  output logic [PORT_DESC_BITS-1:0] head,
  input  logic                      pop
);

  localparam int INDEX_BITS = $clog2(SPINE_QUEUE_DEPTH);

  logic [SPINE_QUEUE_DEPTH-1:0][PORT_DESC_BITS-1:0] entry;
  logic [INDEX_BITS:0]                              write_pointer;
  logic [INDEX_BITS:0]                              read_pointer;
  logic                                             full;

  assign full = (write_pointer == (read_pointer ^ {1'b1, INDEX_BITS'(0)}));
  assign nonempty = (write_pointer != read_pointer);
  assign head = entry[read_pointer[INDEX_BITS-1:0]];

  // entries are the input register of the partition's descriptor bus
  // the free entry at the write pointer loads the bus in every cycle, so that its
  // enable does not wait for the far partition's valid bit. a full queue loads
  // nothing, and the partition's credits keep descriptors from arriving then.
  for (genvar index = 0; index < SPINE_QUEUE_DEPTH; index++) begin : g_entry
    logic                      load;
    logic                      clk_entry;
    logic [PORT_DESC_BITS-1:0] descriptor;

    assign load = !full && write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(index);

    // no reset branch, so the gate takes no reset term. the entry at the
    // reset write pointer still loads through a reset, as it did before
    ibw_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      descriptor <= in_data;
    end

    assign entry[index] = descriptor;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (in_valid && !full) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  // one credit back to the partition for every entry popped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= pop;
    end
  end

endmodule
