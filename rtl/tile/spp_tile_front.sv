// Tile link pipeline

module spp_tile_front (
  input  logic         clk,
  input  logic         rst,
  input  logic         checks_on,
  input  logic         scan_en,
  input  logic         lnk_valid,
  input  logic [255:0] lnk_flit,
  input  logic [15:0]  lnk_side,
  input  logic         lnk_peer_up,
  input  logic         lnk_up,
  input  logic [3:0]   credit_usable,
  input  logic [3:0]   credit_aged,
  output logic         accept,
  output logic [1:0]   accept_vc,
  output logic         peer_up_q,
  output logic         wr_valid,
  output logic [1:0]   wr_vc,
  output logic [255:0] wr_flit,
  output logic [15:0]  wr_side,
  output logic [2:0]   wr_chan,
  output logic [1:0]   wr_ovc,
  output logic [3:0]   gen_tail,
  output logic [11:0]  gen_chan,
  output logic [7:0]   gen_ovc,
  output logic [3:0]   drop,
  output logic         count_link_crc,
  output logic         count_packet_crc,
  output logic         count_framing,
  output logic         count_route_drop,
  output logic         count_timeout_close,
  output logic         count_flit_in,
  input  logic [15:0]  timeout_cycles,
  input  logic         rt_write,
  input  logic [5:0]   rt_index,
  input  logic [5:0]   rt_wdata,
  output logic [5:0]   rt_rdata,
  output logic [3:0]   open_vc
);

  logic         t1_clk;
  logic         t2_clk;
  logic         t0_valid;
  logic         t0_peer_fell;
  logic [255:0] t0_flit;
  logic [15:0]  t0_side;
  logic         no_credit;
  logic         t1_valid;
  logic [3:0]   t1_select;
  logic         t1_no_credit;
  logic         t1_peer_fell;
  logic [255:0] t1_flit;
  logic [15:0]  t1_side;
  logic [5:0]   t1_route;
  logic         t2_valid;
  logic         t2_no_credit;
  logic         t2_peer_fell;
  logic [255:0] t2_flit;
  logic [15:0]  t2_side;
  logic [5:0]   route_entry;
  logic         t2_pass;
  logic [31:0]  t2_data_term;
  logic         packet_match;
  logic         single_match;
  logic [3:0]   t2_select;
  logic [3:0]   pending;
  logic         patch;
  logic         out_tail;
  logic         out_poison;
  logic [5:0]   out_fields;
  logic [31:0]  out_crc;

  // Register the link pins
  // Each pin is at most one gate from its T0 register, because the link layer takes 330 ps of the cycle. The credit
  // check therefore runs on the T0 registers, one cycle after the flit was on the pins.
  always_ff @(posedge clk) begin
    if (rst) begin
      t0_valid <= 1'b0;
      t0_peer_fell <= 1'b0;
      peer_up_q <= 1'b0;
    end else begin
      t0_valid <= lnk_valid && lnk_up;
      t0_peer_fell <= peer_up_q && !lnk_peer_up;
      peer_up_q <= lnk_peer_up;
    end
  end

  // Keep the T0 flit register on the ungated clock
  // A gate here delays the clock of registers that the pins feed directly, and the hold repair on the
  // link pins then doubles. The T1 and T2 registers take the flit through clock gates.
  always_ff @(posedge clk) begin
    if (lnk_valid) begin
      t0_flit <= lnk_flit;
      t0_side <= lnk_side;
    end
  end

  // Take a flit only with a credit of its VC
  assign accept_vc = t0_side[1:0];
  assign accept = t0_valid && peer_up_q && credit_usable[accept_vc];
  assign no_credit = t0_valid && peer_up_q && !credit_usable[accept_vc];

  // Register the T1 control
  // A flit without a credit and a fall of the peer travel with the flits, so their counts and closes keep flit order.
  always_ff @(posedge clk) begin
    if (rst) begin
      t1_valid <= 1'b0;
      t1_select <= '0;
      t1_no_credit <= 1'b0;
      t1_peer_fell <= 1'b0;
    end else begin
      t1_valid <= accept;
      for (int vc = 0; vc < 4; vc++) begin
        t1_select[vc] <= accept && accept_vc == 2'(vc);
      end
      t1_no_credit <= no_credit;
      t1_peer_fell <= t0_peer_fell;
    end
  end

  // Register the T1 flit and route
  spp_clock_gate u_t1_gate (
    .clk     (clk),
    .enable  (t0_valid),
    .test_en (scan_en),
    .gclk    (t1_clk)
  );

  always_ff @(posedge t1_clk) begin
    t1_flit <= t0_flit;
    t1_side <= t0_side;
    t1_route <= route_entry;
  end

  // Register the T2 control
  always_ff @(posedge clk) begin
    if (rst) begin
      t2_valid <= 1'b0;
      t2_select <= '0;
      t2_no_credit <= 1'b0;
      t2_peer_fell <= 1'b0;
    end else begin
      t2_valid <= t1_valid;
      t2_select <= t1_select;
      t2_no_credit <= t1_no_credit;
      t2_peer_fell <= t1_peer_fell;
    end
  end

  // Register the T2 flit
  spp_clock_gate u_t2_gate (
    .clk     (clk),
    .enable  (t1_valid),
    .test_en (scan_en),
    .gclk    (t2_clk)
  );

  always_ff @(posedge t2_clk) begin
    t2_flit <= t1_flit;
    t2_side <= t1_side;
  end

  // Look up the destination group
  spp_route_table u_route_table (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .write        (rt_write),
    .write_index  (rt_index),
    .write_data   (rt_wdata),
    .lookup_index (t0_flit[5:0]),
    .lookup_entry (route_entry),
    .read_index   (rt_index),
    .read_data    (rt_rdata)
  );

  // Check the link CRC and form the end-to-end data term
  spp_link_check u_link_check (
    .clk          (clk),
    .scan_en      (scan_en),
    .t0_valid     (t0_valid),
    .t0_body      (t0_flit[223:0]),
    .t1_valid     (t1_valid),
    .t1_fields    (t1_flit[13:8]),
    .t1_crc       (t1_flit[255:224]),
    .t1_head      (t1_side[2]),
    .t1_tail      (t1_side[3]),
    .t2_pass      (t2_pass),
    .t2_data_term (t2_data_term)
  );

  // Patch the hop count, VC field and link CRC of a head
  spp_head_patch u_head_patch (
    .clk        (clk),
    .t1_valid   (t1_valid),
    .t1_fields  (t1_flit[13:8]),
    .t1_out_vc  (t1_route[5:4]),
    .patch      (patch),
    .t2_fields  (t2_flit[13:8]),
    .t2_crc     (t2_flit[255:224]),
    .out_fields (out_fields),
    .out_crc    (out_crc)
  );

  // Run the end-to-end CRC of each VC
  spp_e2e_crc u_e2e_crc (
    .clk          (clk),
    .scan_en      (scan_en),
    .t2_select    (t2_select),
    .t2_head      (t2_side[2]),
    .t2_data_term (t2_data_term),
    .t2_crc_field (t2_flit[223:192]),
    .packet_match (packet_match),
    .single_match (single_match)
  );

  // Mark the VCs with an accepted flit still to be written
  // The flit that is being accepted is left out. The idle timer runs a cycle behind the pins, so a flit that arrives as
  // the timer reaches its limit follows the generated tail, as it would have with the check at the pins.
  assign pending = t1_select | t2_select;

  // Apply the packet rules
  spp_framing u_framing (
    .clk                 (clk),
    .rst                 (rst),
    .checks_on           (checks_on),
    .scan_en             (scan_en),
    .t1_valid            (t1_valid),
    .t1_select           (t1_select),
    .t1_head             (t1_side[2]),
    .t1_tail             (t1_side[3]),
    .t1_route            (t1_route),
    .t2_tail             (t2_side[3]),
    .t2_poison           (t2_side[4]),
    .t2_pass             (t2_pass),
    .t2_no_credit        (t2_no_credit),
    .t2_peer_fell        (t2_peer_fell),
    .packet_match        (packet_match),
    .single_match        (single_match),
    .pending             (pending),
    .accept              (accept),
    .accept_vc           (accept_vc),
    .credit_aged         (credit_aged),
    .timeout_cycles      (timeout_cycles),
    .write               (wr_valid),
    .patch               (patch),
    .out_tail            (out_tail),
    .out_poison          (out_poison),
    .out_chan            (wr_chan),
    .out_vc              (wr_ovc),
    .drop                (drop),
    .gen_tail            (gen_tail),
    .gen_chan            (gen_chan),
    .gen_ovc             (gen_ovc),
    .open_vc             (open_vc),
    .count_packet_crc    (count_packet_crc),
    .count_framing       (count_framing),
    .count_route_drop    (count_route_drop),
    .count_timeout_close (count_timeout_close)
  );

  // Drive the buffer write
  // Only a head that opens a packet is patched, so the patch flag doubles as the head bit.
  assign wr_vc = t2_side[1:0];
  assign wr_flit = {out_crc, t2_flit[223:14], out_fields, t2_flit[7:0]};
  assign wr_side = {t2_side[15:5], out_poison, out_tail, patch, wr_ovc};

  // Flag the link and input events
  assign count_link_crc = t2_valid && !t2_pass;
  assign count_flit_in = t1_valid;

endmodule
