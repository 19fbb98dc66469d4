// Sizes shared by the tile and the top.
package dgr_pkg;

  localparam int LANES = 4;  // multiply lanes per tile, 2 or 4

endpackage
