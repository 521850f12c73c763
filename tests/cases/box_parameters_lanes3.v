// ----------------------------------------------------------------------------
// box_parameters_lanes3.v : top netlist whose STU instance asks three lanes
// ----------------------------------------------------------------------------
module fst_top (clk, lane_enable);
  input clk;
  input [2:0] lane_enable;

  fst_stu #(.LANES(32'sh00000003)) u_stu (
    .clk(clk),
    .in_lane_enable(lane_enable)
  );
endmodule
