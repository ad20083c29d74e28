module \$_SDFF_PP0_ (input C, D, R, output Q);
  wire next = D;
  wire gated;
  AND2x2_ASAP7_75t_L reset_gate (.A(next), .B(~R), .Y(gated));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(gated), .Q(Q));
endmodule

module \$_SDFFE_PP0P_ (input C, D, E, R, output Q);
  wire next = E ? D : Q;
  wire gated;
  AND2x2_ASAP7_75t_L reset_gate (.A(next), .B(~R), .Y(gated));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(gated), .Q(Q));
endmodule

module \$_SDFFE_PP0N_ (input C, D, E, R, output Q);
  wire next = E ? Q : D;
  wire gated;
  AND2x2_ASAP7_75t_L reset_gate (.A(next), .B(~R), .Y(gated));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(gated), .Q(Q));
endmodule

module \$_SDFF_PP1_ (input C, D, R, output Q);
  wire next = D;
  wire gated;
  OR2x2_ASAP7_75t_L reset_gate (.A(next), .B(R), .Y(gated));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(gated), .Q(Q));
endmodule

module \$_SDFFE_PP1P_ (input C, D, E, R, output Q);
  wire next = E ? D : Q;
  wire gated;
  OR2x2_ASAP7_75t_L reset_gate (.A(next), .B(R), .Y(gated));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(gated), .Q(Q));
endmodule

module \$_SDFFE_PP1N_ (input C, D, E, R, output Q);
  wire next = E ? Q : D;
  wire gated;
  OR2x2_ASAP7_75t_L reset_gate (.A(next), .B(R), .Y(gated));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(gated), .Q(Q));
endmodule

module \$_SDFF_PN0_ (input C, D, R, output Q);
  wire next = D;
  wire gated;
  AND2x2_ASAP7_75t_L reset_gate (.A(next), .B(R), .Y(gated));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(gated), .Q(Q));
endmodule

module \$_SDFFE_PN0P_ (input C, D, E, R, output Q);
  wire next = E ? D : Q;
  wire gated;
  AND2x2_ASAP7_75t_L reset_gate (.A(next), .B(R), .Y(gated));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(gated), .Q(Q));
endmodule

module \$_SDFFE_PN0N_ (input C, D, E, R, output Q);
  wire next = E ? Q : D;
  wire gated;
  AND2x2_ASAP7_75t_L reset_gate (.A(next), .B(R), .Y(gated));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(gated), .Q(Q));
endmodule

module \$_SDFF_PN1_ (input C, D, R, output Q);
  wire next = D;
  wire gated;
  OR2x2_ASAP7_75t_L reset_gate (.A(next), .B(~R), .Y(gated));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(gated), .Q(Q));
endmodule

module \$_SDFFE_PN1P_ (input C, D, E, R, output Q);
  wire next = E ? D : Q;
  wire gated;
  OR2x2_ASAP7_75t_L reset_gate (.A(next), .B(~R), .Y(gated));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(gated), .Q(Q));
endmodule

module \$_SDFFE_PN1N_ (input C, D, E, R, output Q);
  wire next = E ? Q : D;
  wire gated;
  OR2x2_ASAP7_75t_L reset_gate (.A(next), .B(~R), .Y(gated));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(gated), .Q(Q));
endmodule
