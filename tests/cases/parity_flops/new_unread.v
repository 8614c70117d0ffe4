module lestes_ws (core_clk, fabric_clk, ret_valid, ret_mask, error_valid);
  input core_clk;
  input fabric_clk;
  input ret_valid;
  input [1:0] ret_mask;
  output error_valid;
  wire _00_;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire _05_;
  wire _06_;
  wire _07_;

  DFFHQNx1_ASAP7_75t_L \u_sched0.r2_valid$_DFF_P_  (
    .CLK(core_clk),
    .D(ret_valid),
    .QN(_00_)
  );
  AND2x2_ASAP7_75t_R _10_ (
    .A(_00_),
    .B(ret_mask[0]),
    .Y(_01_)
  );
  XOR2x1_ASAP7_75t_R _12_ (
    .A(ret_mask[0]),
    .B(ret_mask[1]),
    .Y(_03_)
  );
  DFFHQNx1_ASAP7_75t_L \u_sched0.r3_parity_error$_SDFF_PN0_  (
    .CLK(core_clk),
    .D(_03_),
    .QN(_04_)
  );
  INVx1_ASAP7_75t_R _13_ (
    .A(_04_),
    .Y(_05_)
  );
  AND2x2_ASAP7_75t_R _15_ (
    .A(_05_),
    .B(1'b0),
    .Y(_07_)
  );
  OR2x2_ASAP7_75t_R _14_ (
    .A(_01_),
    .B(_07_),
    .Y(_06_)
  );
  DFFHQNx1_ASAP7_75t_L \u_sched0.error_valid$_SDFF_PN0_  (
    .CLK(core_clk),
    .D(_06_),
    .QN(_02_)
  );
  INVx1_ASAP7_75t_R _11_ (
    .A(_02_),
    .Y(error_valid)
  );
endmodule
