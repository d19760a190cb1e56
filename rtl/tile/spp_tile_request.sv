// Crossbar request and VC pick

module spp_tile_request #(
  parameter int DEPTH = 7
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       checks_on,

  input  logic [31:0]                xb_ready,
  input  logic                       xb_gnt,
  output logic                       xb_req_valid,
  output logic [2:0]                 xb_req_chan,
  output logic [1:0]                 xb_req_vc,
  output logic [1:0]                 xb_req_ivc,
  output logic                       xb_req_head,
  output logic                       xb_req_tail,

  input  logic [3:0][1:0]            front_valid,
  input  logic [3:0][1:0]            front_gen,
  input  logic [3:0][1:0]            front_head,
  input  logic [3:0][1:0]            front_tail,
  input  logic [3:0][1:0][4:0]       front_key,
  input  logic [3:0][1:0][DEPTH-1:0] front_at,

  output logic                       rewind,
  output logic [3:0]                 take_issue,
  output logic [3:0]                 take_commit,
  output logic [3:0]                 pop,
  output logic [3:0][DEPTH-1:0]      last_entry,
  output logic                       last_gen,
  output logic [1:0]                 last_vc
);

  localparam int ISSUE = 0;
  localparam int COMMIT = 1;

  logic [3:0]                 req_pick;
  logic [3:0][DEPTH-1:0]      req_entry;
  logic                       req_gen;
  logic                       last_live;
  logic [3:0]                 last_pick;
  logic                       last_head;
  logic                       last_tail;
  logic [4:0]                 last_key;
  logic [5:0]                 order;
  logic [5:0]                 order_granted;
  logic [1:0][3:0]            held_valid;
  logic [1:0][3:0][4:0]       held_key;

  logic [1:0][5:0]            order_from;
  logic [1:0][3:0]            ready;
  logic [1:0][3:0]            follow;
  logic [1:0][3:0]            pick;
  logic [1:0]                 any;
  logic [1:0][2:0]            pick_chan;
  logic [1:0][1:0]            pick_vc;
  logic [1:0]                 pick_head;
  logic [1:0]                 pick_tail;
  logic [1:0]                 pick_gen;
  logic [1:0][3:0][DEPTH-1:0] pick_entry;
  logic [1:0][5:0]            order_to;
  logic [5:0]                 order_granted_to;
  logic [1:0][3:0]            held_valid_to;
  logic [1:0][3:0][4:0]       held_key_to;
  logic [3:0]                 commit_valid_to;
  logic [3:0][4:0]            commit_key_to;

  // Tell whether another VC of this tile holds an output VC
  function automatic logic held_elsewhere(
    input logic [4:0]      key,
    input int              self,
    input logic [3:0]      other_valid,
    input logic [3:0][4:0] other_key
  );
    logic found;
    found = 1'b0;
    for (int u = 0; u < 4; u++) begin
      if (u != self && other_valid[u] && other_key[u] == key) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  // Expand an order into a matrix
  // Bit k of an order stands for the k-th VC pair (u, w) with u below w, counted with w running fastest, and is set
  // when VC u was granted before VC w. Entry [w][u] of the matrix is set when VC u was granted before VC w.
  function automatic logic [3:0][3:0] expand(input logic [5:0] order_bits);
    logic [3:0][3:0] granted_first;
    int              index;
    granted_first = '0;
    index = 0;
    for (int u = 0; u < 4; u++) begin
      for (int w = u + 1; w < 4; w++) begin
        granted_first[w][u] = order_bits[index];
        granted_first[u][w] = ~order_bits[index];
        index++;
      end
    end
    return granted_first;
  endfunction

  // Pick the ready VC granted longest ago
  function automatic logic [3:0] least_recent(
    input logic [3:0] candidates,
    input logic [5:0] order_bits
  );
    logic [3:0][3:0] granted_first;
    logic [3:0]      chosen;
    granted_first = expand(order_bits);
    for (int v = 0; v < 4; v++) begin
      chosen[v] = candidates[v] & ~|(candidates & granted_first[v]);
    end
    return chosen;
  endfunction

  // Make the picked VC the most recent
  function automatic logic [5:0] move_last(input logic [5:0] order_bits, input logic [3:0] picked);
    logic [5:0] result;
    int         index;
    index = 0;
    for (int u = 0; u < 4; u++) begin
      for (int w = u + 1; w < 4; w++) begin
        result[index] = picked[w] | (~picked[u] & order_bits[index]);
        index++;
      end
    end
    return result;
  endfunction

  // Number a one-hot VC
  function automatic logic [1:0] encode(input logic [3:1] one_hot);
    return {one_hot[3] | one_hot[2], one_hot[3] | one_hot[1]};
  endfunction

  // Track the refused request
  // The top ignores the request that follows a refused one. The tile then forms its next request from the commit view,
  // which holds only what has been granted, instead of the issue view, which counts every request as granted.
  assign rewind = last_live & ~xb_gnt;
  assign pop = {4{xb_gnt}} & last_pick;

  // Pick a VC in both views
  // Both picks are formed before xb_gnt arrives, which then only selects one of them at the registers. The issue view
  // orders the VCs as if every request were granted, the commit view by the grants alone. After a refusal the refused
  // VC therefore keeps its place, even when a VC of another output VC is picked while the refused one is not ready.
  // In the issue view the flit after a head of a longer packet follows it without xb_ready, which in that cycle
  // shows the output VC to the next tile's turn; the top checks its lock and credit as for any other flit.
  assign order_from[ISSUE] = order;
  assign order_from[COMMIT] = order_granted;

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      follow[ISSUE][v] = xb_req_valid & xb_req_head & ~xb_req_tail & req_pick[v] & ~front_head[v][ISSUE];
      follow[COMMIT][v] = 1'b0;
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int v = 0; v < 4; v++) begin
        ready[k][v] = front_valid[v][k]
                    & (xb_ready[front_key[v][k]] | follow[k][v])
                    & ~(front_head[v][k] & held_elsewhere(front_key[v][k], v, held_valid[k], held_key[k]));
      end
      pick[k] = least_recent(ready[k], order_from[k]);
      any[k] = |ready[k];
    end
  end

  // Form each view's request
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      pick_chan[k] = '0;
      pick_vc[k] = '0;
      pick_head[k] = 1'b0;
      pick_tail[k] = 1'b0;
      pick_gen[k] = 1'b0;
      for (int v = 0; v < 4; v++) begin
        pick_entry[k][v] = {DEPTH{pick[k][v] & ~front_gen[v][k]}} & front_at[v][k];
        pick_gen[k] = pick_gen[k] | (pick[k][v] & front_gen[v][k]);
        pick_chan[k] = pick_chan[k] | ({3{pick[k][v]}} & front_key[v][k][4:2]);
        pick_vc[k] = pick_vc[k] | ({2{pick[k][v]}} & front_key[v][k][1:0]);
        pick_head[k] = pick_head[k] | (pick[k][v] & front_head[v][k]);
        pick_tail[k] = pick_tail[k] | (pick[k][v] & front_tail[v][k]);
      end
    end
  end

  assign last_vc = last_key[1:0];
  assign take_issue = pick[ISSUE];
  assign take_commit = pick[COMMIT];

  // Advance the orders and held VCs
  assign order_granted_to = move_last(order_granted, last_pick);

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      order_to[k] = move_last(order_from[k], pick[k]);
      held_valid_to[k] = held_valid[k];
      held_key_to[k] = held_key[k];
      for (int v = 0; v < 4; v++) begin
        if (pick[k][v] && front_tail[v][k]) begin
          held_valid_to[k][v] = 1'b0;
        end else if (pick[k][v] && front_head[v][k]) begin
          held_valid_to[k][v] = 1'b1;
          held_key_to[k][v] = front_key[v][k];
        end
      end
    end
  end

  // Record the granted head or tail
  always_comb begin
    commit_valid_to = held_valid[COMMIT];
    commit_key_to = held_key[COMMIT];
    for (int v = 0; v < 4; v++) begin
      if (last_pick[v] && last_tail) begin
        commit_valid_to[v] = 1'b0;
      end else if (last_pick[v] && last_head) begin
        commit_valid_to[v] = 1'b1;
        commit_key_to[v] = last_key;
      end
    end
  end

  // Register the request
  always_ff @(posedge clk) begin
    if (rst) begin
      xb_req_valid <= 1'b0;
      xb_req_chan <= '0;
      xb_req_vc <= '0;
      xb_req_ivc <= '0;
      xb_req_head <= 1'b0;
      xb_req_tail <= 1'b0;
      req_pick <= '0;
    end else begin
      xb_req_valid <= rewind ? any[COMMIT] : any[ISSUE];
      xb_req_chan <= rewind ? pick_chan[COMMIT] : pick_chan[ISSUE];
      xb_req_vc <= rewind ? pick_vc[COMMIT] : pick_vc[ISSUE];
      xb_req_ivc <= rewind ? encode(pick[COMMIT][3:1]) : encode(pick[ISSUE][3:1]);
      xb_req_head <= rewind ? pick_head[COMMIT] : pick_head[ISSUE];
      xb_req_tail <= rewind ? pick_tail[COMMIT] : pick_tail[ISSUE];
      req_pick <= rewind ? pick[COMMIT] : pick[ISSUE];
    end
  end

  // Register where the requested item is stored
  // The edge register reads the granted item through these copies, which keep the wide data multiplexer off the
  // cursors that the request logic reads.
  always_ff @(posedge clk) begin
    req_entry <= rewind ? pick_entry[COMMIT] : pick_entry[ISSUE];
    req_gen <= rewind ? pick_gen[COMMIT] : pick_gen[ISSUE];
    last_entry <= req_entry;
    last_gen <= req_gen;
  end

  // Keep the request that waits for its grant
  always_ff @(posedge clk) begin
    if (rst) begin
      last_live <= 1'b0;
      last_pick <= '0;
      last_head <= 1'b0;
      last_tail <= 1'b0;
      last_key <= '0;
    end else begin
      last_live <= xb_req_valid & ~rewind;
      last_pick <= req_pick;
      last_head <= xb_req_head;
      last_tail <= xb_req_tail;
      last_key <= {xb_req_chan, xb_req_vc};
    end
  end

  // Check each grant and pick
  always_ff @(posedge clk) begin
    if (checks_on && !rst) begin
      if (xb_gnt) begin
        assert (last_live);
      end
      assert ((pick[ISSUE] & (pick[ISSUE] - 4'd1)) == 4'd0 && (pick[COMMIT] & (pick[COMMIT] - 4'd1)) == 4'd0);
    end
  end

  // Update the orders and held VCs
  always_ff @(posedge clk) begin
    if (rst) begin
      order <= '1;
      order_granted <= '1;
      held_valid <= '0;
    end else begin
      order <= rewind ? order_to[COMMIT] : order_to[ISSUE];
      if (xb_gnt) begin
        order_granted <= order_granted_to;
      end
      held_valid[ISSUE] <= rewind ? held_valid_to[COMMIT] : held_valid_to[ISSUE];
      if (xb_gnt) begin
        held_valid[COMMIT] <= commit_valid_to;
      end
    end
  end

  // Update the held keys
  always_ff @(posedge clk) begin
    held_key[ISSUE] <= rewind ? held_key_to[COMMIT] : held_key_to[ISSUE];
    if (xb_gnt) begin
      held_key[COMMIT] <= commit_key_to;
    end
  end

endmodule
