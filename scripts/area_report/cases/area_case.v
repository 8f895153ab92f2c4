// ---------------------------------------------------------------------
// area_case.v   hold buffers of every repair's names
// ---------------------------------------------------------------------

module area_case (input a, output y);
  wire n1, n2, n3, n4, n5, n6, n7;

  INVx2_ASAP7_75t_R   u_inverter       (.A(a),  .Y(n1));
  BUFx2_ASAP7_75t_R   hold1            (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R   eco_hold_3       (.A(n2), .Y(n3));
  HB1xp67_ASAP7_75t_R eco_hold_4_2     (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_SL  eco_fix_hold_5   (.A(n4), .Y(n5));
  BUFx2_ASAP7_75t_R   eco_fix_hold_6_1 (.A(n5), .Y(n6));
  BUFx2_ASAP7_75t_R   shift_hold_1_2   (.A(n6), .Y(n7));

  // Not a hold buffer's name
  BUFx2_ASAP7_75t_R   eco_holder       (.A(n7), .Y(y));
endmodule
