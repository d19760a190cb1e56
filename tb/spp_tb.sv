// Neston-SPP group testbench
`timescale 1ns/1ps

`define SPP_LINK_PINS(p) \
    .lnk``p``_valid(lnk_valid[p]), \
    .lnk``p``_flit(lnk_flit[p]), \
    .lnk``p``_side(lnk_side[p]), \
    .lnk``p``_peer_up(lnk_peer_up[p]), \
    .lnk``p``_credit(lnk_credit[p]), \
    .lnk``p``_up(lnk_up[p]),

`define SPP_COLUMN_PINS(c) \
    .col``c``_valid(col_valid[c]), \
    .col``c``_flit(col_flit[c]), \
    .col``c``_side(col_side[c]), \
    .col``c``_credit(col_credit[c]), \
    .col``c``_up(col_up[c]),

module spp_tb;

  import spp_bench_pkg::*;
  import spp_link_pkg::*;
  import spp_switch_pkg::*;
  import spp_ring_pkg::*;
  import spp_score_pkg::*;

  typedef int port_map_t [PORTS];
  typedef enum int {ANSWER_MAPPED, ANSWER_MAPPED_OR_RESET, ANSWER_RESET} answer_e;

  localparam real RING_HALF_NS = 2.5;
  localparam real RING_OFFSET_NS = 1.337;
  localparam real DRIVE_DELAY_NS = 0.1;
  localparam int CORE_DEPTH = 8;
  localparam int RING_TIMEOUT_CYCLES = 400;
  localparam longint WATCHDOG_CYCLES = 60000;

  // Clocks, resets and test pins
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_clk0 = 1'b0;
  logic scan_clk1 = 1'b0;
  logic scan_clk2 = 1'b0;
  logic scan_clk3 = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [67:0] scan_in = '0;
  wire [67:0] scan_out;

  // Link pins
  logic [PORTS-1:0] lnk_valid = '0;
  logic [PORTS-1:0][255:0] lnk_flit = '0;
  logic [PORTS-1:0][15:0] lnk_side = '0;
  logic [PORTS-1:0] lnk_peer_up = '1;
  wire [PORTS-1:0][3:0] lnk_credit;
  wire [PORTS-1:0] lnk_up;

  // Column pins
  wire [CHANNELS-1:0] col_valid;
  wire [CHANNELS-1:0][255:0] col_flit;
  wire [CHANNELS-1:0][15:0] col_side;
  wire [CHANNELS-1:0] col_up;
  logic [CHANNELS-1:0][3:0] col_credit = '0;

  // Ring pins
  logic ring_in_valid = 1'b0;
  logic [63:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [63:0] ring_out_data;
  wire ring_up;

  spp_top dut (
    `SPP_LINK_PINS(0)
    `SPP_LINK_PINS(1)
    `SPP_LINK_PINS(2)
    `SPP_LINK_PINS(3)
    `SPP_LINK_PINS(4)
    `SPP_LINK_PINS(5)
    `SPP_LINK_PINS(6)
    `SPP_LINK_PINS(7)
    `SPP_COLUMN_PINS(0)
    `SPP_COLUMN_PINS(1)
    `SPP_COLUMN_PINS(2)
    `SPP_COLUMN_PINS(3)
    `SPP_COLUMN_PINS(4)
    `SPP_COLUMN_PINS(5)
    `SPP_COLUMN_PINS(6)
    `SPP_COLUMN_PINS(7)
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_up(ring_up),
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .scan_clk0(scan_clk0),
    .scan_clk1(scan_clk1),
    .scan_clk2(scan_clk2),
    .scan_clk3(scan_clk3),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Models
  LinkPartner partner [PORTS];
  SwitchCore core [CHANNELS];
  RingMaster ring;
  Scoreboard board;
  Rng rng;

  string test_name = "workload";
  longint seed = 1;
  real period_ns = 0.943;
  bit monitor_on = 1'b0;
  bit ring_monitor_on = 1'b0;
  bit core_in_reset = 1'b0;
  bit window_on = 1'b0;
  longint window_flits = 0;
  bit [31:0] scratch = '0;
  bit [31:0] last_read = '0;
  bit [1:0] output_vc_map [PORTS][CHANNELS][VCS];
  longint watchdog_cycles = WATCHDOG_CYCLES;
  bit core_clock_on = 1'b1;
  bit ring_clock_on = 1'b1;

  // Core clock from +period_ns in whole picoseconds
  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0) if (core_clock_on) core_clk = 1'b1;
      #(high_ps / 1000.0) if (core_clock_on) core_clk = 1'b0;
    end
  end

  initial begin
    #(RING_OFFSET_NS);
    forever begin
      if (ring_clock_on) ring_clk = 1'b1;
      #(RING_HALF_NS) if (ring_clock_on) ring_clk = 1'b0;
      #(RING_HALF_NS);
    end
  end

  // Sample every model at the core edge
  always @(posedge core_clk) begin : core_sample
    bit [CHANNELS-1:0][VCS-1:0] credit_ok;
    cycle++;
    if (monitor_on) begin
      if ($isunknown({lnk_up, lnk_credit, col_valid, col_up, ring_up}))
        fail("control output unknown");
      if (lnk_up != '0 && lnk_up != '1) fail($sformatf("lnk_up differs between tiles: %b", lnk_up));
      if (col_up != '0 && col_up != '1) fail($sformatf("col_up differs between channels: %b", col_up));

      for (int channel = 0; channel < CHANNELS; channel++)
        for (int vc = 0; vc < VCS; vc++)
          credit_ok[channel][vc] = core[channel].outstanding[vc] >= 3;
      board.fairness_tick(cycle, credit_ok);

      for (int channel = 0; channel < CHANNELS; channel++) begin
        core[channel].sample(col_up[channel], col_valid[channel], col_side[channel]);
        if (col_valid[channel] && col_up[channel]) begin
          board.deliver(channel, col_flit[channel], col_side[channel], cycle);
          if (window_on) window_flits++;
        end
      end

      for (int port = 0; port < PORTS; port++) begin
        LinkPartner link;
        link = partner[port];
        link.sample(lnk_up[port], lnk_credit[port]);
        if (link.peer_fell) board.peer_down(port, cycle);
        if (link.accepted) board.accept(port, link.current.flit, link.current.side, cycle);
        if (link.no_credit_drop) board.bump(port, COUNT_FRAMING, 1);
        // Allow two granted flits short of the column pins, whose credits may be back already
        for (int vc = 0; vc < VCS; vc++) begin
          board.timer_tick(port, vc, link.accepted && link.current_vc == vc, link.aged[vc], cycle);
          if (link.holding(vc) + board.occupancy[port][vc] > SKID_DEPTH + 2)
            fail($sformatf("port %0d VC %0d: partner holds %0d credits with %0d flits in the tile",
                           port, vc, link.holding(vc), board.occupancy[port][vc]));
        end
      end

      if (lnk_up == '0 && col_up == '0) begin
        if (!core_in_reset) board.core_reset();
        core_in_reset = 1'b1;
      end else begin
        core_in_reset = 1'b0;
      end
    end
    if (errors >= ERROR_PRINT_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
    if (cycle >= watchdog_cycles) begin
      $display("BENCH FAIL: watchdog at cycle %0d in test %s", cycle, test_name);
      $finish;
    end
  end

  // Drive the link and column inputs 100 ps after the edge. A netlist run with
  // zero-delay cells then cannot race them through its clock tree.
  always @(posedge core_clk) begin : core_drive
    #(DRIVE_DELAY_NS);
    for (int port = 0; port < PORTS; port++) begin
      partner[port].drive();
      lnk_valid[port] = partner[port].valid;
      lnk_peer_up[port] = partner[port].peer_up;
      if (partner[port].valid) begin
        lnk_flit[port] = partner[port].current.flit;
        lnk_side[port] = partner[port].current.side;
      end
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      core[channel].drive();
      col_credit[channel] = core[channel].credit;
    end
  end

  always @(posedge ring_clk) begin : ring_sample
    if (ring_monitor_on) begin
      if ($isunknown({ring_up, ring_out_valid})) fail("ring output unknown");
      ring.sample(ring_up, ring_out_valid, ring_out_data);
    end
  end

  always @(posedge ring_clk) begin : ring_drive
    #(DRIVE_DELAY_NS);
    ring.drive(ring_up === 1'b1);
    ring_in_valid = ring.valid;
    if (ring.valid) ring_in_data = ring.data;
  end

  function automatic void progress(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic bit all_quiet();
    for (int port = 0; port < PORTS; port++) if (!partner[port].quiet()) return 0;
    for (int channel = 0; channel < CHANNELS; channel++) if (!core[channel].empty()) return 0;
    return board.pending_flits() == 0;
  endfunction

  // Register ring access
  task automatic ring_access(input int node, input bit write, input bit [15:0] address,
                             input bit [31:0] data, output bit [1:0] status,
                             output bit [31:0] read_data, output bit returned, output bit lost);
    bit [7:0] reserved = 8'(rng.next());
    bit [63:0] word = ring_request(write, node, reserved, address, data);
    ring.start(word);
    while (!ring.done && !ring.lost) begin
      @(posedge ring_clk);
      if (ring.waited > RING_TIMEOUT_CYCLES) begin
        fail($sformatf("ring access %h had no answer in %0d ring cycles", word, RING_TIMEOUT_CYCLES));
        ring.abandon();
        ring.late_allowed = 0;
      end
    end
    returned = ring.returned;
    lost = ring.lost;
    status = ring.answer[61:60];
    read_data = ring.answer[31:0];
    if (lost || returned) return;
    if (ring.answer[62] != write || ring.answer[59:56] != 4'(node) || ring.answer[55:48] != reserved
        || ring.answer[47:32] != address)
      fail($sformatf("ring answer %h does not match request %h", ring.answer, word));
    if (write && status == RING_DONE && read_data != data)
      fail($sformatf("ring write answer %h does not return the data of %h", ring.answer, word));
  endtask

  function automatic bit tile_register(bit [15:0] address);
    return address <= REG_STATUS;
  endfunction

  function automatic bit [1:0] expected_status(int node, bit [15:0] address);
    bit mapped = (node == TOP_NODE) ? address == REG_SCRATCH || address == REG_GROUP_STATUS
                                    : tile_register(address);
    return mapped ? RING_DONE : RING_NO_REGISTER;
  endfunction

  function automatic bit status_allowed(bit [1:0] status, bit [1:0] expected, answer_e answer);
    if (answer == ANSWER_RESET) return status == RING_CORE_RESET;
    return status == expected || (answer == ANSWER_MAPPED_OR_RESET && status == RING_CORE_RESET);
  endfunction

  // Write a register and follow it in the model
  task automatic reg_write(int node, bit [15:0] address, bit [31:0] data,
                           answer_e answer = ANSWER_MAPPED, output bit [1:0] status);
    bit [31:0] read_data;
    bit returned;
    bit lost;
    bit [1:0] expected = expected_status(node, address);
    longint low_at_issue;
    bit counter = node < TOP_NODE && address > REG_CONTROL && address < REG_STATUS;
    if (counter) low_at_issue = board.count_low[node][address - REG_COUNTER_BASE];
    if (node < TOP_NODE && address < GROUPS) board.route_write_start(node, address, data[5:0]);
    if (node < TOP_NODE && address == REG_CONTROL) board.control_write_start(node, data[15:0]);
    ring_access(node, 1'b1, address, data, status, read_data, returned, lost);
    if (lost) return;
    if (returned) begin
      if (node <= TOP_NODE) fail($sformatf("write to node %0d came back unanswered", node));
      return;
    end
    if (node > TOP_NODE) fail($sformatf("missing node %0d answered a write", node));
    if (!status_allowed(status, expected, answer))
      fail($sformatf("write node %0d address %h: status %0d, expected %0d", node, address, status, expected));
    if (status != RING_DONE) return;
    if (node == TOP_NODE) begin
      if (address == REG_SCRATCH) scratch = data;
    end else if (address < GROUPS) begin
      board.route_write_done(node, address);
    end else if (address == REG_CONTROL) begin
      board.control_unsure[node] = 0;
    end else if (counter) begin
      // The write lands somewhere between request and answer, so counts since the request may be lost
      int index = address - REG_COUNTER_BASE;
      longint counted = board.count_high[node][index] - low_at_issue;
      board.count_low[node][index] = data;
      board.count_high[node][index] = longint'(data) + counted;
    end
  endtask

  task automatic write(int node, bit [15:0] address, bit [31:0] data);
    bit [1:0] status;
    reg_write(node, address, data, ANSWER_MAPPED, status);
  endtask

  // Read a register and compare it with the model
  task automatic reg_read(int node, bit [15:0] address, bit during_traffic = 1'b0,
                          answer_e answer = ANSWER_MAPPED, bit group_up = 1'b1);
    bit [1:0] status;
    bit [31:0] value;
    bit returned;
    bit lost;
    bit [1:0] expected = expected_status(node, address);
    longint low;
    bit [31:0] expect_value;
    if (node < TOP_NODE && address > REG_CONTROL && address < REG_STATUS)
      low = board.count_low[node][address - REG_COUNTER_BASE];
    ring_access(node, 1'b0, address, 32'(rng.next()), status, value, returned, lost);
    if (lost) return;
    if (returned) begin
      if (node <= TOP_NODE) fail($sformatf("read of node %0d came back unanswered", node));
      return;
    end
    if (node > TOP_NODE) begin
      fail($sformatf("missing node %0d answered a read", node));
      return;
    end
    if (!status_allowed(status, expected, answer)) begin
      fail($sformatf("read node %0d address %h: status %0d, expected %0d", node, address, status, expected));
      return;
    end
    if (status != RING_DONE) return;
    last_read = value;
    if (node == TOP_NODE) begin
      expect_value = (address == REG_SCRATCH) ? scratch : 32'(group_up);
      if ((address == REG_SCRATCH && value != expect_value)
          || (address == REG_GROUP_STATUS && value[0] != expect_value[0]))
        fail($sformatf("top register %h reads %h, expected %h", address, value, expect_value));
    end else if (address < GROUPS) begin
      if (value[31:6] != 0 || !board.route_read(node, address, value[5:0]))
        fail($sformatf("tile %0d ROUTE[%0d] reads %h, expected %h", node, address, value,
                       board.route[node][address]));
    end else if (address == REG_CONTROL) begin
      if (!board.control_read(node, value[15:0]))
        fail($sformatf("tile %0d CONTROL reads %h, expected %h", node, value, board.control[node]));
    end else if (address < REG_STATUS) begin
      int index = address - REG_COUNTER_BASE;
      longint high = board.count_high[node][index];
      if (!board.counter_in_range(index, low, high, value))
        fail($sformatf("tile %0d %s reads %0d, expected %0d to %0d", node, counter_name(index),
                       value, board.counter_value(index, low), board.counter_value(index, high)));
    end else begin
      bit [7:0] status_bits = {3'(node), partner[node].peer_up, 4'h0};
      if (value[7:4] != status_bits[7:4])
        fail($sformatf("tile %0d STATUS reads %h, expected bits 7:4 %h", node, value, status_bits[7:4]));
      if (!during_traffic && value[3:0] != board.open_bits(node))
        fail($sformatf("tile %0d STATUS shows open VCs %b, expected %b", node, value[3:0],
                       board.open_bits(node)));
    end
  endtask

  task automatic check_counters(int tile);
    string line = $sformatf("tile %0d counters:", tile);
    for (int index = 0; index < COUNTERS; index++) begin
      reg_read(tile, REG_COUNTER_BASE + 16'(index));
      line = {line, $sformatf(" %s %0d", counter_name(index), last_read)};
    end
    progress(line);
  endtask

  // Routes: group channel + 8 k goes to that channel on one output VC of four
  function automatic bit [5:0] planned_route(int tile, int channel, int kind);
    return route_entry(1'b1, channel, output_vc_map[tile][channel][kind]);
  endfunction

  task automatic set_route(int tile, int group, bit [5:0] entry);
    if (board.route[tile][group] == entry && !board.route_unsure[tile][group]) return;
    write(tile, 16'(group), {26'(rng.next()), entry});
  endtask

  task automatic write_routes(port_map_t map, int kinds);
    for (int tile = 0; tile < PORTS; tile++)
      for (int kind = 0; kind < kinds; kind++)
        set_route(tile, map[tile] + 8 * kind, planned_route(tile, map[tile], kind));
  endtask

  function automatic port_map_t random_permutation();
    int values [$];
    port_map_t map;
    for (int index = 0; index < PORTS; index++) values.push_back(index);
    rng.shuffle(values);
    foreach (map[index]) map[index] = values[index];
    return map;
  endfunction

  function automatic void start_traffic(int port, int channel, int kinds, bit [VCS-1:0] vcs);
    LinkPartner link = partner[port];
    link.vc_mask = vcs;
    for (int vc = 0; vc < VCS; vc++) begin
      link.groups[vc].delete();
      link.groups[vc].push_back(channel + 8 * (vc % kinds));
    end
    link.generate_on = 1;
  endfunction

  function automatic void permutation_traffic(port_map_t map, int kinds, bit [VCS-1:0] vcs);
    for (int port = 0; port < PORTS; port++) start_traffic(port, map[port], kinds, vcs);
  endfunction

  function automatic void random_backpressure(int low, int high);
    for (int channel = 0; channel < CHANNELS; channel++) core[channel].drain_percent = rng.range(low, high);
  endfunction

  function automatic void stop_traffic();
    for (int port = 0; port < PORTS; port++) partner[port].generate_on = 0;
  endfunction

  function automatic void reset_traffic_settings();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      core[channel].drain_on = 1;
      core[channel].drain_percent = 100;
    end
    for (int port = 0; port < PORTS; port++) begin
      LinkPartner link = partner[port];
      link.generate_on = 0;
      link.vc_mask = '1;
      link.vc_round_robin = 0;
      link.length_min = 1;
      link.length_max = MAX_FLITS;
      link.stall_percent = 0;
      link.stall_at_heads = 0;
      link.link_error_percent = 0;
      link.packet_error_percent = 0;
      link.poison_percent = 0;
      link.invalid_percent = 0;
      link.register_credit = 0;
      for (int vc = 0; vc < VCS; vc++) link.hold[vc] = 0;
    end
  endfunction

  // Wait until every expected flit has left and every credit is home
  task automatic drain(string what, int limit = 4000);
    int waited = 0;
    while (!all_quiet()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: traffic did not drain in %0d cycles", what, limit));
        board.report_pending();
        for (int port = 0; port < PORTS; port++)
          if (!partner[port].quiet())
            $display("  port %0d partner still has flits, credits %0d %0d %0d %0d", port,
                     partner[port].credits[0], partner[port].credits[1],
                     partner[port].credits[2], partner[port].credits[3]);
        return;
      end
    end
    wait_cycles(40);
    board.prune_optional();
    for (int port = 0; port < PORTS; port++) begin
      if (!board.all_idle(port))
        fail($sformatf("%s: port %0d still has an open packet after draining", what, port));
      for (int vc = 0; vc < VCS; vc++)
        if (partner[port].credits[vc] != SKID_DEPTH)
          fail($sformatf("%s: port %0d VC %0d partner holds %0d credits after draining, expected %0d",
                         what, port, vc, partner[port].credits[vc], SKID_DEPTH));
    end
    progress($sformatf("phase %s done, drained after %0d cycles", what, waited));
  endtask

  task automatic wait_credits(string what, int limit = 200);
    int waited = 0;
    bit full = 0;
    while (!full) begin
      full = 1;
      for (int port = 0; port < PORTS; port++)
        for (int vc = 0; vc < VCS; vc++)
          if (partner[port].credits[vc] != SKID_DEPTH) full = 0;
      if (full) break;
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: link credits not returned in %0d cycles", what, limit));
        return;
      end
    end
  endtask

  task automatic wait_up(string what, int limit = 400);
    int waited = 0;
    while (lnk_up !== '1 || col_up !== '1) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: lnk_up and col_up not high %0d cycles after reset", what, limit));
        return;
      end
    end
  endtask

  task automatic wait_ring_up(string what, int limit = 50);
    int waited = 0;
    while (ring_up !== 1'b1) begin
      @(posedge ring_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: ring_up not high %0d ring cycles after reset", what, limit));
        return;
      end
    end
  endtask

  // Reset both domains and wait for the credits
  task automatic bring_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_cycles(48);
    $asserton;
    monitor_on = 1'b1;
    ring_monitor_on = 1'b1;
    if (lnk_up !== '0 || col_up !== '0 || ring_up !== 1'b0)
      fail("up signals not low during reset");
    #0.313 core_rst_n = 1'b1;
    #1.771 ring_rst_n = 1'b1;
    wait_up("bring-up");
    wait_ring_up("bring-up");
    wait_credits("bring-up");
    progress("reset done, link credits returned");
  endtask

  task automatic core_reset_pulse(int cycles);
    @(negedge core_clk);
    #0.123 core_rst_n = 1'b0;
    wait_cycles(cycles);
    #0.291 core_rst_n = 1'b1;
  endtask

  task automatic ring_reset_assert();
    @(negedge ring_clk);
    #0.7 ring_rst_n = 1'b0;
    ring.abandon();
    scratch = '0;
  endtask

  task automatic ring_reset_release(int ring_cycles);
    repeat (ring_cycles) @(posedge ring_clk);
    #1.1 ring_rst_n = 1'b1;
  endtask

  // Check that every port sent its first flit in the cycle after its first credit
  task automatic check_first_flits(string what, int limit = 200, bit [PORTS-1:0] ports = '1);
    int waited = 0;
    for (int port = 0; port < PORTS; port++) begin
      if (!ports[port]) continue;
      while (partner[port].first_accept < 0 && waited < limit) begin
        @(posedge core_clk);
        waited++;
      end
      if (partner[port].first_accept < 0)
        fail($sformatf("%s: port %0d sent no flit after the reset", what, port));
      else if (partner[port].first_accept != partner[port].first_credit[partner[port].first_accept_vc] + 1)
        fail($sformatf("%s: port %0d first flit accepted in cycle %0d, its first credit was in cycle %0d",
                       what, port, partner[port].first_accept,
                       partner[port].first_credit[partner[port].first_accept_vc]));
    end
    progress($sformatf("%s: every port sent its first flit in the cycle after its first credit", what));
  endtask

  // Read, write and read back CONTROL on every tile
  task automatic exercise_control(bit [15:0] base);
    for (int tile = 0; tile < PORTS; tile++) begin
      reg_read(tile, REG_CONTROL, 1'b1);
      write(tile, REG_CONTROL, base + 16'(tile));
      reg_read(tile, REG_CONTROL, 1'b1);
    end
  endtask

  function automatic longint delivered_total();
    longint total = 0;
    for (int channel = 0; channel < CHANNELS; channel++) total += board.delivered_channel[channel];
    return total;
  endfunction

  // Compare the bench's CRCs with the reference model's vectors
  task automatic check_crc_vectors();
    localparam string VECTORS = "tests/cases/crc_vectors.txt";
    int file = $fopen(VECTORS, "r");
    string line;
    int flits = 0;
    int packets = 0;
    int packet_left = 0;
    int packet_size = 0;
    bit [31:0] packet_crc;
    bit [31:0] running;
    if (file == 0) begin
      fail($sformatf("cannot read %s", VECTORS));
      return;
    end
    while ($fgets(line, file) > 0) begin
      body_t body;
      bit [31:0] crc;
      int size;
      if (line.len() > 0 && line[0] == "#") continue;
      if ($sscanf(line, "packet %d %h", size, crc) == 2) begin
        if (packet_left != 0) fail("CRC vectors: packet cut short");
        packet_size = size;
        packet_left = size;
        packet_crc = crc;
        running = CRC_INIT;
        packets++;
      end else if ($sscanf(line, "flit %h %h", body, crc) == 2) begin
        flits++;
        if (link_crc(body) != crc)
          fail($sformatf("CRC vectors: link CRC %h of body %h, the model gives %h", link_crc(body), body,
                         crc));
        if (packet_left > 0) begin
          running = crc_body(running, packet_crc_input(body, packet_left == packet_size, packet_left == 1));
          packet_left--;
          if (packet_left == 0 && (running != packet_crc || body[223:192] != packet_crc))
            fail($sformatf("CRC vectors: packet of %0d flits gives end-to-end CRC %h, the model gives %h",
                           packet_size, running, packet_crc));
        end
      end else if (line.len() > 1) begin
        fail($sformatf("CRC vectors: cannot parse '%s'", line));
      end
    end
    $fclose(file);
    if (flits == 0 || packets == 0 || packet_left != 0)
      fail($sformatf("CRC vectors: %0d flits and %0d packets read", flits, packets));
    progress($sformatf("CRC vectors: %0d flits and %0d packets checked against the model", flits, packets));
  endtask

  // Runs

  task automatic run_workload();
    port_map_t maps [3];
    localparam int PHASE_CYCLES = 1500;
    localparam int SETTLE_CYCLES = 300;
    real start_ns;
    real end_ns;
    longint window_cycles;

    bring_up();
    foreach (maps[phase]) begin
      maps[phase] = random_permutation();
      write_routes(maps[phase], VCS);
    end
    progress("routes written");

    // Measure head latency one port at a time
    board.latency_on = 1;
    for (int port = 0; port < PORTS; port++) begin
      longint earlier = board.delivered_port[port];
      partner[port].send_packet(0, partner[port].make_packet(0, maps[0][port], 1));
      while (board.delivered_port[port] == earlier) @(posedge core_clk);
      wait_cycles(8);
    end
    board.latency_on = 0;
    progress($sformatf("phase latency done, %0d heads, worst %0d cycles", board.latency_count,
                       board.latency_max));

    foreach (maps[phase]) begin
      permutation_traffic(maps[phase], VCS, '1);
      if (phase == 1) begin
        wait_cycles(SETTLE_CYCLES);
        window_flits = 0;
        window_on = 1;
        start_ns = $realtime;
        window_cycles = cycle;
        wait_cycles(PHASE_CYCLES - SETTLE_CYCLES);
        window_on = 0;
        end_ns = $realtime;
        window_cycles = cycle - window_cycles;
      end else begin
        wait_cycles(PHASE_CYCLES);
      end
      progress($sformatf("phase permutation %0d done", phase));
    end
    stop_traffic();
    drain("workload");
    for (int tile = 0; tile < PORTS; tile++) begin
      reg_read(tile, REG_COUNTER_BASE + COUNT_FLITS_IN);
      reg_read(tile, REG_COUNTER_BASE + COUNT_LINK_CRC);
    end

    $display("FIGURE head_latency_cycles %0d", board.latency_max);
    $display("FIGURE flits_per_port_cycle %.4f", real'(window_flits) / real'(PORTS * window_cycles));
    $display("FIGURE peak_start_ns %.3f", start_ns);
    $display("FIGURE peak_end_ns %.3f", end_ns);
  endtask

  task automatic run_idle();
    port_map_t map = random_permutation();
    longint pulses [PORTS];
    longint delivered;
    longint words;
    localparam int IDLE_CYCLES = 2000;

    bring_up();
    write_routes(map, 2);
    progress("routes written");
    wait_cycles(50);
    foreach (pulses[port]) pulses[port] = partner[port].pulses;
    delivered = delivered_total();
    words = ring.words;
    $display("FIGURE idle_start_ns %.3f", $realtime);
    wait_cycles(IDLE_CYCLES);
    $display("FIGURE idle_end_ns %.3f", $realtime);
    foreach (pulses[port])
      if (partner[port].pulses != pulses[port])
        fail($sformatf("port %0d sent %0d credit pulses while idle", port,
                       partner[port].pulses - pulses[port]));
    if (delivered_total() != delivered) fail("flits left on the column channels while idle");
    if (ring.words != words) fail("ring words appeared while idle");
    progress("phase idle done");
    for (int tile = 0; tile < PORTS; tile++) reg_read(tile, REG_STATUS);
    reg_read(TOP_NODE, REG_GROUP_STATUS);

    // Read back the route table, written and unwritten entries alike
    for (int group = 0; group < GROUPS; group++) reg_read(0, 16'(group));
    for (int tile = 1; tile < PORTS; tile++)
      for (int group = tile; group < GROUPS; group += PORTS) reg_read(tile, 16'(group));
    progress("route tables read back");
    drain("idle");
  endtask

  task automatic run_single_vc();
    port_map_t map = random_permutation();
    int chosen [PORTS];
    longint earlier [PORTS];
    localparam int WINDOW = 1000;
    int slowest = WINDOW;

    bring_up();
    foreach (chosen[port]) begin
      chosen[port] = rng.below(VCS);
      set_route(port, map[port] + 8 * chosen[port], planned_route(port, map[port], chosen[port]));
    end
    progress("routes written");
    foreach (chosen[port]) start_traffic(port, map[port], VCS, 4'(1 << chosen[port]));
    wait_cycles(300);
    foreach (earlier[port]) earlier[port] = board.delivered_port[port];
    wait_cycles(WINDOW);
    foreach (earlier[port]) begin
      int count = int'(board.delivered_port[port] - earlier[port]);
      if (count < slowest) slowest = count;
      if (count < WINDOW - 1)
        fail($sformatf("port %0d on VC %0d alone delivered %0d flits in %0d cycles", port,
                       chosen[port], count, WINDOW));
    end
    progress($sformatf("phase single VC done, slowest port %.4f flits a cycle", real'(slowest) / WINDOW));
    stop_traffic();
    drain("single_vc");

    // Same with partners that register lnk_credit, which adds a cycle to the credit loop
    slowest = WINDOW;
    foreach (chosen[port]) begin
      partner[port].register_credit = 1;
      start_traffic(port, map[port], VCS, 4'(1 << chosen[port]));
    end
    wait_cycles(300);
    foreach (earlier[port]) earlier[port] = board.delivered_port[port];
    wait_cycles(WINDOW);
    foreach (earlier[port]) begin
      int count = int'(board.delivered_port[port] - earlier[port]);
      if (count < slowest) slowest = count;
      if (count < WINDOW * SKID_DEPTH / (SKID_DEPTH + 1) - 1)
        fail($sformatf("port %0d on VC %0d alone with a registered credit delivered %0d flits in %0d cycles",
                       port, chosen[port], count, WINDOW));
    end
    progress($sformatf("phase single VC with registered credits done, slowest port %.4f flits a cycle",
                       real'(slowest) / WINDOW));
    stop_traffic();
    drain("single VC with registered credits");
    reset_traffic_settings();

    timeout_under_backpressure(map, chosen);
  endtask

  // At a time-out of one cycle, every partner registers lnk_credit and sends
  // 8-flit packets on one VC, while the switch cores withhold their credits
  // and then return them with random gaps. The partners wait only for credits
  // that the tiles owe, so no packet may be closed.
  task automatic timeout_under_backpressure(port_map_t map, int chosen [PORTS]);
    localparam int ROUNDS = 3;
    localparam int WITHHOLD_CYCLES = 150;
    localparam int RETURN_CYCLES = 300;
    longint tails_before = board.generated_tails;
    longint poisoned_before = board.poisoned_tails;

    for (int tile = 0; tile < PORTS; tile++) write(tile, REG_CONTROL, 1);
    progress("phase time-out under backpressure: CONTROL.timeout 1, partners register lnk_credit");
    foreach (chosen[port]) begin
      partner[port].register_credit = 1;
      partner[port].length_min = MAX_FLITS;
      partner[port].length_max = MAX_FLITS;
      start_traffic(port, map[port], VCS, 4'(1 << chosen[port]));
    end
    for (int round = 0; round < ROUNDS; round++) begin
      for (int channel = 0; channel < CHANNELS; channel++) core[channel].drain_on = 0;
      wait_cycles(WITHHOLD_CYCLES);
      foreach (chosen[port])
        if (partner[port].holding(chosen[port]) != 0)
          fail($sformatf("port %0d holds %0d credits after %0d cycles without column credits", port,
                         partner[port].holding(chosen[port]), WITHHOLD_CYCLES));
      random_backpressure(20, 70);
      for (int channel = 0; channel < CHANNELS; channel++) core[channel].drain_on = 1;
      wait_cycles(RETURN_CYCLES);
      progress($sformatf("round %0d of withheld column credits done, %0d poisoned tails on the columns", round,
                         board.poisoned_tails - poisoned_before));
    end
    stop_traffic();
    drain("time-out under backpressure");
    if (board.generated_tails != tails_before)
      fail($sformatf("the model closed %0d packets while the partners waited for credits",
                     board.generated_tails - tails_before));
    if (board.poisoned_tails != poisoned_before)
      fail($sformatf("%0d poisoned tails on the column channels while the partners waited for credits",
                     board.poisoned_tails - poisoned_before));
    for (int tile = 0; tile < PORTS; tile++) begin
      reg_read(tile, REG_COUNTER_BASE + COUNT_TIMEOUT_CLOSES);
      reg_read(tile, REG_COUNTER_BASE + COUNT_FRAMING);
    end
    reset_traffic_settings();
  endtask

  // Three tiles on one channel with two output VCs, as in the pipeline
  // model's starvation loop. The waiting tile sends two-flit packets to
  // output VC wait_vc on two input VCs, and the next two tiles send them to
  // both output VCs. The core returns three credits per VC, so that credits
  // run out as in the model.
  task automatic model_starvation(int channel, int waiting, int wait_vc, int cycles);
    localparam int WAIT_GROUP = 61;
    localparam int OTHER_GROUP = 62;
    localparam int CREDITS = 3;
    int other_vc = (wait_vc + 1) % VCS;
    int tiles [3];

    foreach (tiles[index]) tiles[index] = (waiting + index) % PORTS;
    foreach (tiles[index]) begin
      set_route(tiles[index], WAIT_GROUP, route_entry(1, channel, wait_vc));
      set_route(tiles[index], OTHER_GROUP, route_entry(1, channel, other_vc));
    end
    core[channel].set_withhold(wait_vc, CORE_DEPTH - CREDITS);
    core[channel].set_withhold(other_vc, CORE_DEPTH - CREDITS);
    progress($sformatf("phase model starvation: tiles %0d, %0d and %0d on column %0d, tile %0d waits for VC %0d",
                       tiles[0], tiles[1], tiles[2], channel, waiting, wait_vc));

    // Watch the waiting tile alone, since the others also wait for their own output VCs
    board.start_head_check(8'(1 << waiting));
    foreach (tiles[index]) begin
      LinkPartner link = partner[tiles[index]];
      link.vc_mask = 4'b0011;
      link.length_min = 2;
      link.length_max = 2;
      link.generate_on = 1;
      for (int vc = 0; vc < 2; vc++) begin
        if (index == 0) link.groups[vc] = '{WAIT_GROUP};
        else link.groups[vc] = '{WAIT_GROUP, OTHER_GROUP};
      end
    end
    wait_cycles(cycles);
    stop_traffic();
    core[channel].set_withhold(wait_vc, 0);
    core[channel].set_withhold(other_vc, 0);
    drain($sformatf("model starvation on column %0d", channel));
    board.head_check_on = 0;
    progress($sformatf("model starvation: up to %0d heads of other tiles and %0d of one tile while tile %0d waited, %0d waits over the limit of %0d per tile",
                       board.most_passed, board.most_passed_one, waiting, board.pass_failures, WAIT_PASS_LIMIT));
    reset_traffic_settings();
  endtask

  task automatic run_contention();
    port_map_t map = random_permutation();
    longint share [PORTS];
    longint total;

    bring_up();
    model_starvation(5, 0, 0, 1500);

    // Tiles 1 and 2 stream to channel 0, tile 0 alternates channels 0 and 1
    set_route(1, 0, route_entry(1, 0, 0));
    set_route(2, 0, route_entry(1, 0, 1));
    set_route(0, 0, route_entry(1, 0, 2));
    set_route(0, 9, route_entry(1, 1, 0));
    progress("routes for the three-input case written");
    board.wait_check_on = 1;
    board.wait_limit = 16;
    partner[0].vc_mask = 4'b0011;
    partner[0].vc_round_robin = 1;
    partner[0].groups[0] = '{0};
    partner[0].groups[1] = '{9};
    partner[0].generate_on = 1;
    for (int port = 1; port <= 2; port++) begin
      partner[port].vc_mask = 4'b0001;
      partner[port].groups[0] = '{0};
      partner[port].generate_on = 1;
    end
    wait_cycles(1500);
    stop_traffic();
    drain("three inputs on one channel");
    progress($sformatf("longest wait of a ready VC %0d cycles", board.longest_wait));
    board.wait_check_on = 0;
    reset_traffic_settings();

    // Five tiles on one channel with all four output VCs
    for (int port = 3; port < PORTS; port++)
      for (int kind = 0; kind < VCS; kind++) set_route(port, 5 + 8 * kind, planned_route(port, 5, kind));
    foreach (share[port]) share[port] = board.delivered_port[port];
    for (int port = 3; port < PORTS; port++) start_traffic(port, 5, VCS, '1);
    wait_cycles(1500);
    stop_traffic();
    drain("five inputs on one channel");
    total = 0;
    foreach (share[port]) begin
      share[port] = board.delivered_port[port] - share[port];
      total += share[port];
    end
    for (int port = 3; port < PORTS; port++)
      if (share[port] * 10 < total)
        fail($sformatf("port %0d got %0d of %0d flits on the shared channel", port, share[port], total));
    progress($sformatf("shares of the channel: %0d %0d %0d %0d %0d flits", share[3], share[4], share[5],
                       share[6], share[7]));
    reset_traffic_settings();

    // Two pairs of VCs of every port, each pair to one output VC
    write_routes(map, 2);
    for (int port = 0; port < PORTS; port++) begin
      for (int vc = 0; vc < VCS; vc++) partner[port].groups[vc] = '{map[port] + 8 * (vc / 2)};
      partner[port].generate_on = 1;
    end
    begin
      longint tails [PORTS][VCS];
      foreach (tails[port, vc]) tails[port][vc] = board.tails_port[port][vc];
      wait_cycles(800);
      stop_traffic();
      drain("two VCs to one output VC");
      foreach (tails[port, vc])
        if (board.tails_port[port][vc] == tails[port][vc])
          fail($sformatf("port %0d VC %0d delivered no packet while sharing its output VC", port, vc));
    end
    reset_traffic_settings();

    // Every channel shared by two tiles, each tile split over two channels
    for (int tile = 0; tile < PORTS; tile++)
      for (int step = 0; step < 2; step++)
        for (int kind = 0; kind < 2; kind++)
          set_route(tile, (tile + step) % CHANNELS + 8 * kind,
                    planned_route(tile, (tile + step) % CHANNELS, kind));
    begin
      longint delivered [PORTS];
      foreach (delivered[port]) delivered[port] = board.delivered_port[port];
      for (int port = 0; port < PORTS; port++) begin
        for (int vc = 0; vc < VCS; vc++)
          partner[port].groups[vc] = '{(port + vc / 2) % CHANNELS + 8 * (vc % 2)};
        partner[port].generate_on = 1;
      end
      wait_cycles(1000);
      stop_traffic();
      drain("every channel shared by two tiles");
      foreach (delivered[port]) begin
        delivered[port] = board.delivered_port[port] - delivered[port];
        if (delivered[port] < 300)
          fail($sformatf("port %0d delivered %0d flits in 1000 cycles on two shared channels", port,
                         delivered[port]));
      end
      progress($sformatf("flits per port on shared channels: %0d %0d %0d %0d %0d %0d %0d %0d",
                         delivered[0], delivered[1], delivered[2], delivered[3],
                         delivered[4], delivered[5], delivered[6], delivered[7]));
    end
    reset_traffic_settings();

    // Four single-VC tiles on each of two channels, in turn over every channel
    board.wait_check_on = 1;
    board.wait_limit = 16;
    board.wait_bodies_only = 1;
    board.longest_wait = 0;
    for (int turn = 0; turn < 4; turn++) begin
      int kinds [PORTS];
      for (int tile = 0; tile < PORTS; tile++) begin
        int channel = turn + 4 * (tile / 4);
        kinds[tile] = rng.below(VCS);
        set_route(tile, channel + 8 * kinds[tile], planned_route(tile, channel, kinds[tile]));
      end
      for (int port = 0; port < PORTS; port++) begin
        partner[port].vc_mask = 4'b0001;
        partner[port].groups[0] = '{turn + 4 * (port / 4) + 8 * kinds[port]};
        partner[port].generate_on = 1;
      end
      wait_cycles(500);
      stop_traffic();
      drain($sformatf("four tiles on channels %0d and %0d", turn, turn + 4));
    end
    board.wait_check_on = 0;
    board.wait_bodies_only = 0;
    progress($sformatf("longest wait of a ready body %0d cycles", board.longest_wait));
    reset_traffic_settings();

    // Back-to-back two-flit packets of two tiles on one output VC
    set_route(4, 6, route_entry(1, 6, 2));
    set_route(5, 6, route_entry(1, 6, 2));
    begin
      longint earlier [2];
      longint served [2];
      earlier[0] = board.tails_port[4][0];
      earlier[1] = board.tails_port[5][0];
      board.wait_check_on = 1;
      board.wait_limit = 16;
      board.start_head_check('1);
      for (int port = 4; port <= 5; port++) begin
        partner[port].vc_mask = 4'b0001;
        partner[port].length_min = 2;
        partner[port].length_max = 2;
        partner[port].groups[0] = '{6};
        partner[port].generate_on = 1;
      end
      wait_cycles(1000);
      stop_traffic();
      drain("alternating tails");
      board.wait_check_on = 0;
      board.head_check_on = 0;
      served[0] = board.tails_port[4][0] - earlier[0];
      served[1] = board.tails_port[5][0] - earlier[1];
      progress($sformatf("tile 4 sent %0d packets, tile 5 sent %0d, at most %0d heads of one other tile while a head waited",
                         served[0], served[1], board.most_passed_one));
      if (served[0] * 10 < (served[0] + served[1]) * 4 || served[1] * 10 < (served[0] + served[1]) * 4)
        fail("the two tiles did not share the output VC");
    end
    reset_traffic_settings();
    for (int tile = 0; tile < PORTS; tile++) reg_read(tile, REG_COUNTER_BASE + COUNT_FLITS_IN);

    // Repeat the model starvation case on every other channel, so that each
    // arbiter holds a refused head for another tile and output VC
    for (int channel = 0; channel < CHANNELS; channel++)
      if (channel != 5) model_starvation(channel, (channel + 1) % PORTS, (channel + 1) % VCS, 800);
  endtask

  task automatic run_errors();
    port_map_t map = random_permutation();
    localparam int INVALID_GROUP = 63;
    packet_t packet;
    int group;

    bring_up();
    write_routes(map, VCS);
    progress("routes written");

    // Random damage on every port
    permutation_traffic(map, VCS, '1);
    random_backpressure(30, 90);
    for (int port = 0; port < PORTS; port++) begin
      partner[port].link_error_percent = 5;
      partner[port].packet_error_percent = 5;
      partner[port].poison_percent = 5;
      partner[port].invalid_group = INVALID_GROUP;
      partner[port].invalid_percent = 5;
    end
    wait_cycles(1200);
    stop_traffic();
    drain("random errors");
    reset_traffic_settings();

    // Framing cases on port 2 VC 1
    group = map[2] + 8;
    packet = partner[2].make_packet(1, group, 3);
    packet[2].side[SIDE_TAIL] = 1'b0;
    partner[2].send_packet(1, packet);
    partner[2].send_packet(1, partner[2].make_packet(1, group, 3));
    packet = partner[2].make_packet(1, group, 3);
    partner[2].send_packet(1, '{packet[1]});
    packet = partner[2].make_packet(1, group, 2);
    partner[2].send_packet(1, '{packet[1]});
    partner[2].send_packet(1, partner[2].make_packet(1, group, 9));
    partner[2].send_packet(1, partner[2].make_packet(1, group, 4));
    packet = partner[2].make_packet(1, INVALID_GROUP, 3);
    packet[2].side[SIDE_TAIL] = 1'b0;
    partner[2].send_packet(1, packet);
    partner[2].send_packet(1, partner[2].make_packet(1, group, 2));
    partner[2].send_packet(1, partner[2].make_packet(1, group, 5));
    drain("framing errors");

    // Invalidate a route in mid-stream
    begin
      int kept_group = map[3];
      int other_channel = map[(3 + 1) % PORTS];
      int cut_group = other_channel + 16;
      set_route(3, cut_group, route_entry(1, other_channel, 3));
      partner[3].vc_mask = 4'b0001;
      partner[3].length_min = 1;
      partner[3].length_max = 3;
      partner[3].groups[0] = '{kept_group, cut_group};
      partner[3].generate_on = 1;
      wait_cycles(300);
      write(3, 16'(cut_group), 32'h0);
      progress("route invalidated in mid-stream");
      wait_cycles(400);
      stop_traffic();
      drain("route invalidated in mid-stream");
    end
    reset_traffic_settings();

    // Flits without a credit on every VC of every port
    for (int vc = 0; vc < VCS; vc++) begin
      int waited = 0;
      for (int channel = 0; channel < CHANNELS; channel++) core[channel].drain_on = 0;
      permutation_traffic(map, VCS, 4'(1 << vc));
      while (waited < 40) begin
        bit empty = 1;
        @(posedge core_clk);
        for (int port = 0; port < PORTS; port++) if (partner[port].credits[vc] != 0) empty = 0;
        waited = empty ? waited + 1 : 0;
      end

      // Present flits without a credit in every cycle up to the first credit, which
      // puts one of them in the cycle of that credit's pulse
      for (int port = 0; port < PORTS; port++)
        for (int count = 0; count < 40; count++) begin
          packet = partner[port].make_packet(vc, map[port] + 8 * vc, 1);
          packet[0].no_credit = 1;
          partner[port].pending[vc].push_front(packet[0]);
        end
      wait_cycles(10);
      for (int channel = 0; channel < CHANNELS; channel++) core[channel].drain_on = 1;
      wait_cycles(30);
      for (int port = 0; port < PORTS; port++)
        if (partner[port].pending[vc].size() > 0 && partner[port].pending[vc][0].no_credit)
          fail($sformatf("port %0d still holds flits without a credit", port));
      stop_traffic();
      drain($sformatf("flits without a credit on VC %0d", vc));
    end
    reset_traffic_settings();

    for (int tile = 0; tile < PORTS; tile++) check_counters(tile);

    // Load every counter of every tile and read it back
    // Set bits 11 to 31 of each counter, which few runs reach by counting.
    for (int tile = 0; tile < PORTS; tile++) begin
      for (int index = 0; index < COUNTERS; index++)
        write(tile, REG_COUNTER_BASE + 16'(index), 32'hFFFF_F800 | 32'(rng.below(2048)));
      check_counters(tile);
    end
  endtask

  // Send a head and its tail with 1 to last_gap cycles between their
  // acceptances, on each VC of every port in turn. Time-outs of one and two
  // cycles run out while the head is still in the tile's pipeline, and the
  // close must still come before a later tail.
  task automatic timeout_gaps(port_map_t map, int timeout, int last_gap);
    for (int tile = 0; tile < PORTS; tile++) write(tile, REG_CONTROL, timeout);
    progress($sformatf("phase time-out gaps: time-out %0d, gaps 1 to %0d on every VC of every port",
                       timeout, last_gap));
    for (int vc = 0; vc < VCS; vc++)
      for (int gap = 1; gap <= last_gap; gap++) begin
        int edges [PORTS];
        int released = 0;
        longint tails_before = board.generated_tails;

        // Hold the tail back until gap - 1 edges after the head's acceptance
        for (int port = 0; port < PORTS; port++) begin
          packet_t packet = partner[port].make_packet(vc, map[port] + 8 * (vc % 2), 2);
          packet[0].hold_after = 1;
          partner[port].send_packet(vc, packet);
          edges[port] = -1;
        end
        while (released < PORTS) begin
          @(posedge core_clk);
          for (int port = 0; port < PORTS; port++) begin
            if (edges[port] == gap - 1 || !partner[port].hold[vc]) continue;
            edges[port]++;
            if (edges[port] == gap - 1) begin
              partner[port].hold[vc] = 0;
              released++;
            end
          end
        end
        drain($sformatf("VC %0d with a gap of %0d cycles under a time-out of %0d", vc, gap, timeout));
        if (board.generated_tails - tails_before != (gap > timeout ? PORTS : 0))
          fail($sformatf("VC %0d, gap %0d: the model closed %0d of %0d packets", vc, gap,
                         board.generated_tails - tails_before, PORTS));
      end
    for (int tile = 0; tile < PORTS; tile++) begin
      reg_read(tile, REG_COUNTER_BASE + COUNT_TIMEOUT_CLOSES);
      reg_read(tile, REG_COUNTER_BASE + COUNT_FRAMING);
    end
  endtask

  task automatic run_starve();
    port_map_t map = random_permutation();
    localparam int TIMEOUT = 64;

    bring_up();
    write_routes(map, 2);
    for (int tile = 0; tile < PORTS; tile++) write(tile, REG_CONTROL, TIMEOUT);
    progress("routes and time-out written");

    // Withhold column credits far beyond the time-out
    permutation_traffic(map, 2, '1);
    random_backpressure(30, 90);
    core[map[1]].drain_on = 0;
    wait_cycles(8 * TIMEOUT);
    if (partner[1].credits[0] + partner[1].credits[1] + partner[1].credits[2] + partner[1].credits[3] != 0)
      fail("port 1 still holds credits with its column blocked");
    core[map[1]].drain_on = 1;
    wait_cycles(200);
    stop_traffic();
    drain("column credits withheld");
    if (board.generated_tails != 0) fail("the model expected a time-out while credits were withheld");
    reset_traffic_settings();

    // Stop one link in mid-packet while others wait for its output VC
    begin
      packet_t packet;
      longint tails_before;
      longint others_before;
      for (int tile = 5; tile < PORTS; tile++) set_route(tile, 20, route_entry(1, 4, 1));
      for (int port = 6; port < PORTS; port++) begin
        partner[port].vc_mask = 4'b0001;
        partner[port].groups[0] = '{20};
        partner[port].generate_on = 1;
      end
      wait_cycles(100);
      tails_before = board.generated_tails;
      packet = partner[5].make_packet(1, 20, 8);
      packet[2].hold_after = 1;
      partner[5].send_packet(1, packet);
      while (board.generated_tails == tails_before) begin
        @(posedge core_clk);
        if (cycle > watchdog_cycles - 100) break;
      end
      progress("stalled packet closed by the time-out");
      others_before = board.tails_port[6][0] + board.tails_port[7][0];
      wait_cycles(300);
      if (board.tails_port[6][0] + board.tails_port[7][0] == others_before)
        fail("other tiles' packets to the output VC were not delivered after the time-out");
      partner[5].abandon(1);
      partner[5].hold[1] = 0;
      partner[5].send_packet(1, partner[5].make_packet(1, 20, 3));
      stop_traffic();
      drain("link stopped in mid-packet");
    end
    reset_traffic_settings();

    // Stop every VC of every port in mid-packet
    begin
      longint tails_before = board.generated_tails;
      int waited = 0;
      for (int port = 0; port < PORTS; port++)
        for (int vc = 0; vc < VCS; vc++) begin
          packet_t packet = partner[port].make_packet(vc, map[port] + 8 * (vc % 2), 4);
          packet[1].hold_after = 1;
          partner[port].send_packet(vc, packet);
        end
      while (board.generated_tails < tails_before + PORTS * VCS && waited < 20 * TIMEOUT) begin
        @(posedge core_clk);
        waited++;
      end
      if (board.generated_tails != tails_before + PORTS * VCS)
        fail($sformatf("%0d of %0d stalled packets closed", board.generated_tails - tails_before,
                       PORTS * VCS));
      for (int port = 0; port < PORTS; port++)
        for (int vc = 0; vc < VCS; vc++) begin
          partner[port].abandon(vc);
          partner[port].hold[vc] = 0;
        end
      drain("every VC stopped in mid-packet");
    end
    for (int tile = 0; tile < PORTS; tile++) begin
      reg_read(tile, REG_COUNTER_BASE + COUNT_TIMEOUT_CLOSES);
      reg_read(tile, REG_COUNTER_BASE + COUNT_FLITS_IN);
    end

    timeout_gaps(map, 1, 6);
    timeout_gaps(map, 2, 6);

    // With the time-out off, a stopped packet stays open past the 16-bit timer's range
    begin
      localparam int STOPPED_CYCLES = 66000;
      longint tails_before = board.generated_tails;
      for (int tile = 0; tile < PORTS; tile++) write(tile, REG_CONTROL, 0);
      for (int port = 0; port < PORTS; port++)
        for (int vc = 0; vc < VCS; vc++) begin
          packet_t packet = partner[port].make_packet(vc, map[port] + 8 * (vc % 2), 3);
          packet[0].hold_after = 1;
          partner[port].send_packet(vc, packet);
        end
      progress($sformatf("time-out off, one packet on every VC of every port stopped after its head for %0d cycles",
                         STOPPED_CYCLES));
      wait_cycles(STOPPED_CYCLES);
      if (board.generated_tails != tails_before)
        fail("the model closed a packet with the time-out off");
      for (int tile = 0; tile < PORTS; tile++) begin
        reg_read(tile, REG_STATUS);
        reg_read(tile, REG_COUNTER_BASE + COUNT_TIMEOUT_CLOSES);
      end
      for (int port = 0; port < PORTS; port++)
        for (int vc = 0; vc < VCS; vc++) partner[port].hold[vc] = 0;
      drain("packets stopped with the time-out off");
    end
  endtask

  task automatic run_ring();
    port_map_t map = random_permutation();
    bit [1:0] status;

    bring_up();
    write_routes(map, 2);
    progress("routes written");
    permutation_traffic(map, 2, '1);
    random_backpressure(30, 90);
    for (int port = 0; port < PORTS; port++) partner[port].stall_percent = 10;
    wait_cycles(100);

    // Every tile during traffic
    for (int tile = 0; tile < PORTS; tile++) begin
      reg_read(tile, REG_STATUS, 1'b1);
      reg_read(tile, REG_CONTROL, 1'b1);
      write(tile, REG_CONTROL, 32'h300 + tile);
      reg_read(tile, REG_CONTROL, 1'b1);
      set_route(tile, 40 + tile, route_entry(rng.below(2), rng.below(CHANNELS), rng.below(VCS)));
      reg_read(tile, 16'(40 + tile), 1'b1);
      reg_read(tile, REG_COUNTER_BASE + COUNT_FLITS_IN, 1'b1);
      write(tile, REG_COUNTER_BASE + COUNT_FLITS_IN, rng.next() >> 1);
      reg_read(tile, REG_COUNTER_BASE + COUNT_FLITS_IN, 1'b1);
      reg_read(tile, 16'h48, 1'b1);
      if (tile % 4 == 1) begin
        write(tile, REG_STATUS, rng.next());
        reg_read(tile, REG_STATUS, 1'b1);
        reg_write(tile, 16'h1234, rng.next(), ANSWER_MAPPED, status);
      end
      progress($sformatf("ring accesses to tile %0d done", tile));
    end

    // Top node and missing nodes
    write(TOP_NODE, REG_SCRATCH, rng.next());
    reg_read(TOP_NODE, REG_SCRATCH);
    reg_read(TOP_NODE, REG_GROUP_STATUS);
    reg_read(TOP_NODE, 16'h2);
    for (int node = 9; node < 16; node += 3) begin
      reg_read(node, REG_STATUS);
      write(node, REG_SCRATCH, rng.next());
    end
    progress("ring accesses to the top and missing nodes done");
    stop_traffic();
    drain("ring during traffic");
    for (int tile = 0; tile < PORTS; tile++) reg_read(tile, REG_COUNTER_BASE + COUNT_FLITS_IN);

    // Send answer words behind each request, which every node passes on, so
    // that the answer waits for the first empty slot after them
    for (int tile = 0; tile < PORTS; tile++) begin
      localparam int PASSING_WORDS = 40;
      for (int index = 0; index < PASSING_WORDS; index++)
        ring.stream.push_back({1'b1, 31'(rng.next()), rng.next()});
      reg_read(tile, REG_CONTROL);
      if (ring.passing.size() != 0 || ring.stream.size() != 0)
        fail($sformatf("tile %0d: %0d passing words did not come back before the answer", tile,
                       ring.passing.size() + ring.stream.size()));
      else if (ring.answer_cycle != ring.last_pass_cycle + 1)
        fail($sformatf("tile %0d: answer in ring cycle %0d, the last passing word in %0d", tile,
                       ring.answer_cycle, ring.last_pass_cycle));
    end
    progress("answers behind passing words done");
  endtask

  task automatic run_core_reset();
    port_map_t map = random_permutation();
    bit [1:0] status;

    bring_up();
    write_routes(map, 2);
    progress("routes written");

    // Core reset at idle after an odd number of writes
    write(1, REG_CONTROL, 32'h111);
    write(2, REG_CONTROL, 32'h222);
    write(3, REG_CONTROL, 32'h333);
    for (int port = 0; port < PORTS; port++)
      partner[port].send_packet(port % VCS, partner[port].make_packet(port % VCS, map[port], 1));
    drain("traffic before idle core reset");
    fork
      core_reset_pulse(700);
      begin
        wait_cycles(60);
        if (lnk_up !== '0 || col_up !== '0) fail("lnk_up or col_up high during core reset");
        for (int port = 0; port < PORTS; port++) begin
          partner[port].watch_first();
          partner[port].send_packet(port % VCS, partner[port].make_packet(port % VCS, map[port], 1));
        end
        reg_read(TOP_NODE, REG_GROUP_STATUS, 1'b0, ANSWER_MAPPED, 1'b0);
        for (int tile = 0; tile < PORTS; tile++) reg_read(tile, REG_CONTROL, 1'b0, ANSWER_RESET);
      end
    join
    wait (lnk_up === '1);
    reg_read(1, REG_CONTROL, 1'b0, ANSWER_MAPPED_OR_RESET);
    check_first_flits("idle core reset");
    wait_credits("idle core reset");
    drain("idle core reset");
    for (int tile = 1; tile <= 3; tile++) reg_read(tile, REG_CONTROL);
    exercise_control(16'h0A00);
    reg_read(0, REG_COUNTER_BASE + COUNT_ROUTE_DROPS);
    reg_read(0, REG_COUNTER_BASE + COUNT_FLITS_IN);
    reg_read(0, 16'(map[0]));
    reg_read(TOP_NODE, REG_GROUP_STATUS);

    // Core reset while every partner is in its own reset
    fork
      core_reset_pulse(100);
      begin
        wait (lnk_up === '0);
        for (int port = 0; port < PORTS; port++) partner[port].peer_reset(200);
      end
    join
    wait (lnk_up === '1);
    progress("lnk_up high with every partner still in reset");
    wait_credits("partners leaving reset after a core reset", 300);
    drain("core reset with every partner in reset");

    // Core reset in mid-traffic after an even number of writes, one write outstanding
    write_routes(map, 2);
    write(5, REG_CONTROL, 32'h555);
    write(6, REG_CONTROL, 32'h666);
    progress("routes rewritten");
    permutation_traffic(map, 2, '1);
    random_backpressure(30, 90);
    core[map[2]].drain_on = 0;
    begin
      SwitchCore blocked = core[map[2]];
      int waited = 0;
      while (!(blocked.has_stuck_partial_packet()
               && (blocked.has_complete_packet(0) || blocked.has_complete_packet(1)
                   || blocked.has_complete_packet(2) || blocked.has_complete_packet(3)))) begin
        @(posedge core_clk);
        waited++;
        if (waited > 2000) begin
          fail("switch core never held a complete and a partial packet");
          break;
        end
      end
    end
    fork
      reg_write(7, REG_CONTROL, 32'h777, ANSWER_RESET, status);

      // Start the reset as tile 7's node takes the request, so the access meets it
      begin
        repeat (7) @(posedge ring_clk);
        core_reset_pulse(160);
      end
      begin
        wait (lnk_up === '0);
        for (int port = 0; port < PORTS; port++) partner[port].watch_first();
        progress($sformatf("core reset with %0d flits held in switch core %0d",
                           core[map[2]].held_flits(), map[2]));
      end
    join
    progress($sformatf("switch core %0d kept %0d flits of complete packets and discarded %0d",
                       map[2], core[map[2]].held_flits(), core[map[2]].discarded));
    if (!core[map[2]].has_complete_packet(0) && !core[map[2]].has_complete_packet(1)
        && !core[map[2]].has_complete_packet(2) && !core[map[2]].has_complete_packet(3))
      fail("the blocked switch core lost its complete packets over the core reset");
    progress($sformatf("write outstanding at core reset answered status %0d", status));
    wait (lnk_up === '1);
    reg_read(7, REG_CONTROL, 1'b0, ANSWER_MAPPED_OR_RESET);
    check_first_flits("core reset in mid-traffic");
    write_routes(map, 2);
    progress("routes rewritten after core reset in mid-traffic");
    wait_cycles(300);
    core[map[2]].drain_on = 1;
    wait_cycles(300);
    stop_traffic();
    drain("core reset in mid-traffic");
    exercise_control(16'h0B00);
    for (int tile = 0; tile < PORTS; tile++) begin
      reg_read(tile, REG_COUNTER_BASE + COUNT_FLITS_IN);
      reg_read(tile, REG_COUNTER_BASE + COUNT_ROUTE_DROPS);
    end

    peer_up_around_core_reset();
    reset_meets_read();
  endtask

  // Let each partner leave its own reset at a different cycle around the end
  // of a core reset, 13 times with the offsets turned, so that every port sees
  // every offset from before lnk_up rises to after it
  task automatic peer_up_around_core_reset();
    localparam int OFFSETS = 13;
    for (int turn = 0; turn < OFFSETS; turn++) begin
      @(negedge core_clk);
      #0.123 core_rst_n = 1'b0;
      for (int port = 0; port < PORTS; port++) begin
        partner[port].peer_reset(1000);
        partner[port].watch_first();
        partner[port].send_packet(port % VCS, partner[port].make_packet(port % VCS, 0, 1));
      end
      wait_cycles(30);
      #0.291 core_rst_n = 1'b1;
      for (int port = 0; port < PORTS; port++) partner[port].reset_left = (port + turn) % OFFSETS;
      wait_up("partners leaving reset around a core reset");
      check_first_flits($sformatf("partners leaving reset around a core reset, turn %0d", turn));
      wait_credits($sformatf("partners leaving reset around a core reset, turn %0d", turn), 300);
    end
    drain("partners leaving reset around a core reset");
  endtask

  // Start a core reset at every second core cycle around the moment a read of
  // FLITS_IN reaches its tile's node, on each tile. The read before it leaves
  // the node with a done answer. A read that meets the reset answers status 1,
  // or done with the count from before or after the reset.
  task automatic reset_meets_read();
    localparam int RING_ORDER [PORTS] = '{0, 1, 2, 3, 7, 6, 5, 4};
    localparam real RING_PERIOD_NS = 2.0 * RING_HALF_NS;
    int answers [2] = '{0, 0};

    core_reset_pulse(30);
    wait_up("core reset before the reads");
    wait_credits("core reset before the reads");
    for (int position = 0; position < PORTS; position++) begin
      int tile = RING_ORDER[position];
      int node = position + 1;
      int first = int'((node - 2) * RING_PERIOD_NS / period_ns);
      int last = int'((node + 1) * RING_PERIOD_NS / period_ns);
      if (first < 0) first = 0;
      for (int offset = first; offset <= last; offset += 2) begin
        bit [1:0] status;
        bit [31:0] value;
        bit returned;
        bit lost;

        // Count one flit, which the cleared route table drops, and read it
        partner[tile].send_packet(0, partner[tile].make_packet(0, 0, 1));
        wait_cycles(12);
        reg_read(tile, REG_COUNTER_BASE + COUNT_FLITS_IN);
        if (last_read != 1) fail($sformatf("tile %0d: FLITS_IN %0d before the reset", tile, last_read));

        fork
          ring_access(tile, 1'b0, REG_COUNTER_BASE + COUNT_FLITS_IN, rng.next(), status, value, returned,
                      lost);
          begin
            do @(posedge ring_clk); while (!(ring.busy && ring.sent));
            repeat (offset) @(posedge core_clk);
            #0.123 core_rst_n = 1'b0;
            wait_cycles(20);
            #0.291 core_rst_n = 1'b1;
          end
        join
        if (returned || lost)
          fail($sformatf("tile %0d: read at reset offset %0d had no answer", tile, offset));
        else if (status == RING_CORE_RESET)
          answers[0]++;
        else if (status == RING_DONE && value <= 1)
          answers[1]++;
        else
          fail($sformatf("tile %0d: read at reset offset %0d answered status %0d with FLITS_IN %0d", tile,
                         offset, status, value));
        wait_up("reset across a read");
        wait_credits("reset across a read");
      end
    end
    progress($sformatf("core reset across reads: %0d answered status 1, %0d done", answers[0], answers[1]));
  endtask

  // Allocator and tile request rules on every channel

  task automatic write_channel_routes(int channel);
    for (int tile = 0; tile < PORTS; tile++)
      for (int kind = 0; kind < VCS; kind++)
        set_route(tile, channel + 8 * kind, planned_route(tile, channel, kind));
  endtask

  function automatic longint tails_total(int port);
    longint total = 0;
    for (int vc = 0; vc < VCS; vc++) total += board.tails_port[port][vc];
    return total;
  endfunction

  // Every tile sends on all four VCs to one channel with all four output VCs,
  // each channel in turn. The routes of the next channel are written while
  // the traffic of this one runs.
  task automatic every_tile_on_one_channel();
    write_channel_routes(0);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      longint tails [PORTS][VCS];
      foreach (tails[port, vc]) tails[port][vc] = board.tails_port[port][vc];
      for (int port = 0; port < PORTS; port++) start_traffic(port, channel, VCS, '1);
      if (channel + 1 < CHANNELS) write_channel_routes(channel + 1);
      else wait_cycles(2000);
      stop_traffic();
      drain($sformatf("every tile on channel %0d", channel));
      foreach (tails[port, vc])
        if (board.tails_port[port][vc] == tails[port][vc])
          fail($sformatf("port %0d VC %0d delivered no packet with every tile on channel %0d", port, vc,
                         channel));
    end
    reset_traffic_settings();
  endtask

  // Send one single-flit packet and wait for it on the column
  task automatic send_alone(int port, int channel, int kind);
    longint earlier = board.delivered_port[port];
    int waited = 0;
    partner[port].send_packet(kind, partner[port].make_packet(kind, channel + 8 * kind, 1));
    while (board.delivered_port[port] == earlier && waited < 100) begin
      @(posedge core_clk);
      waited++;
    end
    wait_cycles(4);
  endtask

  // Heads of tiles w and w + 1 in one cycle after w was granted alone: w + 1
  // must go first, by the channel round robin on two output VCs and by the
  // head round robin on one
  task automatic round_robin_order();
    int checked = 0;
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int first = 0; first < PORTS; first++)
        for (int same = 0; same < 2; same++) begin
          int second = (first + 1) % PORTS;
          int first_kind = 0;
          int second_kind = 0;
          longint earlier [2];
          int waited = 0;
          for (int kind = 0; kind < VCS; kind++)
            if ((output_vc_map[second][channel][kind] == output_vc_map[first][channel][first_kind]) == same)
              second_kind = kind;
          send_alone(second, channel, second_kind);
          send_alone(first, channel, first_kind);
          earlier[0] = board.delivered_port[first];
          earlier[1] = board.delivered_port[second];
          partner[first].send_packet(first_kind, partner[first].make_packet(first_kind, channel + 8 * first_kind, 1));
          partner[second].send_packet(second_kind,
                                      partner[second].make_packet(second_kind, channel + 8 * second_kind, 1));
          while ((board.delivered_port[first] == earlier[0] || board.delivered_port[second] == earlier[1])
                 && waited < 100) begin
            @(posedge core_clk);
            waited++;
          end
          if (board.delivered_port[first] == earlier[0] || board.delivered_port[second] == earlier[1])
            fail($sformatf("column %0d: heads of ports %0d and %0d not delivered", channel, first, second));
          else if (board.delivered_at[second] >= board.delivered_at[first])
            fail($sformatf("column %0d: port %0d was granted alone, then its head left in cycle %0d and port %0d's in cycle %0d (%s output VC)",
                           channel, first, board.delivered_at[first], second, board.delivered_at[second],
                           same ? "same" : "other"));
          checked++;
          wait_cycles(4);
        end
    progress($sformatf("round robin order checked %0d times", checked));
  endtask

  // One VC of every tile stops in mid-packet and holds its output VC, while
  // the other three keep sending to the other output VCs of the same channel.
  // Each tile has a channel of its own, so no request is refused.
  task automatic stalled_vc_others_deliver();
    localparam int HELD_VC = 3;
    localparam int STALL_CYCLES = 400;
    int held_group [PORTS];
    for (int tile = 0; tile < PORTS; tile++) begin
      held_group[tile] = -1;
      for (int kind = 0; kind < VCS; kind++) begin
        if (output_vc_map[tile][tile][kind] == HELD_VC) held_group[tile] = tile + 8 * kind;
      end
    end
    for (int stalled = 0; stalled < VCS; stalled++) begin
      longint tails [PORTS][VCS];
      for (int port = 0; port < PORTS; port++) begin
        packet_t packet = partner[port].make_packet(stalled, held_group[port], 4);
        packet[1].hold_after = 1;
        partner[port].send_packet(stalled, packet);
        partner[port].vc_mask = ~(4'b0001 << stalled);
        for (int vc = 0; vc < VCS; vc++) begin
          partner[port].groups[vc].delete();
          for (int kind = 0; kind < VCS; kind++)
            if (output_vc_map[port][port][kind] != HELD_VC) partner[port].groups[vc].push_back(port + 8 * kind);
        end
        partner[port].generate_on = 1;
      end
      wait_cycles(50);
      foreach (tails[port, vc]) tails[port][vc] = board.tails_port[port][vc];
      wait_cycles(STALL_CYCLES);
      for (int port = 0; port < PORTS; port++) begin
        bit [VCS-1:0] open_vcs = board.open_bits(port);
        if (!open_vcs[stalled]) fail($sformatf("port %0d VC %0d is not held open", port, stalled));
        for (int vc = 0; vc < VCS; vc++)
          if (vc != stalled && board.tails_port[port][vc] == tails[port][vc])
            fail($sformatf("port %0d VC %0d delivered nothing in %0d cycles while VC %0d held column %0d VC %0d",
                           port, vc, STALL_CYCLES, stalled, port, HELD_VC));
        partner[port].hold[stalled] = 0;
      end
      stop_traffic();
      drain($sformatf("VC %0d of every port stopped", stalled));
    end
    reset_traffic_settings();
  endtask

  function automatic int group_for(int tile, int channel, int output_vc);
    for (int kind = 0; kind < VCS; kind++)
      if (output_vc_map[tile][channel][kind] == output_vc) return channel + 8 * kind;
    return -1;
  endfunction

  // Tiles 0 to 3, then 4 to 7, each on a channel of its own number with the
  // tile four away: one VC stops in mid-packet holding output VC 3, another
  // waits behind it with a head for output VC 3, and a third sends one-flit
  // packets to output VC 0. The other tile sends packets to output VCs 0 and
  // 1, so that heads are refused. Each pair of stopped and sending VCs is
  // used once.
  task automatic stall_with_refusals();
    localparam int HELD_VC = 3;
    localparam int SENT_VC = 0;
    localparam int OTHER_VC = 1;
    localparam int STALL_CYCLES = 200;
    int combinations = 0;
    for (int half = 0; half < 2; half++)
      for (int stalled = 0; stalled < VCS; stalled++)
        for (int sending = 0; sending < VCS; sending++) begin
          bit [PORTS-1:0] waiting_ports = half ? 8'hF0 : 8'h0F;
          longint tails [PORTS];
          int behind = -1;
          if (sending == stalled) continue;
          for (int vc = 0; vc < VCS; vc++) if (vc != stalled && vc != sending) behind = vc;
          for (int tile = 4 * half; tile < 4 * half + 4; tile++) begin
            int other = (tile + 4) % PORTS;
            packet_t packet = partner[tile].make_packet(stalled, group_for(tile, tile, HELD_VC), 4);
            packet[1].hold_after = 1;
            partner[tile].send_packet(stalled, packet);
            partner[tile].vc_mask = 4'(1 << sending);
            partner[tile].groups[sending] = '{group_for(tile, tile, SENT_VC)};
            partner[tile].length_min = 1;
            partner[tile].length_max = 1;
            partner[tile].generate_on = 1;
            partner[other].vc_mask = 4'b0001;
            partner[other].groups[0] = '{group_for(other, tile, SENT_VC), group_for(other, tile, OTHER_VC)};
            partner[other].generate_on = 1;
          end
          wait_cycles(20);
          for (int tile = 4 * half; tile < 4 * half + 4; tile++)
            partner[tile].send_packet(behind, partner[tile].make_packet(behind, group_for(tile, tile, HELD_VC), 1));
          wait_cycles(20);
          foreach (tails[port]) tails[port] = board.tails_port[port][sending];
          board.start_repeat_check(waiting_ports);
          wait_cycles(STALL_CYCLES);
          board.repeat_check_on = 0;
          for (int tile = 4 * half; tile < 4 * half + 4; tile++) begin
            if (board.tails_port[tile][sending] == tails[tile])
              fail($sformatf("port %0d VC %0d delivered nothing in %0d cycles while VC %0d held column %0d VC %0d",
                             tile, sending, STALL_CYCLES, stalled, tile, HELD_VC));
            partner[tile].hold[stalled] = 0;
          end
          stop_traffic();
          drain($sformatf("ports %0d to %0d with VC %0d stopped and VC %0d sending", 4 * half, 4 * half + 3,
                          stalled, sending));
          reset_traffic_settings();
          combinations++;
        end
    progress($sformatf("stalls with refusals: %0d combinations, at most %0d grants of another tile while a head waited",
                       combinations, board.most_repeats));
  endtask

  // Two VCs of every tile to one output VC and the other two to another, on
  // channels that two tiles share, so that requests are refused while a VC
  // holds an output VC that its partner VC waits for
  task automatic vc_pairs_with_refusals();
    longint tails [PORTS][VCS];
    foreach (tails[port, vc]) tails[port][vc] = board.tails_port[port][vc];
    for (int port = 0; port < PORTS; port++) begin
      for (int pair = 0; pair < 2; pair++) begin
        int channel = (port + pair) % CHANNELS;
        int group = channel + 8 * rng.below(VCS);
        partner[port].groups[2 * pair] = '{group};
        partner[port].groups[2 * pair + 1] = '{group};
      end
      partner[port].generate_on = 1;
    end
    wait_cycles(1000);
    stop_traffic();
    drain("VC pairs on shared channels");
    foreach (tails[port, vc])
      if (board.tails_port[port][vc] == tails[port][vc])
        fail($sformatf("port %0d VC %0d delivered no packet in a VC pair on a shared channel", port, vc));
    reset_traffic_settings();
  endtask

  // Tiles send packets of fixed lengths back to back to channel 0 VC 0, each
  // on input VC 0, from the cycle in start_at on. A tile marked as turning
  // also sends on VC 1 to channel 1, and its VC round robin turns between
  // the two. The switch core returns each credit in the cycle after its
  // flit. While a head waits for the output VC, any other tile may be
  // granted pass_limit heads there at most.
  task automatic shared_output_vc(string what, int lengths [PORTS], int start_at [PORTS],
                                  bit [PORTS-1:0] turning, int cycles, int pass_limit = WAIT_PASS_LIMIT);
    localparam int GROUP = 5;
    localparam int OTHER_GROUP = 13;
    bit [PORTS-1:0] tiles = '0;
    longint packets [PORTS];
    string line = "";

    for (int tile = 0; tile < PORTS; tile++) begin
      if (lengths[tile] == 0) continue;
      tiles[tile] = 1'b1;
      set_route(tile, GROUP, route_entry(1, 0, 0));
      if (turning[tile]) set_route(tile, OTHER_GROUP, route_entry(1, 1, 0));
    end
    progress($sformatf("phase %s: tiles %b on column 0 VC 0", what, tiles));
    foreach (packets[tile]) packets[tile] = board.tails_port[tile][0];
    board.start_head_check(tiles, pass_limit);
    for (int elapsed = 0; elapsed < cycles; elapsed++) begin
      for (int tile = 0; tile < PORTS; tile++) begin
        LinkPartner link = partner[tile];
        if (!tiles[tile] || start_at[tile] != elapsed) continue;
        link.vc_mask = turning[tile] ? 4'b0011 : 4'b0001;
        link.vc_round_robin = turning[tile];
        link.length_min = lengths[tile];
        link.length_max = lengths[tile];
        link.groups[0] = '{GROUP};
        link.groups[1] = '{OTHER_GROUP};
        link.generate_on = 1;
      end
      @(posedge core_clk);
    end
    stop_traffic();
    drain(what);
    board.head_check_on = 0;
    foreach (packets[tile]) begin
      if (!tiles[tile]) continue;
      packets[tile] = board.tails_port[tile][0] - packets[tile];
      line = {line, $sformatf(" %0d:%0d", tile, packets[tile])};
      if (packets[tile] == 0)
        fail($sformatf("%s: tile %0d delivered no packet on column 0 VC 0", what, tile));
    end
    progress($sformatf("%s: packets on column 0 VC 0 by tile%s, at most %0d of one other tile while a head waited, %0d waits over the limit of %0d",
                       what, line, board.most_passed_one, board.pass_failures, pass_limit));
    reset_traffic_settings();
  endtask

  // A tile with one-flit packets and tiles with three-flit packets, then seven tiles
  task automatic short_packets_on_one_vc();
    localparam int CYCLES = 1200;
    int lengths [PORTS] = '{0, 1, 3, 3, 0, 0, 0, 0};
    int start_at [PORTS] = '{default: 0};
    shared_output_vc("one-flit against three-flit packets", lengths, start_at, '0, CYCLES);
    lengths = '{0, 7, 1, 3, 3, 3, 3, 3};
    shared_output_vc("seven tiles on one output VC", lengths, start_at, '0, CYCLES);
  endtask

  // A tile that starts to send while others keep the output VC busy, and a
  // tile whose VC round robin turns to its other VC between packets
  task automatic late_tile_on_one_vc();
    localparam int CYCLES = 1200;
    localparam int LATE = 300;
    int lengths [PORTS] = '{2, 2, 2, 0, 0, 0, 0, 0};
    int start_at [PORTS] = '{LATE, 0, 0, 0, 0, 0, 0, 0};
    shared_output_vc("late tile against two", lengths, start_at, '0, CYCLES);
    lengths = '{2, 2, 2, 2, 2, 0, 0, 0};
    shared_output_vc("late tile against four", lengths, start_at, '0, CYCLES);
    lengths = '{2, 2, 2, 2, 0, 0, 0, 0};
    start_at = '{default: 0};
    shared_output_vc("tile turning between two VCs against three", lengths, start_at, 8'b0000_0001, CYCLES);
  endtask

  // Tiles 0 and 1 stream four-flit packets to column 0 VC 0 on one VC each.
  // Crossbar requests lie inside the design, so waits are counted from each
  // head's arrival and held to the first request's bound. The two counts can
  // differ only while the output VC is free and no tile waits for it, when
  // the holder's next head can go before a newly arrived head is first
  // requested (Interface, Fairness). With both tiles streaming, one of them
  // waits for the output VC at all times after the start, so that case
  // never arises here. Each head also becomes ready in the cycle after its
  // own tile's tail, with no packet of the other tile in progress.
  task automatic four_flit_pair_on_one_vc();
    localparam int CYCLES = 1500;
    int lengths [PORTS] = '{4, 4, 0, 0, 0, 0, 0, 0};
    int start_at [PORTS] = '{default: 0};
    shared_output_vc("four-flit pair", lengths, start_at, '0, CYCLES, REQUEST_PASS_LIMIT);

    // Check that the tiles did take turns with waits
    if (board.most_passed_one == 0) fail("four-flit pair: no head waited while the other tile was granted");
  endtask

  // Count the tails that a tile delivered from the given VCs
  function automatic longint tails_of(int tile, bit [VCS-1:0] vc_mask);
    longint total = 0;
    for (int vc = 0; vc < VCS; vc++) if (vc_mask[vc]) total += board.tails_port[tile][vc];
    return total;
  endfunction

  // Tiles stream packets to one output VC, column 0 VC 0 unless given, with
  // prompt column credits, from VC 0 of each tile unless given. Streams must
  // get equal shares of the output VC in packets, within 2% over the window
  // or by one packet, and the output VC must carry at least the rate floor.
  // Each stream's next head is at the front of its VC when the last one is
  // granted, so the tiles take turns, one packet each, and no head sees more
  // than REQUEST_PASS_LIMIT packets of another tile from its arrival.
  task automatic equal_streams(string what, bit [PORTS-1:0] tiles, int length, real rate_floor,
                               int window = 3000, int channel = 0, int output_vc = 0, int settle = 200,
                               bit [VCS-1:0] vc_mask = 4'b0001, int length_max = 0);
    localparam int GROUP = 5;
    longint packets [PORTS];
    longint most = 0;
    longint least = -1;
    longint flits;
    real rate;
    string line = "";

    progress($sformatf("phase %s: tiles %b on column %0d VC %0d", what, tiles, channel, output_vc));
    for (int tile = 0; tile < PORTS; tile++) begin
      LinkPartner link = partner[tile];
      if (!tiles[tile]) continue;
      set_route(tile, GROUP, route_entry(1, channel, output_vc));
      link.vc_mask = vc_mask;
      link.vc_round_robin = 1'b1;
      link.length_min = length;
      link.length_max = length_max > length ? length_max : length;
      for (int vc = 0; vc < VCS; vc++) link.groups[vc] = '{GROUP};
    end
    board.start_head_check(tiles, REQUEST_PASS_LIMIT);
    for (int tile = 0; tile < PORTS; tile++) if (tiles[tile]) partner[tile].generate_on = 1;
    wait_cycles(settle);

    // Measure a window of steady streaming
    foreach (packets[tile]) packets[tile] = tails_of(tile, vc_mask);
    flits = board.delivered_channel[channel];
    wait_cycles(window);
    foreach (packets[tile]) packets[tile] = tails_of(tile, vc_mask) - packets[tile];
    flits = board.delivered_channel[channel] - flits;
    stop_traffic();
    drain(what);
    board.head_check_on = 0;

    // Judge shares and rate
    for (int tile = 0; tile < PORTS; tile++) begin
      if (!tiles[tile]) continue;
      line = {line, $sformatf(" %0d:%0d", tile, packets[tile])};
      if (packets[tile] > most) most = packets[tile];
      if (least < 0 || packets[tile] < least) least = packets[tile];
    end
    rate = real'(flits) / real'(window);
    progress($sformatf("%s: packets by tile%s in %0d cycles, %.3f flits a cycle on column %0d VC %0d, at most %0d heads of one other tile while a head waited",
                       what, line, window, rate, channel, output_vc, board.most_passed_one));
    if (most - least > 1 && (most - least) * 50 > most)
      fail($sformatf("%s: shares of column %0d VC %0d differ by more than 2%%, packets by tile%s", what, channel, output_vc, line));
    if (rate < rate_floor)
      fail($sformatf("%s: column %0d VC %0d carries %.3f flits a cycle, less than %.2f", what, channel, output_vc, rate, rate_floor));
    reset_traffic_settings();
  endtask

  // Two tiles that stream one-flit packets must make the output VC carry at
  // least 0.75 flits a cycle (Interface, Fairness). The other floors lie
  // just under the rates of Interface, Fairness: 0.75 for three one-flit
  // streams, 1.0 for eight, and n of every n + 1 cycles for packets of n flits.
  task automatic one_flit_pair_on_one_vc();
    equal_streams("one-flit pair", 8'b0000_0110, 1, 0.75);
  endtask

  task automatic one_flit_trio_on_one_vc();
    equal_streams("one-flit trio", 8'b0000_1110, 1, 0.7);
  endtask

  task automatic stream_rates_on_one_vc();
    equal_streams("one-flit eight", 8'b1111_1111, 1, 0.95, 1000);
    equal_streams("two-flit pair", 8'b0000_0011, 2, 0.65, 1000, 0, 0, 200, 4'b1111);
    equal_streams("four-flit pair rate", 8'b0000_0011, 4, 0.78, 1000, 0, 0, 200, 4'b1111);
    equal_streams("four-flit eight", 8'b1111_1111, 4, 0.78, 1000, 0, 0, 200, 4'b1111);
  endtask

  // All eight tiles send packets of one and two flits to each of the 32
  // output VCs in turn, each link stalling nine cycles in ten between
  // packets, so that heads arrive at tiles that are outside the waiting set
  // and have not asked for a while. Every head must leave after the heads
  // that could be requested at least ORDER_SLACK cycles before it
  // (Interface, Allocator: the waiting set serves tiles in the order in which
  // they first asked). The links do not stall inside a packet, because a
  // late tail would hold the lock, and heads that arrive meanwhile are not
  // shown the output VC and ask together when it is free.
  task automatic sporadic_heads_on_every_vc();
    localparam int GROUP = 5;
    localparam int ORDER_SLACK = 4;
    localparam int WINDOW = 150;
    longint checks = 0;
    progress("phase sporadic heads on every VC: short packets from all tiles, links stalled 90% between packets");
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int output_vc = 0; output_vc < VCS; output_vc++) begin
        for (int tile = 0; tile < PORTS; tile++) begin
          LinkPartner link = partner[tile];
          set_route(tile, GROUP, route_entry(1, channel, output_vc));
          link.vc_mask = 4'b0001;
          link.length_min = 1;
          link.length_max = 2;
          link.stall_percent = 90;
          link.stall_at_heads = 1;
          link.groups[0] = '{GROUP};
        end
        board.start_order_check(ORDER_SLACK);
        for (int tile = 0; tile < PORTS; tile++) partner[tile].generate_on = 1;
        wait_cycles(WINDOW);
        stop_traffic();
        drain("sporadic heads on every VC");
        checks += board.order_checks;
        board.order_check_on = 0;
        reset_traffic_settings();
      end
    end
    progress($sformatf("sporadic heads on every VC: %0d waiting heads compared with granted ones", checks));
    if (checks == 0) fail("sporadic heads on every VC: no head waited while another was granted");
  endtask

  // Every output VC of every channel keeps its own waiting set and turn, so
  // packets of one and two flits stream to each of the 32 in turn for 150
  // cycles, with equal shares: first from three tiles, whose set empties at
  // times, tile c + v and the tiles 3 and 6 on from it, and then from all
  // eight, so that every tile waits on every output VC.
  task automatic short_packets_on_every_vc();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int output_vc = 0; output_vc < VCS; output_vc++) begin
        bit [PORTS-1:0] tiles = '0;
        for (int k = 0; k < 3; k++) tiles[(channel + output_vc + 3 * k) % PORTS] = 1'b1;
        equal_streams("short-packet trio on every VC", tiles, 1, 0.65, 150, channel, output_vc, 50, 4'b0001, 2);
        equal_streams("short-packet eight on every VC", '1, 1, 0.65, 150, channel, output_vc, 50, 4'b0001, 2);
      end
    end
  endtask

  // Tile 0 sends two-flit packets on all four VCs, its partner serving them
  // in turn. VC 0 goes to column 1 VC 0 alone, and VCs 1 to 3 share column
  // 0 VC 0 with tiles 1 to 3, which stream two-flit packets on one VC each.
  // The four tiles take turns there, so each of tile 0's three VCs should
  // have a turn about every twelfth packet, some 36 cycles. VCs 1 to 3 must
  // each get a quarter of tile 0's packets there at least, and no head may
  // wait at the front of its VC longer than HEAD_WAIT_LIMIT.
  task automatic vcs_turn_on_contended_vc();
    localparam int GROUP = 5;
    localparam int OTHER_GROUP = 13;
    localparam int SETTLE = 200;
    localparam int WINDOW = 3000;
    localparam int HEAD_WAIT_LIMIT = 100;
    longint packets [PORTS][VCS];
    int waited [VCS] = '{default: 0};
    int longest [VCS] = '{default: 0};
    longint total = 0;

    progress("phase VCs on a contended output VC: tile 0 on columns 0 and 1, tiles 1 to 3 on column 0 VC 0");
    for (int tile = 0; tile < 4; tile++) set_route(tile, GROUP, route_entry(1, 0, 0));
    set_route(0, OTHER_GROUP, route_entry(1, 1, 0));
    for (int tile = 0; tile < 4; tile++) begin
      LinkPartner link = partner[tile];
      link.vc_mask = tile == 0 ? 4'b1111 : 4'b0001;
      link.vc_round_robin = tile == 0;
      link.length_min = 2;
      link.length_max = 2;
      if (tile == 0) link.groups[0] = '{OTHER_GROUP};
      else link.groups[0] = '{GROUP};
      for (int vc = 1; vc < VCS; vc++) link.groups[vc] = '{GROUP};
    end
    board.start_head_check(8'b0000_1111, WAIT_PASS_LIMIT);
    for (int tile = 0; tile < 4; tile++) partner[tile].generate_on = 1;
    wait_cycles(SETTLE);

    // Count packets and the waits of tile 0's heads at the front of VCs 1 to 3
    foreach (packets[tile, vc]) packets[tile][vc] = board.tails_port[tile][vc];
    for (int elapsed = 0; elapsed < WINDOW; elapsed++) begin
      @(posedge core_clk);
      for (int vc = 1; vc < VCS; vc++) begin
        if (board.queue[0][vc].size() > 0 && board.queue[0][vc][0].side[SIDE_HEAD]) waited[vc]++;
        else waited[vc] = 0;
        if (waited[vc] > longest[vc]) longest[vc] = waited[vc];
      end
    end
    foreach (packets[tile, vc]) packets[tile][vc] = board.tails_port[tile][vc] - packets[tile][vc];
    stop_traffic();
    drain("VCs on a contended output VC");
    board.head_check_on = 0;

    // Judge the turns of VCs 1 to 3
    for (int vc = 1; vc < VCS; vc++) total += packets[0][vc];
    progress($sformatf("VCs on a contended output VC: tile 0 VC 1 %0d, VC 2 %0d, VC 3 %0d packets on column 0 VC 0, VC 0 %0d on column 1, tiles 1 to 3 %0d %0d %0d in %0d cycles",
                       packets[0][1], packets[0][2], packets[0][3], packets[0][0], packets[1][0], packets[2][0],
                       packets[3][0], WINDOW));
    progress($sformatf("VCs on a contended output VC: longest head wait of VC 1 %0d, VC 2 %0d, VC 3 %0d cycles, at most %0d heads of one other tile while a head waited",
                       longest[1], longest[2], longest[3], board.most_passed_one));
    for (int vc = 1; vc < VCS; vc++) begin
      if (packets[0][vc] * 4 < total)
        fail($sformatf("tile 0 VC %0d got %0d of tile 0's %0d packets on column 0 VC 0, less than a quarter", vc,
                       packets[0][vc], total));
      if (longest[vc] > HEAD_WAIT_LIMIT)
        fail($sformatf("tile 0 VC %0d held a head at its front for %0d cycles without a grant, limit %0d", vc,
                       longest[vc], HEAD_WAIT_LIMIT));
    end
    reset_traffic_settings();
  endtask

  // Tiles 1 and 2 present heads on column 1 in one cycle, tile 1 for output
  // VC 0 and tile 2 for output VC 2, where tile 2 is the only candidate. The
  // channel round robin puts tile 1 first, so tile 2 is refused as the head
  // winner. A third tile's head for output VC 2 arrives one cycle after the
  // others and can first be requested in tile 2's ignored cycle. The third
  // tile changes each time so that it is never served there when tile 2 is
  // refused.
  task automatic refused_winner_keeps_vc();
    localparam int CHANNEL = 1;
    localparam int WINNER_GROUP = 17;
    localparam int OTHER_GROUP = 9;
    localparam int TRIALS = 24;
    int late_tiles [6] = '{3, 4, 5, 6, 7, 0};
    int refused = 0;

    progress("phase refused head winner: tiles 1 and 2 on column 1, another tile one cycle later");
    set_route(1, OTHER_GROUP, route_entry(1, CHANNEL, 0));
    set_route(2, WINNER_GROUP, route_entry(1, CHANNEL, 2));
    foreach (late_tiles[index]) set_route(late_tiles[index], WINNER_GROUP, route_entry(1, CHANNEL, 2));

    // Leave the channel round robin past tile 0
    send_alone(0, CHANNEL, 2);

    for (int trial = 0; trial < TRIALS; trial++) begin
      int late = late_tiles[trial % 6];
      int tiles [3] = '{1, 2, late};
      longint earlier [3];
      int waited = 0;
      bit done = 0;
      foreach (tiles[index]) earlier[index] = board.delivered_port[tiles[index]];

      // Send two heads in one cycle and the late one in the next
      @(posedge core_clk);
      partner[1].send_packet(0, partner[1].make_packet(0, OTHER_GROUP, 1));
      partner[2].send_packet(0, partner[2].make_packet(0, WINNER_GROUP, 1));
      @(posedge core_clk);
      partner[late].send_packet(0, partner[late].make_packet(0, WINNER_GROUP, 1));

      while (!done && waited < 100) begin
        @(posedge core_clk);
        waited++;
        done = 1;
        foreach (tiles[index]) if (board.delivered_port[tiles[index]] == earlier[index]) done = 0;
      end

      // Judge the order on the column pins
      if (!done) begin
        fail($sformatf("refused head winner, trial %0d: heads of ports 1, 2 and %0d not delivered in 100 cycles",
                       trial, late));
      end else begin
        if (board.delivered_at[1] < board.delivered_at[2]) refused++;
        else
          fail($sformatf("refused head winner, trial %0d: port 1's head left in cycle %0d, not before port 2's in cycle %0d",
                         trial, board.delivered_at[1], board.delivered_at[2]));
        if (board.delivered_at[late] <= board.delivered_at[2])
          fail($sformatf("refused head winner, trial %0d: port %0d's head on column 1 VC 2 left in cycle %0d, before refused port 2's in cycle %0d",
                         trial, late, board.delivered_at[late], board.delivered_at[2]));
      end
      wait_cycles(4);
    end
    drain("refused head winner");
    progress($sformatf("refused head winner: port 2 refused behind port 1 in %0d of %0d trials", refused, TRIALS));
  endtask

  task automatic run_allocation();
    bring_up();
    every_tile_on_one_channel();
    progress("phase every tile on one channel done");
    round_robin_order();
    stalled_vc_others_deliver();
    progress("phase stalled VCs done");
    stall_with_refusals();
    vc_pairs_with_refusals();
    progress("phase VC pairs with refusals done");
    short_packets_on_one_vc();
    late_tile_on_one_vc();
    four_flit_pair_on_one_vc();
    one_flit_pair_on_one_vc();
    one_flit_trio_on_one_vc();
    stream_rates_on_one_vc();
    short_packets_on_every_vc();
    sporadic_heads_on_every_vc();
    vcs_turn_on_contended_vc();
    refused_winner_keeps_vc();
    for (int tile = 0; tile < PORTS; tile++) reg_read(tile, REG_COUNTER_BASE + COUNT_FLITS_IN);
  endtask

  // Test mode

  task automatic set_scan_clock(int phase, logic level);
    case (phase)
      0: scan_clk0 = level;
      1: scan_clk1 = level;
      2: scan_clk2 = level;
      default: scan_clk3 = level;
    endcase
  endtask

  // Pulse the chosen phases at 4.0 ns, phase k rising k ns into each period.
  // With random_in set, the scan inputs of each phase's chains change as
  // that phase falls.
  task automatic pulse_phases(bit [3:0] phases, int count, bit random_in = 1'b0);
    repeat (count) begin
      for (int slot = 0; slot < 4; slot++) begin
        int falling = (slot + 2) % 4;
        if (phases[slot]) set_scan_clock(slot, 1'b1);
        set_scan_clock(falling, 1'b0);
        if (random_in) begin
          scan_in[8 * falling +: 8] = 8'(rng.next());
          scan_in[8 * (falling + 4) +: 8] = 8'(rng.next());
          if (falling == 0) scan_in[67:64] = 4'(rng.next());
        end
        #(1.0);
      end
    end
    set_scan_clock(2, 1'b0);
    #(1.0);
    set_scan_clock(3, 1'b0);
    #(1.0);
  endtask

  // In test mode each tile runs on its own scan phase and the top on phase 0,
  // whatever the functional clocks do. The functional clocks are stopped low
  // while scan_mode changes, because the clock multiplexers are not
  // glitch-free, and are held high in between.
  task automatic run_test_mode();
    localparam int RING_PHASES [9] = '{0, 0, 1, 2, 3, 3, 2, 1, 0};
    port_map_t map = random_permutation();
    bit [63:0] word = {1'b1, 31'(rng.next()), rng.next()};

    bring_up();
    monitor_on = 1'b0;
    ring_monitor_on = 1'b0;
    @(negedge core_clk);
    core_clock_on = 1'b0;
    @(negedge ring_clk);
    ring_clock_on = 1'b0;
    #(1.0) scan_mode = 1'b1;
    #(1.0) core_clk = 1'b1;
    ring_clk = 1'b1;
    progress("test mode, functional clocks held high");

    // Core reset through the scan phases, then out of it one phase at a time
    #(1.0) core_rst_n = 1'b0;
    pulse_phases(4'b1111, 8);
    if (lnk_up !== '0 || col_up !== '0)
      fail($sformatf("test mode: lnk_up %b and col_up %b in core reset", lnk_up, col_up));
    core_rst_n = 1'b1;
    pulse_phases(4'b0001, 8);
    if (lnk_up !== 8'b0001_0001 || col_up !== '1)
      fail($sformatf("test mode: lnk_up %b and col_up %b after phase 0 alone", lnk_up, col_up));
    pulse_phases(4'b0010, 1);
    if (lnk_up !== 8'b0011_0011) fail($sformatf("test mode: lnk_up %b after phase 1", lnk_up));
    pulse_phases(4'b0100, 1);
    if (lnk_up !== 8'b0111_0111) fail($sformatf("test mode: lnk_up %b after phase 2", lnk_up));
    pulse_phases(4'b1000, 1);
    if (lnk_up !== '1) fail($sformatf("test mode: lnk_up %b after phase 3", lnk_up));
    progress("test mode: each tile left core reset on its own phase");

    // Walk a word that every node passes on through the ring, one node a pulse
    ring_in_valid = 1'b1;
    ring_in_data = word;
    foreach (RING_PHASES[step]) begin
      pulse_phases(4'(1 << RING_PHASES[step]), 1);
      ring_in_valid = 1'b0;
      if (step + 1 < $size(RING_PHASES) && ring_out_valid !== 1'b0)
        fail($sformatf("test mode: ring word out after %0d of %0d pulses", step + 1, $size(RING_PHASES)));
    end
    if (ring_out_valid !== 1'b1 || ring_out_data !== word)
      fail($sformatf("test mode: ring_out valid %b data %h after the walk, expected %h", ring_out_valid,
                     ring_out_data, word));
    progress("test mode: ring word passed every node on its phase");

    // Back to functional mode
    core_clk = 1'b0;
    ring_clk = 1'b0;
    #(1.0) scan_mode = 1'b0;
    #(1.0) core_clock_on = 1'b1;
    ring_clock_on = 1'b1;

    bring_up();
    write_routes(map, 2);
    permutation_traffic(map, 2, '1);
    wait_cycles(300);
    stop_traffic();
    drain("functional mode after test mode");
    reg_read(TOP_NODE, REG_GROUP_STATUS);
    for (int tile = 0; tile < PORTS; tile++) reg_read(tile, REG_COUNTER_BASE + COUNT_FLITS_IN);

    scan_from_traffic(map);
  endtask

  // Stop the functional clocks in mid-traffic, shift random data with every
  // phase, capture, shift again and return to functional mode through a core
  // reset. The design's assertions stay on throughout.
  task automatic scan_from_traffic(port_map_t map);
    localparam int SHIFT_CYCLES = 40;
    localparam int CAPTURE_PULSES = 3;
    string phases = "";

    permutation_traffic(map, 2, '1);
    random_backpressure(30, 90);
    wait_cycles(200);
    progress("stopping the functional clocks in mid-traffic");
    @(negedge core_clk);
    monitor_on = 1'b0;
    ring_monitor_on = 1'b0;
    core_clock_on = 1'b0;
    @(negedge ring_clk);
    ring_clock_on = 1'b0;
    #(1.0) scan_mode = 1'b1;

    // Shift, capture on one phase a pulse, shift again
    #(1.0) scan_en = 1'b1;
    pulse_phases(4'b1111, SHIFT_CYCLES, 1'b1);
    scan_en = 1'b0;
    for (int pulse = 0; pulse < CAPTURE_PULSES; pulse++) begin
      int phase = rng.below(4);
      phases = {phases, $sformatf(" %0d", phase)};
      pulse_phases(4'(1 << phase), 1);
    end
    scan_en = 1'b1;
    pulse_phases(4'b1111, SHIFT_CYCLES, 1'b1);
    scan_en = 1'b0;
    scan_in = '0;
    progress($sformatf("test mode: %0d shift cycles, capture on phases%s, %0d shift cycles", SHIFT_CYCLES,
                       phases, SHIFT_CYCLES));

    // Back to functional mode in reset, with the models as after a fall of lnk_up and col_up
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(1.0) scan_mode = 1'b0;
    stop_traffic();
    reset_traffic_settings();
    for (int port = 0; port < PORTS; port++) begin
      partner[port].clear();
      partner[port].sample(1'b0, '0);
    end
    for (int channel = 0; channel < CHANNELS; channel++) core[channel].sample(1'b0, 1'b0, '0);
    #(1.0) core_clock_on = 1'b1;
    ring_clock_on = 1'b1;

    bring_up();
    write_routes(map, 2);
    permutation_traffic(map, 2, '1);
    wait_cycles(300);
    stop_traffic();
    drain("functional mode after shift and capture");
    reg_read(TOP_NODE, REG_GROUP_STATUS);
    for (int tile = 0; tile < PORTS; tile++) reg_read(tile, REG_COUNTER_BASE + COUNT_FLITS_IN);
  endtask

  task automatic run_ring_reset();
    port_map_t map = random_permutation();
    bit [1:0] status;

    bring_up();
    write_routes(map, 2);
    progress("routes written");
    permutation_traffic(map, 2, '1);
    random_backpressure(30, 90);

    // Ring reset at idle after an odd number of writes
    write(1, REG_CONTROL, 32'h0123);
    write(TOP_NODE, REG_SCRATCH, 32'hA5A5_0001);
    set_route(2, 50, route_entry(1, 5, 2));
    ring_reset_assert();
    repeat (6) @(posedge ring_clk);
    if (ring_up !== 1'b0) fail("ring_up still high 6 ring cycles into a ring reset");
    ring_reset_release(4);
    reg_read(TOP_NODE, REG_SCRATCH);
    reg_read(1, REG_CONTROL);
    reg_read(2, 16'd50);
    exercise_control(16'h0C00);
    progress("phase ring reset at idle done");

    // Ring reset with a write outstanding after an even number of writes
    write(3, REG_CONTROL, 32'h0456);
    write(TOP_NODE, REG_SCRATCH, 32'h5A5A_0002);
    set_route(4, 51, route_entry(1, 2, 1));
    write(5, REG_CONTROL, 32'h0789);
    fork
      reg_write(6, REG_CONTROL, 32'h0ABC, ANSWER_MAPPED, status);
      begin
        repeat (8) @(posedge ring_clk);
        ring_reset_assert();
        ring_reset_release(8);
      end
    join
    if (!ring.lost) progress("write finished before the ring reset");
    reg_read(TOP_NODE, REG_SCRATCH);
    reg_read(6, REG_CONTROL);
    for (int tile = 1; tile <= 5; tile += 2) reg_read(tile, REG_CONTROL);
    reg_read(2, 16'd50);
    reg_read(4, 16'd51);
    exercise_control(16'h0D00);
    progress("phase ring reset with a write outstanding done");
    stop_traffic();
    drain("ring reset");
    for (int tile = 0; tile < PORTS; tile++) begin
      reg_read(tile, REG_COUNTER_BASE + COUNT_FLITS_IN);
      reg_read(tile, REG_COUNTER_BASE + COUNT_ROUTE_DROPS);
    end
  endtask

  task automatic run_link_down();
    port_map_t map = random_permutation();

    bring_up();
    write_routes(map, 2);
    progress("routes written");
    for (int port = 0; port < PORTS; port++)
      if (port != 2) start_traffic(port, map[port], 2, '1);
    random_backpressure(30, 90);

    // Partner reset in mid-packet with the tile's buffers empty
    begin
      packet_t packet = partner[2].make_packet(0, map[2], 8);
      packet[1].hold_after = 1;
      partner[2].send_packet(0, packet);
      wait_cycles(60);
      if (board.occupancy[2][0] != 0) fail("port 2 buffers not empty before the partner reset");
      partner[2].peer_reset(12);
      wait_cycles(14);
      partner[2].hold[0] = 0;
      wait_cycles(30);
      for (int vc = 0; vc < VCS; vc++)
        if (partner[2].credits[vc] != SKID_DEPTH)
          fail($sformatf("port 2 VC %0d holds %0d credits after its reset, expected %0d", vc,
                         partner[2].credits[vc], SKID_DEPTH));
      progress("phase partner reset with empty buffers done");
    end

    // Partner reset in mid-traffic with the tile's buffers full
    begin
      int channel = map[3];
      int waited = 0;
      core[channel].drain_on = 0;
      while (waited < 40) begin
        @(posedge core_clk);
        waited = (partner[3].credits[0] + partner[3].credits[1] + partner[3].credits[2]
                  + partner[3].credits[3] == 0) ? waited + 1 : 0;
      end
      partner[3].peer_reset(10);
      wait_cycles(200);
      for (int vc = 0; vc < VCS; vc++)
        if (partner[3].credits[vc] != SKID_DEPTH - board.occupancy[3][vc])
          fail($sformatf("port 3 VC %0d holds %0d credits after its reset with %0d flits buffered",
                         vc, partner[3].credits[vc], board.occupancy[3][vc]));
      core[channel].drain_on = 1;
      wait_cycles(300);
      progress("phase partner reset with full buffers done");
    end
    stop_traffic();
    drain("partner resets");
    reset_traffic_settings();

    // Every partner resets at line rate, with flits of its VC in the tile's pipeline
    for (int port = 0; port < PORTS; port++) start_traffic(port, map[port], VCS, 4'(1 << (port % VCS)));
    wait_cycles(100);
    for (int port = 0; port < PORTS; port++) partner[port].peer_reset(8);
    progress($sformatf("every partner resets, lnk_peer_up low in cycles %0d to %0d", cycle + 1, cycle + 8));
    wait_cycles(100);
    stop_traffic();
    drain("every partner reset at line rate");
    reset_traffic_settings();

    // Every partner resets with a packet open on each VC
    for (int port = 0; port < PORTS; port++)
      for (int vc = 0; vc < VCS; vc++) begin
        packet_t packet = partner[port].make_packet(vc, map[port] + 8 * (vc % 2), MAX_FLITS);
        packet[2].hold_after = 1;
        partner[port].send_packet(vc, packet);
      end
    wait_cycles(60);
    for (int port = 0; port < PORTS; port++) begin
      if (board.open_bits(port) != '1) fail($sformatf("port %0d has open VCs %b before its reset", port,
                                                      board.open_bits(port)));
      partner[port].peer_reset(6);
    end
    wait_cycles(10);
    for (int port = 0; port < PORTS; port++)
      for (int vc = 0; vc < VCS; vc++) partner[port].hold[vc] = 0;
    drain("every partner reset with every VC open");
    for (int tile = 0; tile < PORTS; tile++) reg_read(tile, REG_COUNTER_BASE + COUNT_TIMEOUT_CLOSES);
    for (int tile = 0; tile < PORTS; tile++) begin
      reg_read(tile, REG_COUNTER_BASE + COUNT_FLITS_IN);
      reg_read(tile, REG_STATUS);
    end

    peer_low_before_credit(map);
  endtask

  // Every partner resets with lnk_peer_up low for one cycle only, in the
  // cycle before the credit pulse of its last flit, and then fills the
  // tile's buffer while the switch cores withhold their credits. Counted or
  // not, that pulse must leave the partner at most SKID_DEPTH credits, so
  // that no flit of the stream is dropped as a flit without a credit.
  task automatic peer_low_before_credit(port_map_t map);
    localparam int CREDIT_CYCLE = 6;
    localparam int EMPTY_CYCLES = 40;
    longint pulses [PORTS];
    int pulse_cycle [PORTS];
    string line = "";

    // Put a one-flit packet of each port on the link pins in cycle 0
    // Each step acts 50 ps after the edge, after the models have sampled it and before they drive.
    reset_traffic_settings();
    @(posedge core_clk);
    #(DRIVE_DELAY_NS / 2);
    for (int port = 0; port < PORTS; port++) begin
      int vc = port % VCS;
      partner[port].send_packet(vc, partner[port].make_packet(vc, map[port] + 8 * (vc % 2), 1));
      pulses[port] = partner[port].pulses;
      pulse_cycle[port] = -1;
    end

    // Drive lnk_peer_up low in the cycle before the credit is due, and note when the pulse comes
    for (int step = 0; step <= CREDIT_CYCLE + 1; step++) begin
      @(posedge core_clk);
      #(DRIVE_DELAY_NS / 2);
      for (int port = 0; port < PORTS; port++) begin
        if (partner[port].pulses != pulses[port] && pulse_cycle[port] < 0) pulse_cycle[port] = step;
        pulses[port] = partner[port].pulses;
        if (step == CREDIT_CYCLE - 2) partner[port].peer_reset(1);
      end
    end
    foreach (pulse_cycle[port]) line = {line, $sformatf(" %0d", pulse_cycle[port])};
    progress($sformatf("lnk_peer_up low in cycle %0d alone, credit pulses in cycles%s", CREDIT_CYCLE - 1, line));

    // Fill each tile's buffer with one-flit packets on the same VC
    wait_cycles(30);
    for (int channel = 0; channel < CHANNELS; channel++) core[channel].drain_on = 0;
    for (int port = 0; port < PORTS; port++) begin
      partner[port].length_min = 1;
      partner[port].length_max = 1;
      start_traffic(port, map[port], 2, 4'(1 << (port % VCS)));
    end
    begin
      int waited = 0;
      int empty = 0;
      while (empty < EMPTY_CYCLES && waited < 1000) begin
        bit none = 1;
        @(posedge core_clk);
        waited++;
        for (int port = 0; port < PORTS; port++) if (partner[port].holding(port % VCS) != 0) none = 0;
        empty = none ? empty + 1 : 0;
      end
      if (empty < EMPTY_CYCLES) fail("partners still hold credits with every column blocked");
    end
    stop_traffic();
    progress("every partner has sent on all its credits with the columns blocked");
    for (int tile = 0; tile < PORTS; tile++) reg_read(tile, REG_COUNTER_BASE + COUNT_FRAMING);
    for (int channel = 0; channel < CHANNELS; channel++) core[channel].drain_on = 1;
    drain("one-cycle partner reset before a credit pulse");
    reset_traffic_settings();
  endtask

  // Saturating counters

  // Queue single-flit packets on a VC, each of which counts once on an error counter
  function automatic void queue_errors(int port, int vc, int index, int group, int count);
    localparam int INVALID_GROUP = 63;
    repeat (count) begin
      packet_t packet = partner[port].make_packet(vc, index == COUNT_ROUTE_DROPS ? INVALID_GROUP : group, 1);
      link_flit_t item = packet[0];
      case (index)
        COUNT_LINK_CRC: partner[port].corrupt_link_crc(item);
        COUNT_PACKET_CRC: partner[port].corrupt_packet_crc(packet);
        COUNT_FRAMING: item.side[SIDE_HEAD] = 1'b0;
        default: ;
      endcase
      if (index != COUNT_PACKET_CRC) packet[0] = item;
      partner[port].send_packet(vc, packet);
    end
  endfunction

  // Count an error counter up on VC 3 while the other VCs carry traffic. A
  // time-out close needs a head alone on the VC and the idle time-out.
  task automatic count_errors(int port, int group, int index, int count);
    localparam int EVENT_VC = 3;
    if (index == COUNT_TIMEOUT_CLOSES) begin
      repeat (count) begin
        longint closes = board.count_high[port][index];
        packet_t packet = partner[port].make_packet(EVENT_VC, group, 2);
        partner[port].send_packet(EVENT_VC, '{packet[0]});
        while (board.count_high[port][index] == closes) @(posedge core_clk);
      end
    end else begin
      queue_errors(port, EVENT_VC, index, group, count);
      while (partner[port].pending[EVENT_VC].size() > 0) @(posedge core_clk);
    end
    wait_cycles(20);
  endtask

  // Write a saturated counter while it counts in every cycle, so that the
  // write meets a count. Each VC of the port sends errors alone.
  task automatic write_in_stream(int port, int channel, int index);
    localparam int STREAM_FLITS = 100;
    bit [15:0] address = REG_COUNTER_BASE + 16'(index);
    bit [31:0] value = 32'(rng.below(1000));
    longint counts;
    longint cycles;

    partner[port].generate_on = 0;
    while (!partner[port].quiet()) @(posedge core_clk);
    write(port, address, 32'hFFFF_FFFF);
    for (int vc = 0; vc < VCS; vc++) queue_errors(port, vc, index, channel + 8 * (vc % 2), STREAM_FLITS);
    wait_cycles(20);

    // Check that the link gave an error in every cycle of the access. FLITS_IN counts them, because the
    // write reloads the error count.
    counts = board.count_high[port][COUNT_FLITS_IN];
    cycles = cycle;
    write(port, address, value);
    counts = board.count_high[port][COUNT_FLITS_IN] - counts;
    cycles = cycle - cycles;
    if (counts != cycles)
      fail($sformatf("tile %0d %s: %0d errors in the %0d cycles of the write", port, counter_name(index),
                     counts, cycles));
    while (!partner[port].quiet()) @(posedge core_clk);
    wait_cycles(20);
    reg_read(port, address, 1'b1);
    progress($sformatf("tile %0d %s: write of %0d met a count in each of %0d cycles, reads %0d", port,
                       counter_name(index), value, cycles, last_read));
    partner[port].generate_on = 1;
  endtask

  // Reset the ring alone in mid-traffic with the error counters of tiles 0 to 4 at all ones
  // Tile 0 counts two more errors while the ring is in reset, and its counter takes the first access after it.
  task automatic ring_reset_saturated(int group);
    ring_reset_assert();
    count_errors(0, group, COUNT_LINK_CRC, 2);
    ring_reset_release(4);
    reg_read(0, REG_COUNTER_BASE + COUNT_LINK_CRC, 1'b1);
    progress($sformatf("tile 0 LINK_CRC_ERRORS reads %0d in the first access after a ring reset", last_read));
    for (int tile = 1; tile < COUNT_FLITS_IN; tile++) reg_read(tile, REG_COUNTER_BASE + 16'(tile), 1'b1);
    progress("phase ring reset with saturated counters done");
  endtask

  // Reset the core domain in mid-traffic with the error counters of tiles 0 to 4 at all ones
  // The partners of those tiles send nothing from the reset on, so that every counter of theirs must read 0.
  // Tiles 5 to 7 send across the reset.
  task automatic core_reset_saturated(port_map_t map);
    localparam bit [PORTS-1:0] QUIET = 8'h1F;
    fork
      core_reset_pulse(100);
      begin
        wait (lnk_up === '0);
        for (int port = 0; port < PORTS; port++) begin
          partner[port].watch_first();
          if (QUIET[port]) begin
            partner[port].generate_on = 0;
            partner[port].clear();
          end
        end
      end
    join
    wait (lnk_up === '1);
    reg_read(0, REG_COUNTER_BASE + COUNT_LINK_CRC, 1'b1, ANSWER_MAPPED_OR_RESET);
    if (ring.answer[61:60] == RING_DONE)
      progress($sformatf("tile 0 LINK_CRC_ERRORS reads %0d in the first access after the core reset", last_read));
    else
      progress($sformatf("first access after the core reset answered status %0d", ring.answer[61:60]));
    check_first_flits("core reset with saturated counters", 200, ~QUIET);
    for (int tile = 0; tile < COUNT_FLITS_IN; tile++) check_counters(tile);

    // Restore the routes and the traffic of the quiet tiles
    write_routes(map, 2);
    permutation_traffic(map, 2, 4'b0111);
    wait_cycles(200);
    progress("phase core reset with saturated counters done");
  endtask

  // Each error counter on the tile of its own number, FLITS_IN on tile 5
  // The errors run goes on into this one without a new bring-up, so that the bench keeps its twelve runs.
  task automatic run_saturation(bit after_errors = 1'b0);
    localparam int TIMEOUT = 64;
    port_map_t map = random_permutation();

    if (!after_errors) bring_up();
    write_routes(map, 2);
    for (int tile = 0; tile < PORTS; tile++) write(tile, REG_CONTROL, TIMEOUT);
    progress("routes and time-out written");
    permutation_traffic(map, 2, 4'b0111);
    wait_cycles(100);

    for (int index = 0; index < COUNT_FLITS_IN; index++) begin
      int tile = index;
      bit [15:0] address = REG_COUNTER_BASE + 16'(index);
      bit [31:0] value = 32'(rng.below(1000));

      // Count through all ones and hold there
      write(tile, address, 32'hFFFF_FFFE);
      reg_read(tile, address, 1'b1);
      count_errors(tile, map[tile] + 8, index, 1);
      reg_read(tile, address, 1'b1);
      count_errors(tile, map[tile] + 8, index, 3);
      reg_read(tile, address, 1'b1);
      progress($sformatf("tile %0d %s reads %0d after four errors from all ones less one", tile,
                         counter_name(index), last_read));

      // Write at saturation and count on from the written value
      write(tile, address, value);
      count_errors(tile, map[tile] + 8, index, 2);
      reg_read(tile, address, 1'b1);
      progress($sformatf("tile %0d %s counts on from %0d to %0d", tile, counter_name(index), value,
                         last_read));

      if (index != COUNT_TIMEOUT_CLOSES) write_in_stream(tile, map[tile], index);
    end

    // Wrap FLITS_IN with one flit
    begin
      int tile = COUNT_FLITS_IN;
      bit [15:0] address = REG_COUNTER_BASE + COUNT_FLITS_IN;
      partner[tile].generate_on = 0;
      while (!partner[tile].quiet()) @(posedge core_clk);
      wait_cycles(20);
      write(tile, address, 32'hFFFF_FFFF);
      reg_read(tile, address, 1'b1);
      partner[tile].send_packet(0, partner[tile].make_packet(0, map[tile], 1));
      wait_cycles(20);
      reg_read(tile, address, 1'b1);
      progress($sformatf("tile %0d FLITS_IN wraps to %0d", tile, last_read));
      partner[tile].generate_on = 1;
      wait_cycles(200);
      reg_read(tile, address, 1'b1);
    end

    // Saturate the error counters of tiles 0 to 4 again and reset each domain alone
    for (int tile = 0; tile < COUNT_FLITS_IN; tile++) begin
      write(tile, REG_COUNTER_BASE + 16'(tile), 32'hFFFF_FFFE);
      count_errors(tile, map[tile] + 8, tile, 2);
      reg_read(tile, REG_COUNTER_BASE + 16'(tile), 1'b1);
    end
    progress("error counters of tiles 0 to 4 at all ones");
    ring_reset_saturated(map[0] + 8);
    core_reset_saturated(map);

    stop_traffic();
    drain("saturation");
    for (int tile = 0; tile < PORTS; tile++) check_counters(tile);
  endtask

  initial begin
    // Hold the design's checks until the first reset
    // Gate-level runs start every register at a random value, and the tiles see their reset only after
    // the top's synchronizers have passed it on.
    $assertoff;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    crc_setup();
    rng = new(seed, 1);
    for (int port = 0; port < PORTS; port++) partner[port] = new(port, seed);
    for (int channel = 0; channel < CHANNELS; channel++) core[channel] = new(channel, CORE_DEPTH, seed);
    ring = new();
    board = new();
    for (int tile = 0; tile < PORTS; tile++)
      for (int channel = 0; channel < CHANNELS; channel++) begin
        int order [$];
        order = '{0, 1, 2, 3};
        rng.shuffle(order);
        foreach (order[kind]) output_vc_map[tile][channel][kind] = 2'(order[kind]);
      end

    check_crc_vectors();

    if (test_name == "starve") watchdog_cycles = 3 * WATCHDOG_CYCLES;
    if (test_name == "allocation") watchdog_cycles = 3 * WATCHDOG_CYCLES;
    $display("test %s seed %0d core period %.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "single_vc": run_single_vc();
      "contention": run_contention();
      "errors": begin
        run_errors();
        run_saturation(1'b1);
      end
      "starve": run_starve();
      "ring": run_ring();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "link_down": run_link_down();
      "allocation": run_allocation();
      "test_mode": run_test_mode();
      "saturation": run_saturation();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
