// simulation model of the kit's two-input AND, for the project's own runs;
// sign-off builds its cell models from Liberty
module AND2x2_ASAP7_75t_R (
  output wire Y,
  input  wire A,
  input  wire B
);

  assign Y = A & B;

endmodule
