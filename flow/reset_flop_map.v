// Unit reset flop

module \$_DFF_P_ (
  input  D,
  input  C,
  output Q
);

  wire inverted;

  DFFHQNx1_ASAP7_75t_L _TECHMAP_REPLACE_ (
    .CLK(C),
    .D  (D),
    .QN (inverted)
  );

  assign Q = ~inverted;

endmodule
