// Netlist with too many SLVT cells

module ll_port (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;

  INVx1_ASAP7_75t_SL u_inv0 (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_SL u_nand (.A(n1), .B(b), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buf (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_L u_inv1 (.A(n3), .Y(y));
  TAPCELL_ASAP7_75t_L u_tap ();
endmodule
