// Estimate only, not part of any revision: the new arbitration order of ECO 1
// (doc/spec.rst, Late changes) alone, as a gate module for the routed base,
// to size its patch against the 300-cell budget. make eco1-order-estimate
// synthesizes it with flow/eco_gates.tcl; its loss bits, their update and
// the bank-port multiplexers come on top.
module prf_eco1_order (
  input  logic [7:0]  valid,
  input  logic [15:0] bank,
  input  logic [7:0]  lost_once,
  input  logic [7:0]  lost_twice,
  input  logic        reverse_order,
  output logic [7:0]  ahead_one,
  output logic [7:0]  ahead_two
);
  logic [7:0][7:0] served_before, ahead_ports;
  logic more_losses, reversed_tie;
  logic [7:0] tree_one, tree_two;
  always_comb begin
    served_before = '0;
    for (int p = 0; p < 8; p++)
      for (int i = 0; i < p; i++) begin
        more_losses = (lost_twice[p] & ~lost_twice[i]) | (lost_once[p] & ~lost_once[i]);
        reversed_tie = lost_twice[p] & lost_twice[i] & reverse_order;
        served_before[p][i] = ~more_losses & ~reversed_tie;
        served_before[i][p] = more_losses | reversed_tie;
      end
    for (int p = 0; p < 8; p++)
      for (int i = 0; i < 8; i++)
        ahead_ports[p][i] = i != p && valid[i] && bank[2*i +: 2] == bank[2*p +: 2] && served_before[p][i];
    for (int p = 0; p < 8; p++) begin
      tree_one = ahead_ports[p]; tree_two = '0;
      for (int span = 1; span < 8; span = span * 2)
        for (int k = 0; k < 8; k = k + 2 * span) begin
          tree_two[k] = tree_two[k] | tree_two[k + span] | (tree_one[k] & tree_one[k + span]);
          tree_one[k] = tree_one[k] | tree_one[k + span];
        end
      ahead_one[p] = tree_one[0]; ahead_two[p] = tree_two[0];
    end
  end
endmodule
