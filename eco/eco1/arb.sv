// ECO 1 gate patch: the ports that keep contending for their bank under the
// new order, the replay and the loss bits' next state
module prf_eco1_arb (
  input  logic [7:0]  valid_n,
  input  logic [15:0] bank_n,
  input  logic [7:0]  lost_once_n,
  input  logic [7:0]  lost_twice_n,
  input  logic        reverse_order_n,
  input  logic        rst_n,
  output logic [7:0]  contending_n,
  output logic [7:0]  replay,
  output logic [7:0]  lost_once_next,
  output logic [7:0]  lost_twice_next,
  output logic        reverse_order_next
);

  // The base's registers give inverted outputs
  logic [7:0]  valid;
  logic [15:0] bank;
  logic [7:0]  lost_once;
  logic [7:0]  lost_twice;
  logic        reverse_order;
  logic        rst;

  assign valid = ~valid_n;
  assign bank = ~bank_n;
  assign lost_once = ~lost_once_n;
  assign lost_twice = ~lost_twice_n;
  assign reverse_order = ~reverse_order_n;
  assign rst = ~rst_n;

  // Pairs of valid ports on one bank, and which of each pair goes first
  logic [7:0][7:0] ahead;

  always_comb begin
    ahead = '0;
    for (int p = 1; p < 8; p++) begin
      for (int i = 0; i < p; i++) begin
        if (valid[i] && valid[p] && bank[2*i +: 2] == bank[2*p +: 2]) begin
          if ((lost_twice[p] & ~lost_twice[i]) | (lost_once[p] & ~lost_once[i])
              | (lost_twice[p] & lost_twice[i] & reverse_order)) begin
            ahead[i][p] = 1'b1;
          end else begin
            ahead[p][i] = 1'b1;
          end
        end
      end
    end
  end

  // Two or more ahead, from a pair at a time
  logic [7:0] behind_two;
  logic [3:0] one;
  logic [3:0] two;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < 4; k++) begin
        one[k] = ahead[p][2*k] | ahead[p][2*k+1];
        two[k] = ahead[p][2*k] & ahead[p][2*k+1];
      end
      behind_two[p] = two[0] | two[1] | two[2] | two[3]
                      | ((one[0] | one[1]) & (one[2] | one[3]))
                      | (one[0] & one[1]) | (one[2] & one[3]);
    end
  end

  // Winners, replay and the loss bits
  logic [7:0] won;

  assign contending_n = ~(valid & ~behind_two);
  assign won = valid & ~behind_two & {8{~rst}};
  assign replay = valid & ~won;
  assign lost_once_next = (lost_once | valid) & ~won & {8{~rst}};
  assign lost_twice_next = (lost_twice | (valid & lost_once)) & ~won & {8{~rst}};
  assign reverse_order_next = ~reverse_order & ~rst;

endmodule
