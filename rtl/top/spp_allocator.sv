// Crossbar allocator

module spp_allocator (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 checks_on,
  input  logic [7:0]           req_valid,
  input  logic [7:0][2:0]      req_chan,
  input  logic [7:0][1:0]      req_vc,
  input  logic [7:0][1:0]      req_ivc,
  input  logic [7:0]           req_head,
  input  logic [7:0]           req_tail,
  input  logic [7:0][3:0]      credit_return,
  output logic [7:0]           gnt,
  output logic [7:0][31:0]     ready,
  output logic [7:0][7:0]      select,
  output logic [7:0]           select_valid
);

  logic [7:0]           ignore;
  logic [7:0]           live;
  logic [7:0][7:0]      request;
  logic [7:0][7:0]      channel_grant;
  logic [7:0][3:0][7:0] channel_ready;
  logic [7:0]           grant;

  // Drop the request that follows a refusal
  // The tile computed it as if the refused request had been granted.
  assign live = req_valid & ~ignore;

  // Decode each request to its channel
  always_comb begin
    for (int chan = 0; chan < 8; chan++) begin
      for (int tile = 0; tile < 8; tile++) begin
        request[chan][tile] = live[tile] && req_chan[tile] == 3'(chan);
      end
    end
  end

  // Arbitrate each channel
  for (genvar chan = 0; chan < 8; chan++) begin : g_chan
    spp_channel_arbiter u_arbiter (
      .clk           (clk),
      .rst           (rst),
      .checks_on     (checks_on),
      .request       (request[chan]),
      .output_vc     (req_vc),
      .input_vc      (req_ivc),
      .head          (req_head),
      .tail          (req_tail),
      .credit_return (credit_return[chan]),
      .grant         (channel_grant[chan]),
      .ready         (channel_ready[chan]),
      .select        (select[chan]),
      .select_valid  (select_valid[chan])
    );
  end

  // Merge grants and ready bits per tile
  always_comb begin
    for (int tile = 0; tile < 8; tile++) begin
      grant[tile] = 1'b0;
      for (int chan = 0; chan < 8; chan++) begin
        grant[tile] = grant[tile] | channel_grant[chan][tile];
        for (int vc = 0; vc < 4; vc++) begin
          ready[tile][4 * chan + vc] = channel_ready[chan][vc][tile];
        end
      end
    end
  end

  // Register the grants and the refusals
  always_ff @(posedge clk) begin
    if (rst) begin
      gnt <= '0;
      ignore <= '0;
    end else begin
      gnt <= grant;
      ignore <= live & ~grant;
    end
  end

  // Check one grant per tile, and none to an ignored request
  for (genvar tile = 0; tile < 8; tile++) begin : g_check
    a_one_channel_per_tile: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_on !== 1'b1)
      $onehot0({channel_grant[7][tile], channel_grant[6][tile], channel_grant[5][tile], channel_grant[4][tile],
                channel_grant[3][tile], channel_grant[2][tile], channel_grant[1][tile], channel_grant[0][tile]}));
    a_no_grant_when_ignored: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_on !== 1'b1)
      grant[tile] |-> (req_valid[tile] && !ignore[tile]));
  end

endmodule
