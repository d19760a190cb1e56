// Column credit counters

module spp_column_credit (
  input  logic       clk,
  input  logic       rst,
  input  logic       checks_on,
  input  logic [3:0] credit_return,
  input  logic [3:0] used,
  output logic [3:0] has_credit,
  output logic [3:0] credit_after_grant,
  output logic [3:0] credit_without_grant
);

  logic [3:0][3:0] count;
  logic [3:0][3:0] count_returned;
  logic [3:0][3:0] count_next;

  // Add returns ahead of the grant, which arrives late in the cycle
  always_comb begin
    for (int vc = 0; vc < 4; vc++) begin
      count_returned[vc] = count[vc] + {3'b000, credit_return[vc]};
      count_next[vc] = used[vc] ? count_returned[vc] - 4'd1 : count_returned[vc];
      has_credit[vc] = |count[vc];
      credit_after_grant[vc] = count_returned[vc] > 4'd1;
      credit_without_grant[vc] = count_returned[vc] != 4'd0;
    end
  end

  // Update the counts
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // Check credit bounds
  for (genvar vc = 0; vc < 4; vc++) begin : g_check
    a_no_underflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_on !== 1'b1)
      used[vc] |-> count[vc] != 4'd0);
    a_no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_on !== 1'b1)
      !(count[vc] == 4'd15 && credit_return[vc] && !used[vc]));
  end

endmodule
