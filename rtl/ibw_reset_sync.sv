module ibw_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic synced;

  ibw_sync u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (synced)
  );

  // test mode drives the flops' reset from the pin
  assign rst_n_out = scan_mode ? rst_n_in : synced;

endmodule
