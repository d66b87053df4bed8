// ECO 2 gates for the routed base: the cap floor at the allocation loop.
//
// The routed base holds the registered cap room room[t][n] in scan flops
// with an inverted output only. This module takes those outputs and the
// inverted outputs of the occupancy registers, and gives the inverted
// room_open[t][n] = room[t][n] | (occupancy[t] + n < CAP_FLOOR) of the
// patched RTL (eco/eco2/rtl.patch). flow/eco_gates.py builds its gates into
// the base, at the loop's loads of each room flop, and proves the result
// against the ECO netlist. Bit t*9+b is occupancy[t][b], bit t*4+n room[t][n].
module prf_eco2_floor (
  input  logic [17:0] occupancy_n,
  input  logic [7:0]  room_n,
  output logic [7:0]  room_open_n
);
  localparam int CAP_FLOOR = 40;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      for (int n = 0; n < 4; n++) begin
        room_open_n[t * 4 + n] = room_n[t * 4 + n] & ~(~occupancy_n[t * 9 +: 9] < 9'(CAP_FLOOR - n));
      end
    end
  end
endmodule
