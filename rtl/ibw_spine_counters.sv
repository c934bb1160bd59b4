module ibw_spine_counters
  import ibw_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,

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
  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (!rst_n) begin
        verdict_drops[port] <= '0;
      end else if (arrive[port] && arrive_drop) begin
        verdict_drops[port] <= verdict_drops[port] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (!rst_n) begin
        quota_drops[port] <= '0;
      end else if (quota_event[port]) begin
        quota_drops[port] <= quota_drops[port] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (!rst_n) begin
        nobuf_drops[port] <= '0;
      end else if (nobuf_event[port]) begin
        nobuf_drops[port] <= nobuf_drops[port] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (!rst_n) begin
        stray_count[port] <= '0;
      end else if (stray_event[port]) begin
        stray_count[port] <= stray_count[port] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int reason = 0; reason < REASONS; reason++) begin
      if (!rst_n) begin
        reason_drops[reason] <= '0;
      end else if ((|arrive) && arrive_drop && arrive_reason == REASON_BITS'(reason)) begin
        reason_drops[reason] <= reason_drops[reason] + 1'b1;
      end
    end
  end

endmodule
