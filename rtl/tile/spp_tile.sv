// Port tile

module spp_tile #(
  parameter int SKID_DEPTH = 7
) (
  input  logic         lnk_valid,
  input  logic [255:0] lnk_flit,
  input  logic [15:0]  lnk_side,
  input  logic         lnk_peer_up,
  output logic [3:0]   lnk_credit,
  output logic         lnk_up,

  output logic         xb_req_valid,
  output logic [2:0]   xb_req_chan,
  output logic [1:0]   xb_req_vc,
  output logic [1:0]   xb_req_ivc,
  output logic         xb_req_head,
  output logic         xb_req_tail,
  output logic [255:0] xb_flit,
  output logic [15:0]  xb_side,
  input  logic         xb_gnt,
  input  logic [31:0]  xb_ready,

  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data,

  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         scan_clk,
  input  logic         core_rst,
  input  logic         ring_rst,

  input  logic         scan_mode,
  input  logic         scan_en,
  // The layout flow stitches the chains.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,
  input  logic [2:0]   tile_id
);

  localparam int CW = $clog2(SKID_DEPTH + 1);

  logic                clk;
  logic                ring_domain_clk;

  logic                accept;
  logic [1:0]          accept_vc;
  logic                peer_up_q;
  logic                wr_valid;
  logic [1:0]          wr_vc;
  logic [255:0]        wr_flit;
  logic [15:0]         wr_side;
  logic [2:0]          wr_chan;
  logic [1:0]          wr_ovc;
  logic [3:0]          gen_tail;
  logic [11:0]         gen_chan;
  logic [7:0]          gen_ovc;
  logic [3:0]          drop;
  logic                count_link_crc;
  logic                count_packet_crc;
  logic                count_framing;
  logic                count_route_drop;
  logic                count_timeout_close;
  logic                count_flit_in;
  logic [15:0]         timeout_cycles;
  logic                rt_write;
  logic [5:0]          rt_index;
  logic [5:0]          rt_wdata;
  logic [5:0]          rt_rdata;
  logic [3:0]          open_vc;
  logic [3:0]          credit_usable;
  logic [3:0]          credit_aged;

  logic [3:0][CW-1:0]                 count;
  logic [3:0]                         freed;
  logic [3:0][SKID_DEPTH-1:0][255:0]  stored_flit;
  logic [3:0][SKID_DEPTH-1:0][15:2]   stored_side;
  logic [3:0][1:0]                    front_valid;
  logic [3:0][1:0]                    front_gen;
  logic [3:0][1:0]                    front_head;
  logic [3:0][1:0]                    front_tail;
  logic [3:0][1:0][4:0]               front_key;
  logic [3:0][1:0][SKID_DEPTH-1:0]    front_at;
  logic                               rewind;
  logic [3:0]                         take_issue;
  logic [3:0]                         take_commit;
  logic [3:0]                         pop;
  logic [3:0][SKID_DEPTH-1:0]         last_entry;
  logic                               last_gen;
  logic [1:0]                         last_vc;

  logic                ring_ready;
  logic                request;
  logic                request_write;
  logic [15:0]         request_address;
  logic [31:0]         request_data;
  logic                ack;
  logic                answer_unknown;
  logic [31:0]         answer_data;
  logic                core_ready;
  logic                core_ready_seen;
  logic                access;
  logic                access_write;
  logic [15:0]         access_address;
  logic [31:0]         access_data;
  logic [31:0]         read_data;
  logic                read_unknown;
  logic                checks_armed;
  logic                checks_on;

  assign scan_out = '0;

  // Select the scan clock for both domains in test
  spp_clock_mux u_core_clock_mux (
    .clk_a   (core_clk),
    .clk_b   (scan_clk),
    .select  (scan_mode),
    .clk_out (clk)
  );

  spp_clock_mux u_ring_clock_mux (
    .clk_a   (ring_clk),
    .clk_b   (scan_clk),
    .select  (scan_mode),
    .clk_out (ring_domain_clk)
  );

  // Hold the design's checks from test mode until the next core reset
  // Test mode loads every register from the scan chains, so the checks hold again only once a reset has acted.
  // Only the checks read this register, so synthesis removes it.
  always_ff @(posedge clk) begin
    if (scan_mode) begin
      checks_armed <= 1'b0;
    end else if (core_rst) begin
      checks_armed <= 1'b1;
    end
  end

  assign checks_on = checks_armed & ~scan_mode;

  // Raise lnk_up in the first cycle after core reset
  always_ff @(posedge clk) begin
    lnk_up <= ~core_rst;
  end

  // Run the link pipeline
  spp_tile_front u_front (
    .clk                 (clk),
    .rst                 (core_rst),
    .checks_on           (checks_on),
    .scan_en             (scan_en),
    .lnk_valid           (lnk_valid),
    .lnk_flit            (lnk_flit),
    .lnk_side            (lnk_side),
    .lnk_peer_up         (lnk_peer_up),
    .lnk_up              (lnk_up),
    .credit_usable       (credit_usable),
    .credit_aged         (credit_aged),
    .accept              (accept),
    .accept_vc           (accept_vc),
    .peer_up_q           (peer_up_q),
    .wr_valid            (wr_valid),
    .wr_vc               (wr_vc),
    .wr_flit             (wr_flit),
    .wr_side             (wr_side),
    .wr_chan             (wr_chan),
    .wr_ovc              (wr_ovc),
    .gen_tail            (gen_tail),
    .gen_chan            (gen_chan),
    .gen_ovc             (gen_ovc),
    .drop                (drop),
    .count_link_crc      (count_link_crc),
    .count_packet_crc    (count_packet_crc),
    .count_framing       (count_framing),
    .count_route_drop    (count_route_drop),
    .count_timeout_close (count_timeout_close),
    .count_flit_in       (count_flit_in),
    .timeout_cycles      (timeout_cycles),
    .rt_write            (rt_write),
    .rt_index            (rt_index),
    .rt_wdata            (rt_wdata),
    .rt_rdata            (rt_rdata),
    .open_vc             (open_vc)
  );

  // Buffer and credit each VC
  for (genvar v = 0; v < 4; v++) begin : g_vc
    spp_tile_skid #(.DEPTH(SKID_DEPTH)) u_skid (
      .clk         (clk),
      .rst         (core_rst),
      .checks_on   (checks_on),
      .scan_en     (scan_en),
      .write       (wr_valid && wr_vc == 2'(v)),
      .write_flit  (wr_flit),
      .write_side  (wr_side),
      .write_chan  (wr_chan),
      .write_ovc   (wr_ovc),
      .gen_tail    (gen_tail[v]),
      .gen_chan    (gen_chan[3*v +: 3]),
      .gen_ovc     (gen_ovc[2*v +: 2]),
      .pop         (pop[v]),
      .rewind      (rewind),
      .take_issue  (take_issue[v]),
      .take_commit (take_commit[v]),
      .count       (count[v]),
      .freed       (freed[v]),
      .stored_flit (stored_flit[v]),
      .stored_side (stored_side[v]),
      .front_valid (front_valid[v]),
      .front_gen   (front_gen[v]),
      .front_head  (front_head[v]),
      .front_tail  (front_tail[v]),
      .front_key   (front_key[v]),
      .front_at    (front_at[v])
    );

    spp_tile_credit #(.DEPTH(SKID_DEPTH)) u_credit (
      .clk           (clk),
      .rst           (core_rst),
      .lnk_up        (lnk_up),
      .peer_up       (peer_up_q),
      .accept        (accept && accept_vc == 2'(v)),
      .write         (wr_valid && wr_vc == 2'(v)),
      .drop          (drop[v]),
      .grant         (freed[v]),
      .count         (count[v]),
      .credit        (lnk_credit[v]),
      .credit_usable (credit_usable[v]),
      .credit_aged   (credit_aged[v])
    );
  end

  // Request the crossbar
  spp_tile_request #(.DEPTH(SKID_DEPTH)) u_request (
    .clk          (clk),
    .rst          (core_rst),
    .checks_on    (checks_on),
    .xb_ready     (xb_ready),
    .xb_gnt       (xb_gnt),
    .xb_req_valid (xb_req_valid),
    .xb_req_chan  (xb_req_chan),
    .xb_req_vc    (xb_req_vc),
    .xb_req_ivc   (xb_req_ivc),
    .xb_req_head  (xb_req_head),
    .xb_req_tail  (xb_req_tail),
    .front_valid  (front_valid),
    .front_gen    (front_gen),
    .front_head   (front_head),
    .front_tail   (front_tail),
    .front_key    (front_key),
    .front_at     (front_at),
    .rewind       (rewind),
    .take_issue   (take_issue),
    .take_commit  (take_commit),
    .pop          (pop),
    .last_entry   (last_entry),
    .last_gen     (last_gen),
    .last_vc      (last_vc)
  );

  // Load the granted flit at the tile edge
  spp_tile_xb_edge #(.DEPTH(SKID_DEPTH)) u_xb_edge (
    .clk         (clk),
    .scan_en     (scan_en),
    .load        (xb_gnt),
    .select      (last_entry),
    .generated   (last_gen),
    .out_vc      (last_vc),
    .stored_flit (stored_flit),
    .stored_side (stored_side),
    .xb_flit     (xb_flit),
    .xb_side     (xb_side)
  );

  // Serve the register ring
  spp_tile_ring_node u_ring_node (
    .clk             (ring_domain_clk),
    .rst             (ring_rst),
    .tile_id         (tile_id),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .ring_ready      (ring_ready),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .ack             (ack),
    .answer_unknown  (answer_unknown),
    .answer_data     (answer_data),
    .core_ready      (core_ready),
    .core_ready_seen (core_ready_seen)
  );

  spp_tile_reg_agent u_reg_agent (
    .clk             (clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .ring_ready      (ring_ready),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .ack             (ack),
    .answer_unknown  (answer_unknown),
    .answer_data     (answer_data),
    .core_ready      (core_ready),
    .core_ready_seen (core_ready_seen),
    .access          (access),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data     (access_data),
    .read_data       (read_data),
    .read_unknown    (read_unknown)
  );

  spp_tile_regs u_regs (
    .clk                 (clk),
    .rst                 (core_rst),
    .checks_on           (checks_on),
    .scan_en             (scan_en),
    .access              (access),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_data         (access_data),
    .read_data           (read_data),
    .read_unknown        (read_unknown),
    .count_link_crc      (count_link_crc),
    .count_packet_crc    (count_packet_crc),
    .count_framing       (count_framing),
    .count_route_drop    (count_route_drop),
    .count_timeout_close (count_timeout_close),
    .count_flit_in       (count_flit_in),
    .rt_write            (rt_write),
    .rt_index            (rt_index),
    .rt_wdata            (rt_wdata),
    .rt_rdata            (rt_rdata),
    .timeout_cycles      (timeout_cycles),
    .open_vc             (open_vc),
    .peer_up             (peer_up_q),
    .tile_id             (tile_id)
  );

endmodule
