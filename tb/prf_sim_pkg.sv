// Simulation-only controls read by the bench's macro models
package prf_sim_pkg;

  // Parity error injection: while armed, every fakeregfile_64x64 model that
  // writes row inject_row stores the word with bit 0 inverted.
  bit inject_armed = 1'b0;
  int unsigned inject_row = 0;

endpackage
