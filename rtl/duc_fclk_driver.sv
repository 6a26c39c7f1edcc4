// Forwarded lane clock: the lane net inverted through kit cells that the layout can find and size
module duc_fclk_driver (
  input  logic lane_clk,
  output logic fclk
);

  logic inverted;

  // Kit cells rather than inferred logic, so synthesis keeps exactly this
  // chain and the layout can retune it from the measured lane arrivals.
  INVx2_ASAP7_75t_L u_invert (
    .A (lane_clk),
    .Y (inverted)
  );

  BUFx4_ASAP7_75t_L u_buffer (
    .A (inverted),
    .Y (fclk)
  );

endmodule
