// Tile registers

module spp_tile_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        checks_on,
  input  logic        scan_en,

  input  logic        access,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_data,
  output logic [31:0] read_data,
  output logic        read_unknown,

  input  logic        count_link_crc,
  input  logic        count_packet_crc,
  input  logic        count_framing,
  input  logic        count_route_drop,
  input  logic        count_timeout_close,
  input  logic        count_flit_in,

  output logic        rt_write,
  output logic [5:0]  rt_index,
  output logic [5:0]  rt_wdata,
  input  logic [5:0]  rt_rdata,

  output logic [15:0] timeout_cycles,
  input  logic [3:0]  open_vc,
  input  logic        peer_up,
  input  logic [2:0]  tile_id
);

  localparam logic [15:0] CONTROL = 16'h0040;
  localparam logic [15:0] COUNTER_BASE = 16'h0041;
  localparam logic [15:0] STATUS = 16'h0047;

  logic [5:0]       count_event;
  logic [5:0]       count_clock;
  logic             flit_in_t3;
  logic [5:0][31:0] counter;
  logic [5:0]       counter_hit;
  logic             route_hit;
  logic             control_hit;
  logic             status_hit;
  logic             write;

  // Decode the address
  assign route_hit = access_address[15:6] == '0;
  assign control_hit = access_address == CONTROL;
  assign status_hit = access_address == STATUS;
  assign write = access & access_write;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      counter_hit[k] = access_address == COUNTER_BASE + 16'(k);
    end
  end

  // Reach the route table in the link pipeline
  assign rt_write = write & route_hit;
  assign rt_index = access_address[5:0];
  assign rt_wdata = access_data[5:0];

  // Hold CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      timeout_cycles <= 16'h0400;
    end else if (write && control_hit) begin
      timeout_cycles <= access_data[15:0];
    end
  end

  // Count events, a write in the same cycle taking precedence
  assign count_event = {count_flit_in, count_timeout_close, count_route_drop, count_framing, count_packet_crc, count_link_crc};

  // Open each counter's gate for its event, its write and reset
  // The end-to-end CRC result settles too late in the cycle for a gate enable, so that counter's gate opens for every
  // flit in T3 instead, one cycle after count_flit_in.
  always_ff @(posedge clk) begin
    if (rst) begin
      flit_in_t3 <= 1'b0;
    end else begin
      flit_in_t3 <= count_flit_in;
    end
  end

  always_comb begin
    count_clock = count_event;
    count_clock[1] = flit_in_t3;
  end

  // Check that every packet CRC error comes in a flit's T3 cycle
  always_ff @(posedge clk) begin
    if (checks_on && !rst && count_packet_crc) begin
      assert (flit_in_t3);
    end
  end

  // From release 1.3 the five error counters (0 to 4) hold at all ones instead of wrapping, and FLITS_IN (5)
  // still wraps. A write still loads its value and wins over a count in the same cycle.
  for (genvar k = 0; k < 6; k++) begin : g_counter
    localparam bit SATURATE = k < 5;
    logic        counter_clk;
    logic [31:0] value;

    spp_clock_gate u_gate (
      .clk     (clk),
      .enable  (rst | (write & counter_hit[k]) | count_clock[k]),
      .test_en (scan_en),
      .gclk    (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst) begin
        value <= '0;
      end else if (write && counter_hit[k]) begin
        value <= access_data;
      end else if (count_event[k] && !(SATURATE && value == '1)) begin
        value <= value + 32'd1;
      end
    end

    assign counter[k] = value;
  end

  // Read a register
  always_comb begin
    read_unknown = 1'b0;
    read_data = '0;
    if (route_hit) begin
      read_data = {26'b0, rt_rdata};
    end else if (control_hit) begin
      read_data = {16'b0, timeout_cycles};
    end else if (status_hit) begin
      read_data = {24'b0, tile_id, peer_up, open_vc};
    end else if (counter_hit != '0) begin
      for (int k = 0; k < 6; k++) begin
        if (counter_hit[k]) begin
          read_data = counter[k];
        end
      end
    end else begin
      read_unknown = 1'b1;
    end
  end

endmodule
