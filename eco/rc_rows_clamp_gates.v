// Gate-level patch of the RC_ROWS clamp, built from spare cells only.
module rc_rows_clamp_gates (
  input  qn1, qn2, qn5,          // complements of access_data_q[1], [2], [5]
  input  v1, v3, v4, v5,         // access_data_q[1], [3], [4], [5]
  input  l0, l2, l3, l4,         // write data legs of rows_q bits 0, 2, 3, 4 (data and not reset)
  output l0_new, l1_new, l2_new, l3_new, l4_new
);
  wire t43, o432, z, y, x, l0n, c1n, l2n, l3i;

  // OR OF THE LOW BITS
  NOR2x1_ASAP7_75t_L  u_t43  (.A(v4), .B(v3), .Y(t43));
  NAND2x1_ASAP7_75t_L u_o432 (.A(t43), .B(qn2), .Y(o432));
  NOR2x1_ASAP7_75t_L  u_z    (.A(o432), .B(v1), .Y(z));

  // BIT 0
  XOR2x1_ASAP7_75t_L  u_y    (.A(qn5), .B(z), .Y(y));
  NAND2x1_ASAP7_75t_L u_l0n  (.A(l0), .B(y), .Y(l0n));
  INVx1_ASAP7_75t_L   u_l0   (.A(l0n), .Y(l0_new));

  // BIT 1
  XOR2x1_ASAP7_75t_L  u_x    (.A(qn5), .B(o432), .Y(x));
  NOR2x1_ASAP7_75t_L  u_c1n  (.A(v1), .B(x), .Y(c1n));
  INVx1_ASAP7_75t_L   u_l1   (.A(c1n), .Y(l1_new));

  // BITS 2 TO 4
  NAND2x1_ASAP7_75t_L u_l2n  (.A(l2), .B(qn5), .Y(l2n));
  INVx1_ASAP7_75t_L   u_l2   (.A(l2n), .Y(l2_new));
  INVx1_ASAP7_75t_L   u_l3i  (.A(l3), .Y(l3i));
  NOR2x1_ASAP7_75t_L  u_l3   (.A(l3i), .B(v5), .Y(l3_new));
  AO22x1_ASAP7_75t_L  u_l4   (.A1(l4), .A2(qn5), .B1(1'b0), .B2(1'b0), .Y(l4_new));
endmodule
