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
  logic [3:0][7:0]      served;

  logic [3:0]           has_credit;
  logic [3:0]           credit_after_grant;
  logic [3:0]           credit_without_grant;

  logic [3:0][7:0][7:0] head_order;
  logic [7:0][7:0]      channel_order;
  logic [7:0][1:0]      refusals;
  logic [7:0][7:0]      channel_ahead;

  logic [3:0][7:0]      on_vc;
  logic [3:0][7:0]      head_candidate;
  logic [3:0][7:0]      body_request;
  logic [3:0][7:0]      vc_winner;
  logic [7:0]           eligible;
  logic                 any_eligible;

  logic [3:0][7:0]      head_request;
  logic [3:0][1:0]      winner_input_vc;
  logic [3:0]           winner_tail;
  logic [3:0]           owner_tail;
  logic [3:0][7:0]      joins;
  logic [3:0][7:0]      member;
  logic [3:0][7:0]      other_member;
  logic [3:0][7:0]      member_alone;
  logic [3:0]           winner_alone;
  logic [3:0][7:0]      open_to;
  logic [3:0][7:0]      open_after_single;
  logic [3:0]           hold_valid;
  logic [3:0][7:0]      hold;
  logic [3:0][7:0]      reserve;
  logic [3:0][7:0]      open_without_grant;

  logic [3:0]           used;
  logic [3:0]           head_granted;
  logic [3:0]           head_granted_last;
  logic [3:0]           lock_taken;
  logic [3:0]           lock_freed;
  logic [3:0][7:0]      ready_granted;
  logic [3:0][7:0]      ready_refused;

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
  // The registered ready bit already holds the credit, the owner and the
  // waiting set, so only the lock state and the input VC are added here.
  always_comb begin
    for (int vc = 0; vc < 4; vc++) begin
      for (int tile = 0; tile < 8; tile++) begin
        on_vc[vc][tile] = output_vc[tile] == 2'(vc);
        head_request[vc][tile] = request[tile] & head[tile] & on_vc[vc][tile];
        head_candidate[vc][tile] = head_request[vc][tile] & ready[vc][tile] & ~lock_held[vc];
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

  // Prepare both outcomes of each output VC before the grant is known
  // A head requester joins the waiting set unless it is granted, or the set has
  // members and the tile was served since the set last emptied. Only the head
  // winner can be granted a head, and only the owner a body or tail. Whether
  // the winner is the only member is found per tile ahead of the winner, to
  // keep it off the late path. A free output VC is open to the members and to
  // the tiles not served, or to every tile while the set is empty. A refused
  // head winner keeps the free output VC reserved through its ignored cycle
  // and its repeated request, because another head could otherwise take the VC
  // while the winner cannot ask. There is a winner exactly when there is a
  // candidate, so the reservation is selected by the earlier candidate bits.
  always_comb begin
    for (int vc = 0; vc < 4; vc++) begin
      joins[vc] = head_request[vc] & ({8{~|waiting[vc]}} | ~served[vc]);
      member[vc] = waiting[vc] | joins[vc];
      for (int tile = 0; tile < 8; tile++) begin
        member_alone[vc][tile] = ~|(member[vc] & ~(8'd1 << tile));
      end
      other_member[vc] = (member[vc] | ~served[vc]) & ~vc_winner[vc];
      winner_alone[vc] = |(vc_winner[vc] & member_alone[vc]);
      open_to[vc] = member[vc] | ~served[vc] | {8{~|member[vc]}};
      open_after_single[vc] = other_member[vc] | {8{winner_alone[vc]}};
      hold[vc] = {8{hold_valid[vc]}} & ready[vc];
      reserve[vc] = vc_winner[vc] | hold[vc];
      open_without_grant[vc] = (|head_candidate[vc] | hold_valid[vc]) ? reserve[vc] : open_to[vc];
      winner_tail[vc] = |(vc_winner[vc] & tail);
      owner_tail[vc] = |(body_request[vc] & tail);
      winner_input_vc[vc] = '0;
      for (int tile = 0; tile < 8; tile++) begin
        winner_input_vc[vc] = winner_input_vc[vc] | ({2{vc_winner[vc][tile]}} & input_vc[tile]);
      end
      if (lock_held[vc]) begin
        ready_granted[vc] = {8{credit_after_grant[vc]}} & (owner_tail[vc] ? open_to[vc] : lock_owner[vc]);
        ready_refused[vc] = {8{credit_without_grant[vc]}} & lock_owner[vc];
      end else begin
        ready_granted[vc] = {8{credit_after_grant[vc]}} & (winner_tail[vc] ? open_after_single[vc] : vc_winner[vc]);
        ready_refused[vc] = {8{credit_without_grant[vc]}} & open_without_grant[vc];
      end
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

  // Update the waiting sets
  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= '0;
    end else begin
      for (int vc = 0; vc < 4; vc++) begin
        waiting[vc] <= member[vc] & ~(grant & head_request[vc]);
      end
    end
  end

  // Update the served sets
  // A grant that empties the waiting set starts a new round with the granted tile alone.
  always_ff @(posedge clk) begin
    if (rst) begin
      served <= '0;
    end else begin
      for (int vc = 0; vc < 4; vc++) begin
        if (head_granted[vc]) begin
          served[vc] <= (|waiting[vc] & winner_alone[vc]) ? vc_winner[vc] : served[vc] | vc_winner[vc];
        end
      end
    end
  end

  // Remember for one cycle that the head winner was refused
  // The registered ready bits then show the winner alone, so they name it.
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= '0;
    end else begin
      for (int vc = 0; vc < 4; vc++) begin
        hold_valid[vc] <= ~used[vc] & |head_candidate[vc];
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
    for (genvar tile = 0; tile < 8; tile++) begin : g_check_tile
      a_ready_matches_state: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_on !== 1'b1)
        ready[vc][tile] == (has_credit[vc] &&
          (lock_held[vc] ? lock_owner[vc][tile] :
           (hold_valid[vc] || $past(hold_valid[vc])) ?
             (hold_valid[vc] ? $past(vc_winner[vc][tile]) : $past(vc_winner[vc][tile], 2)) :
           (waiting[vc] == '0 || waiting[vc][tile] || !served[vc][tile]))));
      a_head_needs_free_lock: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_on !== 1'b1)
        (grant[tile] && head_request[vc][tile]) |-> !lock_held[vc]);
      a_head_respects_waiting: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_on !== 1'b1)
        (grant[tile] && head_request[vc][tile]) |-> (waiting[vc] == '0 || waiting[vc][tile] || !served[vc][tile]));
      a_served_needs_grant: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_on !== 1'b1)
        (!served[vc][tile] && !(grant[tile] && head_request[vc][tile])) |=> !served[vc][tile]);
      a_served_refused_stays_out: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_on !== 1'b1)
        (waiting[vc] != '0 && served[vc][tile] && !waiting[vc][tile]) |=> !waiting[vc][tile]);
      a_body_only_to_owner: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_on !== 1'b1)
        (grant[tile] && on_vc[vc][tile] && !head[tile]) |->
          (lock_held[vc] && lock_owner[vc][tile] && lock_input_vc[vc] == input_vc[tile]));
      a_waiting_needs_request: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_on !== 1'b1)
        (!waiting[vc][tile] && !head_request[vc][tile]) |=> !waiting[vc][tile]);
      a_head_grant_leaves: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_on !== 1'b1)
        (grant[tile] && head_request[vc][tile]) |=> !waiting[vc][tile]);
    end
  end

endmodule
