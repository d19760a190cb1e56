// Neston-SPP group top

module spp_top (
  // Link ports
  input  logic         lnk0_valid,
  input  logic [255:0] lnk0_flit,
  input  logic [15:0]  lnk0_side,
  input  logic         lnk0_peer_up,
  output logic [3:0]   lnk0_credit,
  output logic         lnk0_up,
  input  logic         lnk1_valid,
  input  logic [255:0] lnk1_flit,
  input  logic [15:0]  lnk1_side,
  input  logic         lnk1_peer_up,
  output logic [3:0]   lnk1_credit,
  output logic         lnk1_up,
  input  logic         lnk2_valid,
  input  logic [255:0] lnk2_flit,
  input  logic [15:0]  lnk2_side,
  input  logic         lnk2_peer_up,
  output logic [3:0]   lnk2_credit,
  output logic         lnk2_up,
  input  logic         lnk3_valid,
  input  logic [255:0] lnk3_flit,
  input  logic [15:0]  lnk3_side,
  input  logic         lnk3_peer_up,
  output logic [3:0]   lnk3_credit,
  output logic         lnk3_up,
  input  logic         lnk4_valid,
  input  logic [255:0] lnk4_flit,
  input  logic [15:0]  lnk4_side,
  input  logic         lnk4_peer_up,
  output logic [3:0]   lnk4_credit,
  output logic         lnk4_up,
  input  logic         lnk5_valid,
  input  logic [255:0] lnk5_flit,
  input  logic [15:0]  lnk5_side,
  input  logic         lnk5_peer_up,
  output logic [3:0]   lnk5_credit,
  output logic         lnk5_up,
  input  logic         lnk6_valid,
  input  logic [255:0] lnk6_flit,
  input  logic [15:0]  lnk6_side,
  input  logic         lnk6_peer_up,
  output logic [3:0]   lnk6_credit,
  output logic         lnk6_up,
  input  logic         lnk7_valid,
  input  logic [255:0] lnk7_flit,
  input  logic [15:0]  lnk7_side,
  input  logic         lnk7_peer_up,
  output logic [3:0]   lnk7_credit,
  output logic         lnk7_up,

  // Column channels
  output logic         col0_valid,
  output logic [255:0] col0_flit,
  output logic [15:0]  col0_side,
  output logic         col0_up,
  input  logic [3:0]   col0_credit,
  output logic         col1_valid,
  output logic [255:0] col1_flit,
  output logic [15:0]  col1_side,
  output logic         col1_up,
  input  logic [3:0]   col1_credit,
  output logic         col2_valid,
  output logic [255:0] col2_flit,
  output logic [15:0]  col2_side,
  output logic         col2_up,
  input  logic [3:0]   col2_credit,
  output logic         col3_valid,
  output logic [255:0] col3_flit,
  output logic [15:0]  col3_side,
  output logic         col3_up,
  input  logic [3:0]   col3_credit,
  output logic         col4_valid,
  output logic [255:0] col4_flit,
  output logic [15:0]  col4_side,
  output logic         col4_up,
  input  logic [3:0]   col4_credit,
  output logic         col5_valid,
  output logic [255:0] col5_flit,
  output logic [15:0]  col5_side,
  output logic         col5_up,
  input  logic [3:0]   col5_credit,
  output logic         col6_valid,
  output logic [255:0] col6_flit,
  output logic [15:0]  col6_side,
  output logic         col6_up,
  input  logic [3:0]   col6_credit,
  output logic         col7_valid,
  output logic [255:0] col7_flit,
  output logic [15:0]  col7_side,
  output logic         col7_up,
  input  logic [3:0]   col7_credit,

  // Register ring
  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data,
  output logic         ring_up,

  // Clocks and resets
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         scan_clk0,
  input  logic         scan_clk1,
  input  logic         scan_clk2,
  input  logic         scan_clk3,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,

  // Test
  input  logic         scan_mode,
  input  logic         scan_en,
  // Bits 67:64 feed the top's own chains, which the layout flow stitches.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [67:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [67:0]  scan_out
);

  logic              top_core_clk;
  logic              top_ring_clk;

  logic [17:0]       core_rst;
  logic              checks_armed;
  logic              checks_on;
  logic [8:0]        ring_rst;

  logic [7:0]        req_valid;
  logic [7:0][2:0]   req_chan;
  logic [7:0][1:0]   req_vc;
  logic [7:0][1:0]   req_ivc;
  logic [7:0]        req_head;
  logic [7:0]        req_tail;
  logic [7:0][255:0] xb_flit;
  logic [7:0][15:0]  xb_side;
  logic [7:0]        xb_gnt;
  logic [7:0][31:0]  xb_ready;

  logic [7:0][7:0]   select;
  logic [7:0]        select_valid;
  logic [7:0][3:0]   credit_return;

  logic              node_ring_valid;
  logic [63:0]       node_ring_data;
  logic [7:0]        tile_ring_valid;
  logic [7:0][63:0]  tile_ring_data;

  // Put the top's own registers on scan phase 0 in test
  spp_clock_mux u_core_clock_mux (
    .clk_a   (core_clk),
    .clk_b   (scan_clk0),
    .select  (scan_mode),
    .clk_out (top_core_clk)
  );

  spp_clock_mux u_ring_clock_mux (
    .clk_a   (ring_clk),
    .clk_b   (scan_clk0),
    .select  (scan_mode),
    .clk_out (top_ring_clk)
  );

  // Synchronize and distribute the resets
  // Core copies go to the tiles (7:0), the columns (15:8), the allocator (16)
  // and the ring node (17).
  spp_reset_sync #(.COPIES(18)) u_core_reset (
    .clk   (top_core_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  // Ring copies go to the tiles (7:0) and the top node with ring_up (8).
  spp_reset_sync #(.COPIES(9)) u_ring_reset (
    .clk   (top_ring_clk),
    .rst_n (ring_rst_n),
    .rst   (ring_rst)
  );

  assign ring_up = ~ring_rst[8];

  // Hold the allocator's checks from test mode until the next core reset
  // Test mode loads every register from the scan chains, so the checks hold again only once a reset has acted.
  // Only the checks read this register, so synthesis removes it.
  always_ff @(posedge top_core_clk) begin
    if (scan_mode) begin
      checks_armed <= 1'b0;
    end else if (core_rst[16]) begin
      checks_armed <= 1'b1;
    end
  end

  assign checks_on = checks_armed & ~scan_mode & core_rst_n;

  // Connect the port tiles, with the ring through 0, 1, 2, 3, 7, 6, 5 and 4
  spp_tile u_tile0 (
    .lnk_valid      (lnk0_valid),
    .lnk_flit       (lnk0_flit),
    .lnk_side       (lnk0_side),
    .lnk_peer_up    (lnk0_peer_up),
    .lnk_credit     (lnk0_credit),
    .lnk_up         (lnk0_up),
    .xb_req_valid   (req_valid[0]),
    .xb_req_chan    (req_chan[0]),
    .xb_req_vc      (req_vc[0]),
    .xb_req_ivc     (req_ivc[0]),
    .xb_req_head    (req_head[0]),
    .xb_req_tail    (req_tail[0]),
    .xb_flit        (xb_flit[0]),
    .xb_side        (xb_side[0]),
    .xb_gnt         (xb_gnt[0]),
    .xb_ready       (xb_ready[0]),
    .ring_in_valid  (node_ring_valid),
    .ring_in_data   (node_ring_data),
    .ring_out_valid (tile_ring_valid[0]),
    .ring_out_data  (tile_ring_data[0]),
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk0),
    .core_rst       (core_rst[0]),
    .ring_rst       (ring_rst[0]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:0]),
    .scan_out       (scan_out[7:0]),
    .tile_id        (3'd0)
  );

  spp_tile u_tile1 (
    .lnk_valid      (lnk1_valid),
    .lnk_flit       (lnk1_flit),
    .lnk_side       (lnk1_side),
    .lnk_peer_up    (lnk1_peer_up),
    .lnk_credit     (lnk1_credit),
    .lnk_up         (lnk1_up),
    .xb_req_valid   (req_valid[1]),
    .xb_req_chan    (req_chan[1]),
    .xb_req_vc      (req_vc[1]),
    .xb_req_ivc     (req_ivc[1]),
    .xb_req_head    (req_head[1]),
    .xb_req_tail    (req_tail[1]),
    .xb_flit        (xb_flit[1]),
    .xb_side        (xb_side[1]),
    .xb_gnt         (xb_gnt[1]),
    .xb_ready       (xb_ready[1]),
    .ring_in_valid  (tile_ring_valid[0]),
    .ring_in_data   (tile_ring_data[0]),
    .ring_out_valid (tile_ring_valid[1]),
    .ring_out_data  (tile_ring_data[1]),
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk1),
    .core_rst       (core_rst[1]),
    .ring_rst       (ring_rst[1]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8]),
    .tile_id        (3'd1)
  );

  spp_tile u_tile2 (
    .lnk_valid      (lnk2_valid),
    .lnk_flit       (lnk2_flit),
    .lnk_side       (lnk2_side),
    .lnk_peer_up    (lnk2_peer_up),
    .lnk_credit     (lnk2_credit),
    .lnk_up         (lnk2_up),
    .xb_req_valid   (req_valid[2]),
    .xb_req_chan    (req_chan[2]),
    .xb_req_vc      (req_vc[2]),
    .xb_req_ivc     (req_ivc[2]),
    .xb_req_head    (req_head[2]),
    .xb_req_tail    (req_tail[2]),
    .xb_flit        (xb_flit[2]),
    .xb_side        (xb_side[2]),
    .xb_gnt         (xb_gnt[2]),
    .xb_ready       (xb_ready[2]),
    .ring_in_valid  (tile_ring_valid[1]),
    .ring_in_data   (tile_ring_data[1]),
    .ring_out_valid (tile_ring_valid[2]),
    .ring_out_data  (tile_ring_data[2]),
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk2),
    .core_rst       (core_rst[2]),
    .ring_rst       (ring_rst[2]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16]),
    .tile_id        (3'd2)
  );

  spp_tile u_tile3 (
    .lnk_valid      (lnk3_valid),
    .lnk_flit       (lnk3_flit),
    .lnk_side       (lnk3_side),
    .lnk_peer_up    (lnk3_peer_up),
    .lnk_credit     (lnk3_credit),
    .lnk_up         (lnk3_up),
    .xb_req_valid   (req_valid[3]),
    .xb_req_chan    (req_chan[3]),
    .xb_req_vc      (req_vc[3]),
    .xb_req_ivc     (req_ivc[3]),
    .xb_req_head    (req_head[3]),
    .xb_req_tail    (req_tail[3]),
    .xb_flit        (xb_flit[3]),
    .xb_side        (xb_side[3]),
    .xb_gnt         (xb_gnt[3]),
    .xb_ready       (xb_ready[3]),
    .ring_in_valid  (tile_ring_valid[2]),
    .ring_in_data   (tile_ring_data[2]),
    .ring_out_valid (tile_ring_valid[3]),
    .ring_out_data  (tile_ring_data[3]),
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk3),
    .core_rst       (core_rst[3]),
    .ring_rst       (ring_rst[3]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24]),
    .tile_id        (3'd3)
  );

  spp_tile u_tile4 (
    .lnk_valid      (lnk4_valid),
    .lnk_flit       (lnk4_flit),
    .lnk_side       (lnk4_side),
    .lnk_peer_up    (lnk4_peer_up),
    .lnk_credit     (lnk4_credit),
    .lnk_up         (lnk4_up),
    .xb_req_valid   (req_valid[4]),
    .xb_req_chan    (req_chan[4]),
    .xb_req_vc      (req_vc[4]),
    .xb_req_ivc     (req_ivc[4]),
    .xb_req_head    (req_head[4]),
    .xb_req_tail    (req_tail[4]),
    .xb_flit        (xb_flit[4]),
    .xb_side        (xb_side[4]),
    .xb_gnt         (xb_gnt[4]),
    .xb_ready       (xb_ready[4]),
    .ring_in_valid  (tile_ring_valid[5]),
    .ring_in_data   (tile_ring_data[5]),
    .ring_out_valid (tile_ring_valid[4]),
    .ring_out_data  (tile_ring_data[4]),
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk0),
    .core_rst       (core_rst[4]),
    .ring_rst       (ring_rst[4]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[39:32]),
    .scan_out       (scan_out[39:32]),
    .tile_id        (3'd4)
  );

  spp_tile u_tile5 (
    .lnk_valid      (lnk5_valid),
    .lnk_flit       (lnk5_flit),
    .lnk_side       (lnk5_side),
    .lnk_peer_up    (lnk5_peer_up),
    .lnk_credit     (lnk5_credit),
    .lnk_up         (lnk5_up),
    .xb_req_valid   (req_valid[5]),
    .xb_req_chan    (req_chan[5]),
    .xb_req_vc      (req_vc[5]),
    .xb_req_ivc     (req_ivc[5]),
    .xb_req_head    (req_head[5]),
    .xb_req_tail    (req_tail[5]),
    .xb_flit        (xb_flit[5]),
    .xb_side        (xb_side[5]),
    .xb_gnt         (xb_gnt[5]),
    .xb_ready       (xb_ready[5]),
    .ring_in_valid  (tile_ring_valid[6]),
    .ring_in_data   (tile_ring_data[6]),
    .ring_out_valid (tile_ring_valid[5]),
    .ring_out_data  (tile_ring_data[5]),
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk1),
    .core_rst       (core_rst[5]),
    .ring_rst       (ring_rst[5]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[47:40]),
    .scan_out       (scan_out[47:40]),
    .tile_id        (3'd5)
  );

  spp_tile u_tile6 (
    .lnk_valid      (lnk6_valid),
    .lnk_flit       (lnk6_flit),
    .lnk_side       (lnk6_side),
    .lnk_peer_up    (lnk6_peer_up),
    .lnk_credit     (lnk6_credit),
    .lnk_up         (lnk6_up),
    .xb_req_valid   (req_valid[6]),
    .xb_req_chan    (req_chan[6]),
    .xb_req_vc      (req_vc[6]),
    .xb_req_ivc     (req_ivc[6]),
    .xb_req_head    (req_head[6]),
    .xb_req_tail    (req_tail[6]),
    .xb_flit        (xb_flit[6]),
    .xb_side        (xb_side[6]),
    .xb_gnt         (xb_gnt[6]),
    .xb_ready       (xb_ready[6]),
    .ring_in_valid  (tile_ring_valid[7]),
    .ring_in_data   (tile_ring_data[7]),
    .ring_out_valid (tile_ring_valid[6]),
    .ring_out_data  (tile_ring_data[6]),
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk2),
    .core_rst       (core_rst[6]),
    .ring_rst       (ring_rst[6]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[55:48]),
    .scan_out       (scan_out[55:48]),
    .tile_id        (3'd6)
  );

  spp_tile u_tile7 (
    .lnk_valid      (lnk7_valid),
    .lnk_flit       (lnk7_flit),
    .lnk_side       (lnk7_side),
    .lnk_peer_up    (lnk7_peer_up),
    .lnk_credit     (lnk7_credit),
    .lnk_up         (lnk7_up),
    .xb_req_valid   (req_valid[7]),
    .xb_req_chan    (req_chan[7]),
    .xb_req_vc      (req_vc[7]),
    .xb_req_ivc     (req_ivc[7]),
    .xb_req_head    (req_head[7]),
    .xb_req_tail    (req_tail[7]),
    .xb_flit        (xb_flit[7]),
    .xb_side        (xb_side[7]),
    .xb_gnt         (xb_gnt[7]),
    .xb_ready       (xb_ready[7]),
    .ring_in_valid  (tile_ring_valid[3]),
    .ring_in_data   (tile_ring_data[3]),
    .ring_out_valid (tile_ring_valid[7]),
    .ring_out_data  (tile_ring_data[7]),
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk3),
    .core_rst       (core_rst[7]),
    .ring_rst       (ring_rst[7]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[63:56]),
    .scan_out       (scan_out[63:56]),
    .tile_id        (3'd7)
  );

  // Mask a word that tile 4 sends in the first cycle of ring reset
  assign ring_out_valid = tile_ring_valid[4] & ~ring_rst[8];
  assign ring_out_data = tile_ring_data[4];

  // Allocate the column channels
  spp_allocator u_alloc (
    .clk           (top_core_clk),
    .rst           (core_rst[16]),
    .checks_on     (checks_on),
    .req_valid     (req_valid),
    .req_chan      (req_chan),
    .req_vc        (req_vc),
    .req_ivc       (req_ivc),
    .req_head      (req_head),
    .req_tail      (req_tail),
    .credit_return (credit_return),
    .gnt           (xb_gnt),
    .ready         (xb_ready),
    .select        (select),
    .select_valid  (select_valid)
  );

  // Drive the column channels, 0 to 3 west and 4 to 7 east
  spp_column u_col0 (
    .clk           (top_core_clk),
    .rst           (core_rst[8]),
    .scan_en       (scan_en),
    .select        (select[0]),
    .select_valid  (select_valid[0]),
    .xb_flit       (xb_flit),
    .xb_side       (xb_side),
    .col_credit    (col0_credit),
    .credit_return (credit_return[0]),
    .col_valid     (col0_valid),
    .col_flit      (col0_flit),
    .col_side      (col0_side),
    .col_up        (col0_up)
  );

  spp_column u_col1 (
    .clk           (top_core_clk),
    .rst           (core_rst[9]),
    .scan_en       (scan_en),
    .select        (select[1]),
    .select_valid  (select_valid[1]),
    .xb_flit       (xb_flit),
    .xb_side       (xb_side),
    .col_credit    (col1_credit),
    .credit_return (credit_return[1]),
    .col_valid     (col1_valid),
    .col_flit      (col1_flit),
    .col_side      (col1_side),
    .col_up        (col1_up)
  );

  spp_column u_col2 (
    .clk           (top_core_clk),
    .rst           (core_rst[10]),
    .scan_en       (scan_en),
    .select        (select[2]),
    .select_valid  (select_valid[2]),
    .xb_flit       (xb_flit),
    .xb_side       (xb_side),
    .col_credit    (col2_credit),
    .credit_return (credit_return[2]),
    .col_valid     (col2_valid),
    .col_flit      (col2_flit),
    .col_side      (col2_side),
    .col_up        (col2_up)
  );

  spp_column u_col3 (
    .clk           (top_core_clk),
    .rst           (core_rst[11]),
    .scan_en       (scan_en),
    .select        (select[3]),
    .select_valid  (select_valid[3]),
    .xb_flit       (xb_flit),
    .xb_side       (xb_side),
    .col_credit    (col3_credit),
    .credit_return (credit_return[3]),
    .col_valid     (col3_valid),
    .col_flit      (col3_flit),
    .col_side      (col3_side),
    .col_up        (col3_up)
  );

  spp_column u_col4 (
    .clk           (top_core_clk),
    .rst           (core_rst[12]),
    .scan_en       (scan_en),
    .select        (select[4]),
    .select_valid  (select_valid[4]),
    .xb_flit       (xb_flit),
    .xb_side       (xb_side),
    .col_credit    (col4_credit),
    .credit_return (credit_return[4]),
    .col_valid     (col4_valid),
    .col_flit      (col4_flit),
    .col_side      (col4_side),
    .col_up        (col4_up)
  );

  spp_column u_col5 (
    .clk           (top_core_clk),
    .rst           (core_rst[13]),
    .scan_en       (scan_en),
    .select        (select[5]),
    .select_valid  (select_valid[5]),
    .xb_flit       (xb_flit),
    .xb_side       (xb_side),
    .col_credit    (col5_credit),
    .credit_return (credit_return[5]),
    .col_valid     (col5_valid),
    .col_flit      (col5_flit),
    .col_side      (col5_side),
    .col_up        (col5_up)
  );

  spp_column u_col6 (
    .clk           (top_core_clk),
    .rst           (core_rst[14]),
    .scan_en       (scan_en),
    .select        (select[6]),
    .select_valid  (select_valid[6]),
    .xb_flit       (xb_flit),
    .xb_side       (xb_side),
    .col_credit    (col6_credit),
    .credit_return (credit_return[6]),
    .col_valid     (col6_valid),
    .col_flit      (col6_flit),
    .col_side      (col6_side),
    .col_up        (col6_up)
  );

  spp_column u_col7 (
    .clk           (top_core_clk),
    .rst           (core_rst[15]),
    .scan_en       (scan_en),
    .select        (select[7]),
    .select_valid  (select_valid[7]),
    .xb_flit       (xb_flit),
    .xb_side       (xb_side),
    .col_credit    (col7_credit),
    .credit_return (credit_return[7]),
    .col_valid     (col7_valid),
    .col_flit      (col7_flit),
    .col_side      (col7_side),
    .col_up        (col7_up)
  );

  // Answer ring accesses to node 8
  spp_top_node u_node (
    .clk       (top_ring_clk),
    .rst       (ring_rst[8]),
    .core_rst  (core_rst[17]),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (node_ring_valid),
    .out_data  (node_ring_data)
  );

  // Tie the top's own chain outputs
  assign scan_out[67:64] = 4'b0000;

endmodule
