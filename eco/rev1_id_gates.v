// Gate-level patch of revision 1: ID bit 4 reads 1, on one spare cell.
module rev1_id_gates (
  input  local_n4,      // complement of the local read data's bit 4, into the read-data mux
  input  id_read_n,     // low on a local read of ID with no core access waiting
  output local_n4_new   // replaces local_n4 at the read-data mux
);

  // AND2 FROM AN AO22 WITH ITS SECOND PAIR TIED LOW
  AO22x1_ASAP7_75t_L u_id_bit4 (.A1(local_n4), .A2(id_read_n), .B1(1'b0), .B2(1'b0), .Y(local_n4_new));

endmodule
