module ibw_spine_apb
  import ibw_pkg::*;
(
  input  logic                     pclk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // apb
  input  logic [APB_ADDR_BITS-1:0] apb_addr,
  input  logic                     apb_sel,
  input  logic                     apb_enable,
  input  logic                     apb_write,
  // registers are at most 8 bits wide, so the upper write data bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [APB_DATA_BITS-1:0] apb_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [APB_DATA_BITS-1:0] apb_rdata,
  output logic                     apb_ready,
  output logic                     apb_slverr,

  // crossing to the core clock
  output logic                     request,
  output logic [APB_ADDR_BITS-1:0] hold_addr,
  output logic                     hold_write,
  output logic [QUOTA_BITS-1:0]    hold_wdata,
  input  logic                     acknowledge,
  input  logic                     response_error,
  input  logic [APB_DATA_BITS-1:0] response_data,
  input  logic                     core_ready
);

  logic acknowledge_synced;
  logic core_ready_synced;
  logic idle;
  logic start;
  logic finish;
  logic refuse;
  logic clear;
  logic clk_hold;
  logic clk_apb_response;

  ibw_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  ibw_sync u_core_ready_sync (
    .clk (pclk),
    .d   (core_ready),
    .q   (core_ready_synced)
  );

  // a request starts only once the core has dropped the acknowledge of the last
  // one, which may be a handshake abandoned by an apb reset
  assign idle = !request && !apb_ready;
  assign start = idle && apb_sel && core_ready_synced && !acknowledge_synced;
  assign finish = request && acknowledge_synced;
  assign refuse = idle && apb_sel && !core_ready_synced;
  assign clear = apb_ready && (apb_enable || !apb_sel);

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (finish) begin
      request <= 1'b0;
    end
  end

  // held stable for the whole handshake and never reset, so an apb reset cannot
  // change them under a core that is still finishing an access. their gate
  // takes no reset term either, or they would load in every cycle of a reset
  ibw_clock_gate u_gate_hold (
    .clk         (pclk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (clk_hold)
  );

  always_ff @(posedge clk_hold) begin
    hold_addr <= apb_addr;
    hold_write <= apb_write;
    hold_wdata <= apb_wdata[QUOTA_BITS-1:0];
  end

  // response, given in the access phase
  ibw_clock_gate u_gate_apb_response (
    .clk         (pclk),
    .enable      (refuse | finish | clear | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_apb_response)
  );

  always_ff @(posedge clk_apb_response) begin
    if (!rst_n) begin
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= '0;
    end else if (refuse) begin
      apb_ready <= 1'b1;
      apb_slverr <= 1'b1;
      apb_rdata <= '0;
    end else if (finish) begin
      apb_ready <= 1'b1;
      apb_slverr <= response_error;
      apb_rdata <= response_data;
    end else begin
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
    end
  end

endmodule
