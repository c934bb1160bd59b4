module ibw_spine_merge
  import ibw_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // port queues
  input  logic [PORTS-1:0]                     nonempty,
  input  logic [PORTS-1:0][PORT_DESC_BITS-1:0] head,
  output logic [PORTS-1:0]                     pop,

  // queue manager
  output logic                                 desc_valid,
  output logic [DESC_BITS-1:0]                 desc_data,
  input  logic                                 desc_credit,

  // credits register
  input  logic                                 credits_write,
  input  logic [CREDIT_BITS-1:0]               credits_wdata,
  output logic [CREDIT_BITS-1:0]               credits
);

  localparam int PORT_BITS = $clog2(PORTS);

  logic                      credit_return;
  logic                      has_credit;
  logic                      send;
  logic [PORT_BITS-1:0]      last_port;
  logic [PORTS-1:0]          after_last;
  logic [PORTS-1:0]          candidates;
  logic [PORTS-1:0]          grant;
  logic [PORT_BITS-1:0]      grant_port;
  logic [PORT_DESC_BITS-1:0] grant_data;
  logic                      clk_descriptor;
  logic                      credits_change;
  logic                      clk_credits;

  // credit return, registered at the east edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= desc_credit;
    end
  end

  // a credit returned in this cycle can be spent at once
  assign has_credit = (credits != '0) || credit_return;

  // round robin, starting after the last port served
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      after_last[port] = (PORT_BITS'(port) > last_port);
    end
  end

  assign candidates = (|(nonempty & after_last)) ? (nonempty & after_last) : nonempty;
  assign grant = candidates & (~candidates + 1'b1);
  assign send = has_credit && (|nonempty);
  assign pop = send ? grant : '0;

  always_comb begin
    grant_port = '0;
    grant_data = '0;
    for (int port = 0; port < PORTS; port++) begin
      if (grant[port]) begin
        grant_port = grant_port | PORT_BITS'(port);
        grant_data = grant_data | head[port];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_port <= PORT_BITS'(PORTS - 1);
    end else if (send) begin
      last_port <= grant_port;
    end
  end

  // output register at the east edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= send;
    end
  end

  // no reset branch, so the gate stays shut through a reset to keep
  // these fields from loading in every cycle of it
  ibw_clock_gate u_gate_descriptor (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (clk_descriptor)
  );

  always_ff @(posedge clk_descriptor) begin
    desc_data <= {grant_port, grant_data};
  end

  // credits toward the queue manager
  assign credits_change = credits_write | (send ^ credit_return);

  ibw_clock_gate u_gate_credits (
    .clk         (clk),
    .enable      (credits_change | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_credits)
  );

  always_ff @(posedge clk_credits) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(CREDIT_DEFAULT);
    end else if (credits_write) begin
      credits <= credits_wdata;
    end else if (send && !credit_return) begin
      credits <= credits - 1'b1;
    end else begin
      credits <= credits + 1'b1;
    end
  end

endmodule
