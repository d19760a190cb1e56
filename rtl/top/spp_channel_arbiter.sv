// Output channel arbiter

module spp_channel_arbiter (
  input  logic            clk,
  input  logic            rst,
  input  logic            checks_on,
  input  logic [7:0]      request,
  input  logic [7:0][1:0] output_vc,
  input  logic [7:0][1:0] input_vc,
  input  logic [7:0]      head,
  input  logic [7:0]      tail,
  input  logic [3:0]      credit_return,
  output logic [7:0]      grant,
  output logic [3:0][7:0] ready,
  output logic [7:0]      select,
  output logic            select_valid
);

  logic [3:0]           lock_held;
  logic [3:0][7:0]      lock_owner;
  logic [3:0][1:0]      lock_input_vc;
  logic [3:0][7:0]      waiting;
  logic [3:0][27:0]     order;
  logic [3:0][7:0]      turn;
  logic [3:0][7:0]      head_open;

  logic [3:0]           has_credit;
  logic [3:0]           credit_after_grant;
  logic [3:0]           credit_without_grant;

  logic [3:0][7:0][7:0] head_order;
  logic [7:0][7:0]      channel_order;
  logic [7:0][1:0]      refusals;
  logic [7:0][7:0]      channel_ahead;

  logic [3:0][7:0]      on_vc;
  logic [3:0][7:0][7:0] joined_earlier;
  logic [3:0][7:0]      oldest;
  logic [3:0][7:0]      head_candidate;
  logic [3:0][7:0]      body_request;
  logic [3:0][7:0]      vc_winner;
  logic [7:0]           eligible;
  logic                 any_eligible;

  logic [3:0][7:0]      head_request;
  logic [3:0][1:0]      winner_input_vc;
  logic [3:0]           winner_tail;
  logic [3:0]           owner_tail;
  logic [3:0][7:0]      newcomer;
  logic [3:0][7:0]      member;
  logic [3:0][27:0]     order_next;
  logic [3:0][7:0][7:0] joined_next;
  logic [3:0][7:0]      others_kept;
  logic [3:0][7:0]      others_after_head;
  logic [3:0][7:0]      next_kept;
  logic [3:0][7:0]      next_after_head;
  logic [3:0]           head_won;
  logic [3:0][7:0]      turn_granted;
  logic [3:0][7:0]      turn_refused;
  logic [3:0][7:0]      open_granted;
  logic [3:0][7:0]      open_refused;

  logic [3:0]           used;
  logic [3:0]           head_granted;
  logic [3:0]           head_granted_last;
  logic [3:0]           lock_taken;
  logic [3:0]           lock_freed;
  logic [3:0][7:0]      ready_granted;
  logic [3:0][7:0]      ready_refused;

  // Expand an order into a matrix
  // Bit k of an order stands for the k-th tile pair (i, j) with i below j, counted with j running fastest, and is set
  // when tile i joined the waiting set before tile j. Entry [j][i] of the matrix is set when tile i joined before j.
  function automatic logic [7:0][7:0] expand(input logic [27:0] order_bits);
    logic [7:0][7:0] earlier;
    int              index;
    earlier = '0;
    index = 0;
    for (int i = 0; i < 8; i++) begin
      for (int j = i + 1; j < 8; j++) begin
        earlier[j][i] = order_bits[index];
        earlier[i][j] = ~order_bits[index];
        index++;
      end
    end
    return earlier;
  endfunction

  // Count credits per output VC
  spp_column_credit u_credit (
    .clk                  (clk),
    .rst                  (rst),
    .checks_on            (checks_on),
    .credit_return        (credit_return),
    .used                 (used),
    .has_credit           (has_credit),
    .credit_after_grant   (credit_after_grant),
    .credit_without_grant (credit_without_grant)
  );

  // Keep one order per output VC for heads and one for the channel
  // Both move past the registered grant. A granted head is always the
  // channel's winner, so its output VC only needs to know that it was a head.
  for (genvar vc = 0; vc < 4; vc++) begin : g_head
    spp_round_robin #(.WIDTH(8)) u_head_order (
      .clk     (clk),
      .rst     (rst),
      .advance (head_granted_last[vc]),
      .winner  (select[6:0]),
      .ahead   (head_order[vc])
    );
  end

  spp_round_robin #(.WIDTH(8)) u_channel_order (
    .clk     (clk),
    .rst     (rst),
    .advance (select_valid),
    .winner  (select[6:0]),
    .ahead   (channel_order)
  );

  // Sort requests into head candidates and owner bodies
  // The registered open bits already hold the credit, the free lock and the
  // tile whose turn it was, and the registered ready bit the credit and the
  // owner, so only the input VC is added here.
  always_comb begin
    for (int vc = 0; vc < 4; vc++) begin
      for (int tile = 0; tile < 8; tile++) begin
        on_vc[vc][tile] = output_vc[tile] == 2'(vc);
        head_request[vc][tile] = request[tile] & head[tile] & on_vc[vc][tile];
        head_candidate[vc][tile] = head_request[vc][tile] & head_open[vc][tile];
        body_request[vc][tile] = request[tile] & ~head[tile] & on_vc[vc][tile] & ready[vc][tile] &
            lock_held[vc] & (lock_input_vc[vc] == input_vc[tile]);
      end
    end
  end

  // Pick one head per output VC, then one tile for the channel
  always_comb begin
    eligible = '0;
    for (int vc = 0; vc < 4; vc++) begin
      for (int tile = 0; tile < 8; tile++) begin
        vc_winner[vc][tile] = head_candidate[vc][tile] & ~|(head_candidate[vc] & head_order[vc][tile]);
      end
      eligible = eligible | body_request[vc] | vc_winner[vc];
    end
    for (int tile = 0; tile < 8; tile++) begin
      grant[tile] = eligible[tile] & ~|(eligible & channel_ahead[tile]);
    end
  end

  // Put tiles refused more often in a row ahead of the others
  // A refused tile is ignored for a cycle and then repeats its request, so it
  // only meets tiles refused in the same cycles. With one bit, tiles granted in
  // the cycles between could steer the round robin past it without end.
  always_comb begin
    for (int tile = 0; tile < 8; tile++) begin
      for (int other = 0; other < 8; other++) begin
        channel_ahead[tile][other] = (refusals[other] > refusals[tile]) |
            ((refusals[other] == refusals[tile]) & channel_order[tile][other]);
      end
    end
  end

  // Count eligible refusals up to three
  always_ff @(posedge clk) begin
    if (rst) begin
      refusals <= '0;
    end else begin
      for (int tile = 0; tile < 8; tile++) begin
        if (request[tile] & (~eligible[tile] | grant[tile])) begin
          refusals[tile] <= '0;
        end else if (request[tile] & (refusals[tile] != 2'd3)) begin
          refusals[tile] <= refusals[tile] + 2'd1;
        end
      end
    end
  end

  assign any_eligible = |eligible;

  // Order the waiting tiles after this cycle's refusals
  // Every head requester outside the set joins it behind the members, unless
  // its head is granted, and requesters of one cycle join in the order of the
  // head round robin. The order of a granted requester is left as it is,
  // because only members read it.
  always_comb begin
    for (int vc = 0; vc < 4; vc++) begin
      int index;
      newcomer[vc] = head_request[vc] & ~waiting[vc];
      member[vc] = waiting[vc] | newcomer[vc];
      index = 0;
      for (int i = 0; i < 8; i++) begin
        for (int j = i + 1; j < 8; j++) begin
          if (newcomer[vc][j]) begin
            order_next[vc][index] = ~newcomer[vc][i] | head_order[vc][j][i];
          end else begin
            order_next[vc][index] = ~newcomer[vc][i] & order[vc][index];
          end
          index++;
        end
      end
    end
  end

  // Find the next turn in the new order
  // The tile whose turn it was asks in the next cycle, so the turn goes to the
  // oldest other member: among the members with the head winner kept, or
  // with it taken out when its head is granted.
  always_comb begin
    for (int vc = 0; vc < 4; vc++) begin
      joined_next[vc] = expand(order_next[vc]);
      others_kept[vc] = member[vc] & ~turn[vc];
      others_after_head[vc] = member[vc] & ~turn[vc] & ~vc_winner[vc];
      for (int tile = 0; tile < 8; tile++) begin
        next_kept[vc][tile] = others_kept[vc][tile] & ~|(others_kept[vc] & joined_next[vc][tile]);
        next_after_head[vc][tile] = others_after_head[vc][tile] & ~|(others_after_head[vc] & joined_next[vc][tile]);
      end
    end
  end

  // Prepare both outcomes of each output VC before the grant is known
  // A free output VC is shown to every tile while none waits, and otherwise
  // to the tile whose turn it is and to the tiles outside the set, which can
  // then ask and join. The open bits let a head through in the next cycle:
  // from any tile while none waits, and otherwise only from the tile whose
  // turn it is now, whose request that is. A head winner refused by the
  // channel keeps the turn and closes the output VC through its ignored cycle.
  always_comb begin
    for (int vc = 0; vc < 4; vc++) begin
      winner_tail[vc] = |(vc_winner[vc] & tail);
      owner_tail[vc] = |(body_request[vc] & tail);
      head_won[vc] = |vc_winner[vc];
      winner_input_vc[vc] = '0;
      for (int tile = 0; tile < 8; tile++) begin
        winner_input_vc[vc] = winner_input_vc[vc] | ({2{vc_winner[vc][tile]}} & input_vc[tile]);
      end
      if (lock_held[vc]) begin
        turn_granted[vc] = owner_tail[vc] ? next_kept[vc] : '0;
        ready_granted[vc] = owner_tail[vc] ? (~member[vc] | next_kept[vc]) : lock_owner[vc];
        open_granted[vc] = owner_tail[vc] ? ({8{~|member[vc]}} | turn[vc]) : '0;
        turn_refused[vc] = '0;
        ready_refused[vc] = lock_owner[vc];
        open_refused[vc] = '0;
      end else begin
        turn_granted[vc] = winner_tail[vc] ? next_after_head[vc] : '0;
        ready_granted[vc] = winner_tail[vc] ? (~(member[vc] & ~vc_winner[vc]) | next_after_head[vc]) : vc_winner[vc];
        open_granted[vc] = winner_tail[vc] ? ({8{~|(member[vc] & ~vc_winner[vc])}} | turn[vc]) : '0;
        turn_refused[vc] = head_won[vc] ? vc_winner[vc] : next_kept[vc];
        ready_refused[vc] = ~member[vc] | turn_refused[vc];
        open_refused[vc] = head_won[vc] ? '0 : ({8{~|member[vc]}} | turn[vc]);
      end
      turn_granted[vc] = {8{credit_after_grant[vc]}} & turn_granted[vc];
      ready_granted[vc] = {8{credit_after_grant[vc]}} & ready_granted[vc];
      open_granted[vc] = {8{credit_after_grant[vc]}} & open_granted[vc];
      turn_refused[vc] = {8{credit_without_grant[vc]}} & turn_refused[vc];
      ready_refused[vc] = {8{credit_without_grant[vc]}} & ready_refused[vc];
      open_refused[vc] = {8{credit_without_grant[vc]}} & open_refused[vc];
    end
  end

  // Decode the grant per output VC
  always_comb begin
    for (int vc = 0; vc < 4; vc++) begin
      used[vc] = |(grant & on_vc[vc]);
      head_granted[vc] = used[vc] & ~lock_held[vc];
      lock_taken[vc] = head_granted[vc] & ~winner_tail[vc];
      lock_freed[vc] = used[vc] & lock_held[vc] & owner_tail[vc];
    end
  end

  // Take or free the locks
  always_ff @(posedge clk) begin
    if (rst) begin
      lock_held <= '0;
      lock_owner <= '0;
      lock_input_vc <= '0;
    end else begin
      for (int vc = 0; vc < 4; vc++) begin
        if (lock_taken[vc]) begin
          lock_held[vc] <= 1'b1;
          lock_owner[vc] <= vc_winner[vc];
          lock_input_vc[vc] <= winner_input_vc[vc];
        end else if (lock_freed[vc]) begin
          lock_held[vc] <= 1'b0;
        end
      end
    end
  end

  // Update the waiting sets and the turns
  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= '0;
      order <= '0;
      turn <= '0;
      head_open <= '0;
    end else begin
      for (int vc = 0; vc < 4; vc++) begin
        waiting[vc] <= member[vc] & ~(grant & head_request[vc]);
        turn[vc] <= used[vc] ? turn_granted[vc] : turn_refused[vc];
        head_open[vc] <= used[vc] ? open_granted[vc] : open_refused[vc];
      end
      order <= order_next;
    end
  end

  // Decode the oldest member from the order for the checks
  always_comb begin
    for (int vc = 0; vc < 4; vc++) begin
      joined_earlier[vc] = expand(order[vc]);
      for (int tile = 0; tile < 8; tile++) begin
        oldest[vc][tile] = waiting[vc][tile] & ~|(waiting[vc] & joined_earlier[vc][tile]);
      end
    end
  end

  // Register ready for the tiles
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= '0;
    end else begin
      for (int vc = 0; vc < 4; vc++) begin
        ready[vc] <= used[vc] ? ready_granted[vc] : ready_refused[vc];
      end
    end
  end

  // Register the crossbar select and the head grants
  always_ff @(posedge clk) begin
    if (rst) begin
      select <= '0;
      select_valid <= 1'b0;
      head_granted_last <= '0;
    end else begin
      select <= grant;
      select_valid <= any_eligible;
      head_granted_last <= head_granted;
    end
  end

  // Check grant rules
  a_one_grant: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_on !== 1'b1)
    $onehot0(grant));

  for (genvar vc = 0; vc < 4; vc++) begin : g_check_vc
    a_grant_has_credit: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_on !== 1'b1)
      used[vc] |-> has_credit[vc]);
    a_one_head_winner: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_on !== 1'b1)
      $onehot0(vc_winner[vc]));
    a_one_body: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_on !== 1'b1)
      $onehot0(body_request[vc]));
    a_one_oldest: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_on !== 1'b1)
      $onehot(oldest[vc]) || waiting[vc] == '0);
    a_one_turn: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_on !== 1'b1)
      $onehot0(turn[vc]) && (turn[vc] & ~waiting[vc]) == '0 && !(lock_held[vc] && turn[vc] != '0));
    a_turn_passes: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_on !== 1'b1)
      turn[vc] != '0 |=> turn[vc] != $past(turn[vc]));
    for (genvar tile = 0; tile < 8; tile++) begin : g_check_tile
      a_ready_matches_state: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_on !== 1'b1)
        ready[vc][tile] == (has_credit[vc] &&
          (lock_held[vc] ? lock_owner[vc][tile] : (!waiting[vc][tile] || turn[vc][tile]))));
      a_head_needs_free_lock: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_on !== 1'b1)
        (grant[tile] && head_request[vc][tile]) |-> !lock_held[vc]);
      a_head_after_turn: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_on !== 1'b1)
        !turn[vc][tile] |=> !(grant[tile] && head_request[vc][tile] && waiting[vc] != '0));
      a_body_only_to_owner: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_on !== 1'b1)
        (grant[tile] && on_vc[vc][tile] && !head[tile]) |->
          (lock_held[vc] && lock_owner[vc][tile] && lock_input_vc[vc] == input_vc[tile]));
      a_waiting_needs_request: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_on !== 1'b1)
        (!waiting[vc][tile] && !head_request[vc][tile]) |=> !waiting[vc][tile]);
      a_head_grant_leaves: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_on !== 1'b1)
        (grant[tile] && head_request[vc][tile]) |=> !waiting[vc][tile]);
      a_joins_behind_members: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_on !== 1'b1)
        !waiting[vc][tile] |=>
          (!waiting[vc][tile] || (waiting[vc] & $past(waiting[vc]) & ~joined_earlier[vc][tile]) == '0));
    end
  end

endmodule
