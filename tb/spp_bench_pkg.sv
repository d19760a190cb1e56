// Bench common definitions
`timescale 1ns/1ps

package spp_bench_pkg;

  localparam int PORTS = 8;
  localparam int CHANNELS = 8;
  localparam int VCS = 4;
  localparam int SKID_DEPTH = 7;
  localparam int GROUPS = 64;
  localparam int MAX_FLITS = 8;
  localparam int TOP_NODE = 8;
  localparam int GRANT_TO_COLUMN = 3;

  // Packets of any one other tile on an output VC while a tile waits for it,
  // from the tile's first counted head request there until a head of it is
  // granted there, the packet in progress at the start included. Interface,
  // Fairness allows one, whether or not the tile was granted there lately.
  // Crossbar requests lie inside the design, so this bound is held by the
  // count from a head's arrival, in phases where that count cannot exceed it.
  localparam int REQUEST_PASS_LIMIT = 1;

  // Heads of any one other tile granted an output VC while a head waits for
  // it, from the first cycle in which the head could have been requested
  // until a head of the tile is granted there. Unlike the first request's
  // bound, this wait goes on while the tile asks with its other VCs. Such a
  // tile can miss the one cycle in which the freed output VC is shown to it,
  // and the holder's next head then goes first, so one head more is allowed.
  localparam int WAIT_PASS_LIMIT = 2;

  // Grants of any one other tile on the other output VCs of a channel while a
  // tile's head waits there for a free output VC. Interface, Fairness allows
  // two where a channel carries two output VCs, one of them in the cycle that
  // refused the waiting tile. Grants on the head's own output VC are held to
  // WAIT_PASS_LIMIT instead.
  localparam int REPEAT_LIMIT = 2;

  // Cycles after its pulse on lnk_credit from which a credit counts toward
  // the idle time-out. A partner that registers lnk_credit sends two cycles
  // after the pulse.
  localparam int TIMER_CREDIT_AGE = 3;

  localparam int SIDE_HEAD = 2;
  localparam int SIDE_TAIL = 3;
  localparam int SIDE_POISON = 4;

  localparam bit [31:0] CRC_POLY = 32'h04C1_1DB7;
  localparam bit [31:0] CRC_INIT = 32'hFFFF_FFFF;

  // Tile registers
  localparam bit [15:0] REG_CONTROL = 16'h40;
  localparam bit [15:0] REG_COUNTER_BASE = 16'h41;
  localparam bit [15:0] REG_STATUS = 16'h47;
  localparam bit [31:0] CONTROL_RESET = 32'h400;

  // Top registers
  localparam bit [15:0] REG_GROUP_STATUS = 16'h00;
  localparam bit [15:0] REG_SCRATCH = 16'h01;

  typedef enum int {
    COUNT_LINK_CRC,
    COUNT_PACKET_CRC,
    COUNT_FRAMING,
    COUNT_ROUTE_DROPS,
    COUNT_TIMEOUT_CLOSES,
    COUNT_FLITS_IN
  } counter_e;
  localparam int COUNTERS = 6;

  localparam bit [1:0] RING_DONE = 2'd0;
  localparam bit [1:0] RING_CORE_RESET = 2'd1;
  localparam bit [1:0] RING_NO_REGISTER = 2'd2;

  typedef bit [255:0] flit_t;
  typedef bit [223:0] body_t;
  typedef bit [15:0] side_t;

  // Run state shared by every model
  longint cycle = 0;
  int errors = 0;
  localparam int ERROR_PRINT_LIMIT = 20;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic string counter_name(int index);
    case (index)
      COUNT_LINK_CRC: return "LINK_CRC_ERRORS";
      COUNT_PACKET_CRC: return "PACKET_CRC_ERRORS";
      COUNT_FRAMING: return "FRAMING_ERRORS";
      COUNT_ROUTE_DROPS: return "ROUTE_DROPS";
      COUNT_TIMEOUT_CLOSES: return "TIMEOUT_CLOSES";
      default: return "FLITS_IN";
    endcase
  endfunction

  // CRC-32, most significant bit first, one table step per byte
  bit [31:0] crc_table [256];

  function automatic void crc_setup();
    for (int index = 0; index < 256; index++) begin
      bit [31:0] state = 32'(index) << 24;
      for (int bit_index = 0; bit_index < 8; bit_index++)
        state = state[31] ? (state << 1) ^ CRC_POLY : state << 1;
      crc_table[index] = state;
    end
  endfunction

  function automatic bit [31:0] crc_body(bit [31:0] state, body_t body);
    for (int byte_index = 27; byte_index >= 0; byte_index--)
      state = (state << 8) ^ crc_table[state[31:24] ^ body[byte_index*8 +: 8]];
    return state;
  endfunction

  function automatic bit [31:0] link_crc(body_t body);
    return crc_body(CRC_INIT, body);
  endfunction

  function automatic body_t packet_crc_input(body_t body, bit head, bit tail);
    if (head) body[13:8] = '0;
    if (tail) body[223:192] = '0;
    return body;
  endfunction

  // Rewrite hop count and VC of a head and fold the change into its link CRC
  function automatic flit_t patch_head(flit_t flit, bit [1:0] output_vc);
    body_t body = flit[223:0];
    body_t patched = body;
    patched[11:8] = body[11:8] + 4'd1;
    patched[13:12] = output_vc;
    return {flit[255:224] ^ crc_body(32'h0, body ^ patched), patched};
  endfunction

  function automatic bit [5:0] route_entry(bit valid, int channel, int output_vc);
    return {2'(output_vc), 3'(channel), valid};
  endfunction

  function automatic bit [63:0] ring_request(bit write, int node, bit [7:0] reserved,
                                             bit [15:0] address, bit [31:0] data);
    return {1'b0, write, 2'b00, 4'(node), reserved, address, data};
  endfunction

  // Seeded generator, so a seed repeats in every simulator
  class Rng;
    bit [63:0] state;

    function new(longint seed, int stream);
      state = 64'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'(stream) * 64'hBF58_476D_1CE4_E5B9 + 64'h1;
      if (state == 0) state = 1;
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32] ^ state[31:0];
    endfunction

    function int below(int limit);
      return (limit <= 1) ? 0 : int'(next() % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function body_t body();
      body_t value;
      for (int word = 0; word < 7; word++) value[word*32 +: 32] = next();
      return value;
    endfunction

    function void shuffle(ref int values[$]);
      for (int index = values.size() - 1; index > 0; index--) begin
        int other = below(index + 1);
        int swap = values[index];
        values[index] = values[other];
        values[other] = swap;
      end
    endfunction
  endclass

endpackage
