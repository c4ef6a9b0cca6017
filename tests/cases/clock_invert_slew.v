// Probe input for tests/cases/clock_invert_slew.tcl: the TAP's falling-edge clock made two ways from
// kit cells, the xnor2 of bcfe_clock_invert and an inverter with a mux2, each into one flop.
module clock_invert_xnor (input tck, input tm, input d, output q);
  wire n1, ck;
  sg13g2_buf_16 u_buf (.A(tck), .X(n1));
  sg13g2_xnor2_1 u_xnor (.A(n1), .B(tm), .Y(ck));
  sg13g2_dfrbp_1 u_flop (.CLK(ck), .D(d), .RESET_B(1'b1), .Q(q), .Q_N());
endmodule

module clock_invert_mux (input tck, input tm, input d, output q);
  wire n1, n2, ck;
  sg13g2_buf_16 u_buf (.A(tck), .X(n1));
  sg13g2_inv_1 u_inv (.A(n1), .Y(n2));
  sg13g2_mux2_1 u_mux (.A0(n2), .A1(n1), .S(tm), .X(ck));
  sg13g2_dfrbp_1 u_flop (.CLK(ck), .D(d), .RESET_B(1'b1), .Q(q), .Q_N());
endmodule
