module ibw_spine_verdict
  import ibw_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // packet processor
  input  logic                               verdict_valid,
  input  logic [VERDICT_BITS-1:0]            verdict_data,

  // arrivals, for the counters
  output logic [PORTS-1:0]                   arrive,
  output logic                               arrive_drop,
  output logic [REASON_BITS-1:0]             arrive_reason,

  // partitions
  output logic [PORTS-1:0]                   part_verdict_valid,
  output logic [PORTS-1:0][TAG_BITS-1:0]     part_verdict_tag,
  output logic [PORTS-1:0]                   part_verdict_drop,
  output logic [PORTS-1:0][PAYLOAD_BITS-1:0] part_verdict_payload
);

  localparam int PORT_BITS = $clog2(PORTS);

  logic [PORT_BITS-1:0]    verdict_port;
  logic [TAG_BITS-1:0]     arrive_tag;
  logic [PAYLOAD_BITS-1:0] arrive_payload;

  assign verdict_port = verdict_data[VERDICT_BITS-1 -: PORT_BITS];

  // input register at the east edge, port decoded on entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        arrive[port] <= verdict_valid && (verdict_port == PORT_BITS'(port));
      end
    end
  end

  always_ff @(posedge clk) begin
    arrive_tag <= verdict_data[PAYLOAD_BITS+REASON_BITS+1 +: TAG_BITS];
    arrive_drop <= verdict_data[PAYLOAD_BITS+REASON_BITS];
    arrive_reason <= verdict_data[PAYLOAD_BITS +: REASON_BITS];
    arrive_payload <= verdict_data[PAYLOAD_BITS-1:0];
  end

  // port registers beside each partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_verdict_valid <= '0;
    end else begin
      part_verdict_valid <= arrive;
    end
  end

  // fields change only for the port's own verdicts, to keep the long buses quiet
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic                    clk_verdict;
    logic [TAG_BITS-1:0]     tag;
    logic                    drop;
    logic [PAYLOAD_BITS-1:0] payload;

    // no reset branch, so the gate stays shut through a reset to keep
    // these fields from loading in every cycle of it
    ibw_clock_gate u_gate_verdict (
      .clk         (clk),
      .enable      (arrive[port]),
      .test_enable (scan_en),
      .gated_clk   (clk_verdict)
    );

    always_ff @(posedge clk_verdict) begin
      tag <= arrive_tag;
      drop <= arrive_drop;
      payload <= arrive_payload;
    end

    assign part_verdict_tag[port] = tag;
    assign part_verdict_drop[port] = drop;
    assign part_verdict_payload[port] = payload;
  end

endmodule
