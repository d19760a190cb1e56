// Packet framing and idle time-out

module spp_framing (
  input  logic        clk,
  input  logic        rst,
  input  logic        checks_on,
  input  logic        scan_en,
  input  logic        t1_valid,
  input  logic [3:0]  t1_select,
  input  logic        t1_head,
  input  logic        t1_tail,
  input  logic [5:0]  t1_route,
  input  logic        t2_tail,
  input  logic        t2_poison,
  input  logic        t2_pass,
  input  logic        t2_no_credit,
  input  logic        t2_peer_fell,
  input  logic        packet_match,
  input  logic        single_match,
  input  logic [3:0]  pending,
  input  logic        accept,
  input  logic [1:0]  accept_vc,
  input  logic [3:0]  credit_aged,
  input  logic [15:0] timeout_cycles,
  output logic        write,
  output logic        patch,
  output logic        out_tail,
  output logic        out_poison,
  output logic [2:0]  out_chan,
  output logic [1:0]  out_vc,
  output logic [3:0]  drop,
  output logic [3:0]  gen_tail,
  output logic [11:0] gen_chan,
  output logic [7:0]  gen_ovc,
  output logic [3:0]  open_vc,
  output logic        count_packet_crc,
  output logic        count_framing,
  output logic        count_route_drop,
  output logic        count_timeout_close
);

  logic [3:0]  open_q;
  logic [3:0]  dropping_q;
  logic [2:0]  flits_q [4];
  logic [2:0]  chan_q [4];
  logic [1:0]  ovc_q [4];
  logic [15:0] timer_q [4];
  logic [2:0]  backlog_q;

  logic        is_open;
  logic        is_dropping;
  logic        idle;
  logic        full;
  logic        start;
  logic        refuse;
  logic        stray;
  logic        cut;
  logic        keep;
  logic [2:0]  open_chan;
  logic [1:0]  open_ovc;
  logic [3:0]  full_vc;
  logic [3:0]  counting;
  logic [3:0]  timed_out;
  logic [3:0]  close;
  logic [2:0]  closes;
  logic [2:0]  backlog_total;

  logic        t2_cut;
  logic        t2_compare;
  logic        t2_refuse;
  logic        t2_framing;
  logic        crc_error;

  // Select the state of the flit's VC
  // The flit is classified while it is in the T1 registers, and the VC state is updated at the end of that cycle. The
  // buffer write and its route then leave registers at T3, where the request logic reads them early in the cycle.
  for (genvar vc = 0; vc < 4; vc++) begin : flit_vc
    assign full_vc[vc] = flits_q[vc] == 3'd7;
  end

  assign is_open = |(open_q & t1_select);
  assign is_dropping = |(dropping_q & t1_select);
  assign idle = !is_open && !is_dropping;
  assign full = |(full_vc & t1_select);

  always_comb begin
    open_chan = '0;
    open_ovc = '0;
    for (int vc = 0; vc < 4; vc++) begin
      open_chan = open_chan | (t1_select[vc] ? chan_q[vc] : 3'd0);
      open_ovc = open_ovc | (t1_select[vc] ? ovc_q[vc] : 2'd0);
    end
  end

  // Classify the flit
  assign start = idle && t1_head && t1_route[0];
  assign refuse = idle && t1_head && !t1_route[0];
  assign stray = idle && !t1_head;
  assign cut = !idle && (t1_head || full);
  assign keep = start || is_open;

  // Register the decisions for T3
  always_ff @(posedge clk) begin
    if (rst) begin
      write <= 1'b0;
      drop <= '0;
      t2_compare <= 1'b0;
      t2_refuse <= 1'b0;
      t2_framing <= 1'b0;
    end else begin
      write <= t1_valid && keep;
      drop <= keep ? 4'b0 : t1_select;
      t2_compare <= t1_valid && t1_tail && (start || (is_open && !cut));
      t2_refuse <= t1_valid && refuse;
      t2_framing <= t1_valid && (stray || cut);
    end
  end

  always_ff @(posedge clk) begin
    if (t1_valid) begin
      patch <= start;
      t2_cut <= cut;
      out_chan <= start ? t1_route[3:1] : open_chan;
      out_vc <= start ? t1_route[5:4] : open_ovc;
    end
  end

  // Close the packet at a tail or a cut
  assign out_tail = t2_tail || t2_cut;

  // Poison the flit
  // Poison depends on the end-to-end CRC, which settles late in T3, so it only goes into the buffer entry.
  assign crc_error = t2_compare && !(patch ? single_match : packet_match);
  assign out_poison = t2_poison || !t2_pass || crc_error || t2_cut;

  // Flag the error events
  assign count_packet_crc = crc_error;
  assign count_route_drop = t2_refuse;
  assign count_framing = t2_no_credit || t2_framing;

  // Close packets on time-out or peer fall
  // A time-out of one cycle can expire while the VC's last flit is in T2. That flit is written in the same cycle, ahead
  // of the generated tail, so the close does not wait for it. A flit in T1 has cleared the timer, and a peer fall
  // reaches T3 only after the last flit accepted before it has been classified, so no close meets a flit in T1.
  for (genvar vc = 0; vc < 4; vc++) begin : timer_vc
    logic busy;
    logic expired;

    assign busy = open_q[vc] || dropping_q[vc];
    assign counting[vc] = (busy || pending[vc]) && !(accept && accept_vc == 2'(vc)) && credit_aged[vc];
    assign expired = timeout_cycles != 16'd0 && timer_q[vc] >= timeout_cycles;
    assign timed_out[vc] = expired && busy;
    assign close[vc] = timed_out[vc] || t2_peer_fell;
    assign gen_tail[vc] = open_q[vc] && close[vc];
    assign gen_chan[3*vc+2:3*vc] = chan_q[vc];
    assign gen_ovc[2*vc+1:2*vc] = ovc_q[vc];
  end

  // Check the peer fall
  always_ff @(posedge clk) begin
    if (checks_on && !rst && t2_peer_fell) begin
      assert (!t1_valid);
    end
  end

  // Report a packet being dropped as open too
  assign open_vc = open_q | dropping_q;

  // Update the packet state of each VC
  always_ff @(posedge clk) begin
    if (rst) begin
      open_q <= '0;
      dropping_q <= '0;
      for (int vc = 0; vc < 4; vc++) begin
        flits_q[vc] <= '0;
        chan_q[vc] <= '0;
        ovc_q[vc] <= '0;
      end
    end else begin
      for (int vc = 0; vc < 4; vc++) begin
        if (t1_select[vc]) begin
          open_q[vc] <= (start || (is_open && !cut)) && !t1_tail;
          dropping_q[vc] <= (refuse || (is_dropping && !cut)) && !t1_tail;
          flits_q[vc] <= (start || refuse) ? 3'd0 : flits_q[vc] + 3'd1;
        end else if (close[vc]) begin
          open_q[vc] <= 1'b0;
          dropping_q[vc] <= 1'b0;
        end
        if (t1_select[vc] && start) begin
          chan_q[vc] <= t1_route[3:1];
          ovc_q[vc] <= t1_route[5:4];
        end
      end
    end
  end

  // Count the idle cycles of each VC
  // A timer that is not counting only ever returns to zero, so its clock stops once it is there.
  for (genvar vc = 0; vc < 4; vc++) begin : timer_clock
    logic        timer_clk;
    logic [15:0] timer;

    spp_clock_gate u_gate (
      .clk     (clk),
      .enable  (rst | counting[vc] | (timer != 16'd0)),
      .test_en (scan_en),
      .gclk    (timer_clk)
    );

    always_ff @(posedge timer_clk) begin
      if (rst || !counting[vc] || close[vc]) begin
        timer <= 16'd0;
      end else if (timer != 16'hFFFF) begin
        timer <= timer + 16'd1;
      end
    end

    assign timer_q[vc] = timer;
  end

  // Count generated tails one a cycle
  // A peer fall can close all four VCs at once, but the counter takes one event a cycle.
  assign closes = {2'b00, gen_tail[0]} + {2'b00, gen_tail[1]} + {2'b00, gen_tail[2]} + {2'b00, gen_tail[3]};
  assign backlog_total = backlog_q + closes;
  assign count_timeout_close = backlog_total != 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      backlog_q <= '0;
    end else begin
      backlog_q <= backlog_total - {2'b00, count_timeout_close};
    end
  end

endmodule
