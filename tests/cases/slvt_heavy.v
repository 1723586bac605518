// Netlist with too many SLVT cells

module slvt_heavy (a, b, c, y, z);
 input a;
 input b;
 input c;
 output y;
 output z;

 wire n1;
 wire n2;
 wire n3;
 wire n4;

 TAPCELL_ASAP7_75t_L tap_0 ();
 NAND2xp5_ASAP7_75t_SL u_nand (.A(a),
    .B(b),
    .Y(n1));
 INVx1_ASAP7_75t_SL u_inv (.A(n1),
    .Y(n2));
 AND2x2_ASAP7_75t_L u_and (.A(n2),
    .B(c),
    .Y(n3));
 BUFx2_ASAP7_75t_R u_buf (.A(n3),
    .Y(y));
 OR2x2_ASAP7_75t_R u_or (.A(a),
    .B(n3),
    .Y(n4));
 INVx2_ASAP7_75t_SL \u_out[0]  (.A(n4),
    .Y(z));
endmodule
