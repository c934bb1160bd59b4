module ibw_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic synced;
  logic bypass;

  ibw_sync u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (synced)
  );

  // test mode drives the flops' reset from the pin. the pin passes through a
  // cell of its own, so that scan_mode held low cuts it off for timing and
  // the crossing search however synthesis merges the logic behind it
  AND2x2_ASAP7_75t_R u_bypass (
    .A (scan_mode),
    .B (rst_n_in),
    .Y (bypass)
  );

  assign rst_n_out = bypass | (!scan_mode & synced);

endmodule
