// The locked cluster bench leaves min_spots open, so every solver_cluster gets this module bound in, which holds
// the input at the reset value of MIN_SPOTS, as the core register block drives it until the first write.
// The name solver_cluster.min_spots resolves upwards to the instance that the module is bound into.
module min_spots_after_reset;

  initial force solver_cluster.min_spots = 4'd6;

endmodule

bind solver_cluster min_spots_after_reset u_min_spots_after_reset ();
