module ibw_spine_counters
  import ibw_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,

  // verdict arrivals
  input  logic [PORTS-1:0]                             arrive,
  input  logic                                         arrive_drop,
  input  logic [REASON_BITS-1:0]                       arrive_reason,

  // partition drop pulses
  input  logic [PORTS-1:0]                             part_drop_quota,
  input  logic [PORTS-1:0]                             part_drop_nobuf,
  input  logic [PORTS-1:0]                             part_drop_stray,

  // counts
  output logic [PORTS-1:0][APB_DATA_BITS-1:0]          verdict_drops,
  output logic [PORTS-1:0][APB_DATA_BITS-1:0]          quota_drops,
  output logic [PORTS-1:0][APB_DATA_BITS-1:0]          nobuf_drops,
  output logic [PORTS-1:0][APB_DATA_BITS-1:0]          stray_count,
  output logic [2**REASON_BITS-1:0][APB_DATA_BITS-1:0] reason_drops
);

  localparam int REASONS = 2**REASON_BITS;

  logic [PORTS-1:0] quota_event;
  logic [PORTS-1:0] nobuf_event;
  logic [PORTS-1:0] stray_event;

  // partition pulses, registered on entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quota_event <= '0;
      nobuf_event <= '0;
      stray_event <= '0;
    end else begin
      quota_event <= part_drop_quota;
      nobuf_event <= part_drop_nobuf;
      stray_event <= part_drop_stray;
    end
  end

  // each counter sees at most one event a cycle
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic                     verdict_drop;
    logic                     clk_verdict_drops;
    logic                     clk_quota_drops;
    logic                     clk_nobuf_drops;
    logic                     clk_stray_count;
    logic [APB_DATA_BITS-1:0] verdict_drop_count;
    logic [APB_DATA_BITS-1:0] quota_drop_count;
    logic [APB_DATA_BITS-1:0] nobuf_drop_count;
    logic [APB_DATA_BITS-1:0] stray_verdict_count;

    assign verdict_drop = arrive[port] && arrive_drop;

    ibw_clock_gate u_gate_verdict_drops (
      .clk         (clk),
      .enable      (verdict_drop | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_verdict_drops)
    );

    always_ff @(posedge clk_verdict_drops) begin
      if (!rst_n) begin
        verdict_drop_count <= '0;
      end else begin
        verdict_drop_count <= verdict_drop_count + 1'b1;
      end
    end

    assign verdict_drops[port] = verdict_drop_count;

    ibw_clock_gate u_gate_quota_drops (
      .clk         (clk),
      .enable      (quota_event[port] | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_quota_drops)
    );

    always_ff @(posedge clk_quota_drops) begin
      if (!rst_n) begin
        quota_drop_count <= '0;
      end else begin
        quota_drop_count <= quota_drop_count + 1'b1;
      end
    end

    assign quota_drops[port] = quota_drop_count;

    ibw_clock_gate u_gate_nobuf_drops (
      .clk         (clk),
      .enable      (nobuf_event[port] | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_nobuf_drops)
    );

    always_ff @(posedge clk_nobuf_drops) begin
      if (!rst_n) begin
        nobuf_drop_count <= '0;
      end else begin
        nobuf_drop_count <= nobuf_drop_count + 1'b1;
      end
    end

    assign nobuf_drops[port] = nobuf_drop_count;

    ibw_clock_gate u_gate_stray_count (
      .clk         (clk),
      .enable      (stray_event[port] | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_stray_count)
    );

    always_ff @(posedge clk_stray_count) begin
      if (!rst_n) begin
        stray_verdict_count <= '0;
      end else begin
        stray_verdict_count <= stray_verdict_count + 1'b1;
      end
    end

    assign stray_count[port] = stray_verdict_count;
  end

  for (genvar reason = 0; reason < REASONS; reason++) begin : g_reason
    logic                     reason_drop;
    logic                     clk_reason_drops;
    logic [APB_DATA_BITS-1:0] reason_drop_count;

    assign reason_drop = (|arrive) && arrive_drop && arrive_reason == REASON_BITS'(reason);

    ibw_clock_gate u_gate_reason_drops (
      .clk         (clk),
      .enable      (reason_drop | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_reason_drops)
    );

    always_ff @(posedge clk_reason_drops) begin
      if (!rst_n) begin
        reason_drop_count <= '0;
      end else begin
        reason_drop_count <= reason_drop_count + 1'b1;
      end
    end

    assign reason_drops[reason] = reason_drop_count;
  end

endmodule
