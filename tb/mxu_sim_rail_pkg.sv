// Tile rail state shared by the testbench and the SRAM model
package mxu_sim_rail_pkg;

  // Benches without a regulator model see the rail on.
  bit vdd_tile_on = 1'b1;

endpackage
