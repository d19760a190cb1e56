// Scoreboard and register model of the group
`timescale 1ns/1ps

package spp_score_pkg;

  import spp_bench_pkg::*;

  typedef struct {
    flit_t flit;
    side_t side;
    int channel;
    int packet;
    bit optional;
    bit generated;
    bit counted;
    longint accepted_at;
    longint earliest;
  } expect_t;

  typedef enum int {FLOW_IDLE, FLOW_OPEN, FLOW_DROP} flow_state_e;
  typedef enum int {ROUTE_DROP, ROUTE_FORWARD, ROUTE_EITHER} route_result_e;

  class Scoreboard;
    // Registers of every tile
    bit [5:0] route [PORTS][GROUPS];
    bit [5:0] route_before [PORTS][GROUPS];
    bit route_unsure [PORTS][GROUPS];
    bit [15:0] control [PORTS];
    bit [15:0] control_before [PORTS];
    bit control_unsure [PORTS];
    longint count_low [PORTS][COUNTERS];
    longint count_high [PORTS][COUNTERS];

    // Packet state of every input VC
    flow_state_e state [PORTS][VCS];
    int open_channel [PORTS][VCS];
    int open_vc [PORTS][VCS];
    int open_flits [PORTS][VCS];
    bit [31:0] running_crc [PORTS][VCS];
    bit open_optional [PORTS][VCS];
    int packet_serial [PORTS][VCS];
    int timer [PORTS][VCS];
    int occupancy [PORTS][VCS];
    longint last_grant [PORTS][VCS];
    expect_t queue [PORTS][VCS][$];

    // Output VC locks as seen on the column pins
    int owner_port [CHANNELS][VCS];
    int owner_vc [CHANNELS][VCS];

    // Fairness monitors
    bit wait_check_on;
    int wait_limit;
    int wait_count [PORTS][VCS];
    bit wait_reported [PORTS][VCS];
    int longest_wait;
    bit head_check_on;
    bit order_check_on;
    int order_slack;
    int order_checks;
    int order_failures;
    bit [PORTS-1:0] head_check_ports;
    int heads_passed [PORTS][CHANNELS][VCS][PORTS];
    int heads_passed_total [PORTS][CHANNELS][VCS];
    bit pass_reported [PORTS][CHANNELS][VCS];
    bit [PORTS-1:0] pass_port_reported;
    int pass_limit;
    int most_passed;
    int most_passed_one;
    int pass_failures;
    bit repeat_check_on;
    bit [PORTS-1:0] repeat_ports;
    int repeats [PORTS][CHANNELS][PORTS];
    bit repeat_reported [PORTS][CHANNELS];
    int most_repeats;
    int repeat_failures;
    bit wait_bodies_only;

    // Statistics
    longint delivered_channel [CHANNELS];
    longint delivered_port [PORTS];
    longint delivered_at [PORTS];
    longint tails_port [PORTS][VCS];
    longint generated_tails;
    longint poisoned_tails;
    longint dropped;
    bit latency_on;
    int latency_max;
    int latency_count;

    function new();
      for (int port = 0; port < PORTS; port++) begin
        for (int group = 0; group < GROUPS; group++) begin
          route[port][group] = '0;
          route_before[port][group] = '0;
          route_unsure[port][group] = 0;
        end
        delivered_port[port] = 0;
        delivered_at[port] = -1;
      end
      for (int channel = 0; channel < CHANNELS; channel++) delivered_channel[channel] = 0;
      wait_check_on = 0;
      wait_limit = 16;
      longest_wait = 0;
      head_check_on = 0;
      order_check_on = 0;
      head_check_ports = '1;
      pass_limit = WAIT_PASS_LIMIT;
      most_passed = 0;
      most_passed_one = 0;
      pass_failures = 0;
      pass_port_reported = '0;
      repeat_check_on = 0;
      repeat_ports = '0;
      wait_bodies_only = 0;
      generated_tails = 0;
      poisoned_tails = 0;
      dropped = 0;
      latency_on = 0;
      latency_max = 0;
      latency_count = 0;
      core_reset();
    endfunction

    // Clear what a core reset clears
    function void core_reset();
      for (int port = 0; port < PORTS; port++) begin
        for (int group = 0; group < GROUPS; group++) begin
          route[port][group] = '0;
          route_unsure[port][group] = 0;
        end
        control[port] = 16'(CONTROL_RESET);
        control_unsure[port] = 0;
        for (int index = 0; index < COUNTERS; index++) begin
          count_low[port][index] = 0;
          count_high[port][index] = 0;
        end
        for (int vc = 0; vc < VCS; vc++) begin
          state[port][vc] = FLOW_IDLE;
          open_flits[port][vc] = 0;
          open_optional[port][vc] = 0;
          packet_serial[port][vc] = 0;
          timer[port][vc] = 0;
          occupancy[port][vc] = 0;
          last_grant[port][vc] = 0;
          queue[port][vc].delete();
          wait_count[port][vc] = 0;
          wait_reported[port][vc] = 0;
          tails_port[port][vc] = 0;
        end
        for (int channel = 0; channel < CHANNELS; channel++)
          for (int vc = 0; vc < VCS; vc++) clear_passed(port, channel, vc);
      end
      for (int channel = 0; channel < CHANNELS; channel++)
        for (int vc = 0; vc < VCS; vc++) begin
          owner_port[channel][vc] = -1;
          owner_vc[channel][vc] = -1;
        end
    endfunction

    function void bump(int port, int index, bit sure);
      count_high[port][index]++;
      if (sure) count_low[port][index]++;
    endfunction

    // Counts run on from the last write without a limit here, and the register's rule is applied when a
    // value is compared: the error counters hold at all ones and FLITS_IN wraps.
    function bit [31:0] counter_value(int index, longint count);
      if (index != COUNT_FLITS_IN && count > longint'(32'hFFFF_FFFF)) return 32'hFFFF_FFFF;
      return 32'(count);
    endfunction

    // Compare modulo 2^32, so that a range across the wrap of FLITS_IN holds
    function bit counter_in_range(int index, longint low, longint high, bit [31:0] value);
      bit [31:0] first = counter_value(index, low);
      return value - first <= counter_value(index, high) - first;
    endfunction

    // Hold a route entry uncertain from its write request until the answer
    function void route_write_start(int port, int group, bit [5:0] value);
      route_before[port][group] = route[port][group];
      route[port][group] = value;
      route_unsure[port][group] = 1;
    endfunction

    function void route_write_done(int port, int group);
      route_unsure[port][group] = 0;
    endfunction

    function bit route_read(int port, int group, bit [5:0] value);
      if (route_unsure[port][group]) begin
        if (value == route[port][group]) begin
          route_unsure[port][group] = 0;
          return 1;
        end
        if (value == route_before[port][group]) begin
          route[port][group] = value;
          route_unsure[port][group] = 0;
          return 1;
        end
        return 0;
      end
      return value == route[port][group];
    endfunction

    function void control_write_start(int port, bit [15:0] value);
      control_before[port] = control[port];
      control[port] = value;
      control_unsure[port] = 1;
    endfunction

    function bit control_read(int port, bit [15:0] value);
      if (control_unsure[port] && value == control_before[port]) control[port] = value;
      if (value != control[port]) return 0;
      control_unsure[port] = 0;
      return 1;
    endfunction

    function route_result_e lookup(int port, int group, output bit [5:0] entry);
      bit [5:0] now = route[port][group];
      bit [5:0] prior = route_before[port][group];
      entry = now;
      if (!route_unsure[port][group] || now == prior) return now[0] ? ROUTE_FORWARD : ROUTE_DROP;
      if (now[0] && prior[0]) begin
        fail($sformatf("bench: port %0d head meets a change between two valid routes of group %0d",
                       port, group));
        return ROUTE_FORWARD;
      end
      if (!now[0] && !prior[0]) return ROUTE_DROP;
      entry = now[0] ? now : prior;
      return ROUTE_EITHER;
    endfunction

    function void push(int port, int vc, flit_t flit, side_t side, longint now, bit generated,
                       longint earliest);
      expect_t item;
      item.flit = flit;
      item.side = side;
      item.channel = open_channel[port][vc];
      item.packet = packet_serial[port][vc];
      item.optional = open_optional[port][vc];
      item.generated = generated;
      item.counted = !item.optional && !generated;
      item.accepted_at = now;
      item.earliest = earliest;
      if (item.counted) occupancy[port][vc]++;
      queue[port][vc].push_back(item);
    endfunction

    function void drop_flit(int port, bit link_bad);
      dropped++;
      if (link_bad) bump(port, COUNT_LINK_CRC, 0);
    endfunction

    function void start_packet(int port, int vc, flit_t flit, side_t side, bit link_bad,
                               longint now);
      body_t body = flit[223:0];
      bit tail = side[SIDE_TAIL];
      bit [5:0] entry;
      route_result_e found = lookup(port, int'(body[5:0]), entry);
      side_t out_side = side;
      packet_serial[port][vc]++;
      open_flits[port][vc] = 1;
      if (found == ROUTE_DROP) begin
        bump(port, COUNT_ROUTE_DROPS, 1);
        drop_flit(port, link_bad);
        state[port][vc] = tail ? FLOW_IDLE : FLOW_DROP;
        return;
      end
      open_optional[port][vc] = (found == ROUTE_EITHER);
      if (found == ROUTE_EITHER) bump(port, COUNT_ROUTE_DROPS, 0);
      open_channel[port][vc] = int'(entry[3:1]);
      open_vc[port][vc] = int'(entry[5:4]);
      running_crc[port][vc] = crc_body(CRC_INIT, packet_crc_input(body, 1, tail));
      out_side[1:0] = entry[5:4];
      if (link_bad) begin
        out_side[SIDE_POISON] = 1'b1;
        bump(port, COUNT_LINK_CRC, !open_optional[port][vc]);
      end
      if (tail && running_crc[port][vc] != body[223:192]) begin
        out_side[SIDE_POISON] = 1'b1;
        bump(port, COUNT_PACKET_CRC, !open_optional[port][vc]);
      end
      push(port, vc, patch_head(flit, entry[5:4]), out_side, now, 0, 0);
      state[port][vc] = tail ? FLOW_IDLE : FLOW_OPEN;
    endfunction

    function void continue_packet(int port, int vc, flit_t flit, side_t side, bit link_bad,
                                  longint now);
      body_t body = flit[223:0];
      bit tail = side[SIDE_TAIL];
      side_t out_side = side;
      bit sure = !open_optional[port][vc];
      running_crc[port][vc] = crc_body(running_crc[port][vc], packet_crc_input(body, 0, tail));
      out_side[1:0] = 2'(open_vc[port][vc]);
      if (link_bad) begin
        out_side[SIDE_POISON] = 1'b1;
        bump(port, COUNT_LINK_CRC, sure);
      end
      if (tail && running_crc[port][vc] != body[223:192]) begin
        out_side[SIDE_POISON] = 1'b1;
        bump(port, COUNT_PACKET_CRC, sure);
      end
      push(port, vc, flit, out_side, now, 0, 0);
      if (tail) state[port][vc] = FLOW_IDLE;
    endfunction

    // A head inside an open packet, or a ninth flit, ends the packet as a poisoned tail
    function void force_tail(int port, int vc, flit_t flit, side_t side, bit link_bad,
                             longint now);
      side_t out_side = side;
      out_side[1:0] = 2'(open_vc[port][vc]);
      out_side[SIDE_HEAD] = 1'b0;
      out_side[SIDE_TAIL] = 1'b1;
      out_side[SIDE_POISON] = 1'b1;
      bump(port, COUNT_FRAMING, 1);
      push(port, vc, flit, out_side, now, 0, 0);
      state[port][vc] = FLOW_IDLE;
    endfunction

    function void generated_tail(int port, int vc, longint now);
      side_t side = '0;
      side[1:0] = 2'(open_vc[port][vc]);
      side[SIDE_TAIL] = 1'b1;
      side[SIDE_POISON] = 1'b1;
      bump(port, COUNT_TIMEOUT_CLOSES, !open_optional[port][vc]);
      push(port, vc, '0, side, now, 1, now + 1);
      generated_tails++;
    endfunction

    // Apply the packet rules to a flit accepted from the link
    function void accept(int port, flit_t flit, side_t side, longint now);
      int vc = int'(side[1:0]);
      bit link_bad = link_crc(flit[223:0]) != flit[255:224];
      bump(port, COUNT_FLITS_IN, 1);
      timer[port][vc] = 0;
      if (side[SIDE_HEAD]) begin
        case (state[port][vc])
          FLOW_OPEN: force_tail(port, vc, flit, side, link_bad, now);
          FLOW_DROP: begin
            bump(port, COUNT_FRAMING, 1);
            drop_flit(port, link_bad);
            state[port][vc] = FLOW_IDLE;
          end
          default: start_packet(port, vc, flit, side, link_bad, now);
        endcase
        return;
      end
      case (state[port][vc])
        FLOW_OPEN: begin
          open_flits[port][vc]++;
          if (open_flits[port][vc] > MAX_FLITS) force_tail(port, vc, flit, side, link_bad, now);
          else continue_packet(port, vc, flit, side, link_bad, now);
        end
        FLOW_DROP: begin
          open_flits[port][vc]++;
          drop_flit(port, link_bad);
          if (open_flits[port][vc] > MAX_FLITS) begin
            bump(port, COUNT_FRAMING, 1);
            state[port][vc] = FLOW_IDLE;
          end else if (side[SIDE_TAIL]) begin
            state[port][vc] = FLOW_IDLE;
          end
        end
        default: begin
          bump(port, COUNT_FRAMING, 1);
          drop_flit(port, link_bad);
        end
      endcase
    endfunction

    // Count one cycle of the idle time-out of a VC
    function void timer_tick(int port, int vc, bit accepted_here, int held, longint now);
      if (state[port][vc] == FLOW_IDLE) begin
        timer[port][vc] = 0;
        return;
      end
      if (accepted_here || held <= 0) timer[port][vc] = 0;
      else timer[port][vc]++;
      if (control[port] != 0 && timer[port][vc] >= int'(control[port])) begin
        timer[port][vc] = 0;
        if (state[port][vc] == FLOW_OPEN) generated_tail(port, vc, now);
        state[port][vc] = FLOW_IDLE;
      end
    endfunction

    function void peer_down(int port, longint now);
      for (int vc = 0; vc < VCS; vc++) begin
        timer[port][vc] = 0;
        if (state[port][vc] == FLOW_OPEN) generated_tail(port, vc, now);
        state[port][vc] = FLOW_IDLE;
      end
    endfunction

    function string describe(expect_t item, flit_t flit, side_t side, int channel);
      int first_bit = -1;
      for (int index = 0; index < 256; index++)
        if (item.flit[index] != flit[index]) begin
          first_bit = index;
          break;
        end
      return $sformatf("expected channel %0d side %h, got channel %0d side %h, first differing flit bit %0d",
                       item.channel, item.side, channel, side, first_bit);
    endfunction

    function int match_head(int port, int vc, int channel, flit_t flit, side_t side);
      int index = 0;
      while (index < queue[port][vc].size()) begin
        expect_t item = queue[port][vc][index];
        int packet = item.packet;
        if (item.side[SIDE_HEAD] && item.channel == channel && item.flit == flit && item.side == side)
          return index;
        if (!item.optional) return -1;
        while (index < queue[port][vc].size() && queue[port][vc][index].packet == packet)
          index++;
      end
      return -1;
    endfunction

    function void finish_delivery(int port, int vc, expect_t item, longint now);
      if (item.counted) occupancy[port][vc]--;
      wait_count[port][vc] = 0;
      last_grant[port][vc] = now - GRANT_TO_COLUMN;
      delivered_port[port]++;
      delivered_at[port] = now;
      if (item.side[SIDE_TAIL]) tails_port[port][vc]++;
      if (item.side[SIDE_HEAD]) begin
        clear_passed(port, item.channel, int'(item.side[1:0]));
        if (latency_on) begin
          int latency = int'(now - item.accepted_at);
          latency_count++;
          if (latency > latency_max) latency_max = latency;
        end
      end
    endfunction

    function void start_head_check(bit [PORTS-1:0] ports, int limit = WAIT_PASS_LIMIT);
      head_check_on = 1;
      head_check_ports = ports;
      pass_limit = limit;
      most_passed = 0;
      most_passed_one = 0;
      pass_failures = 0;
      pass_port_reported = '0;
      for (int port = 0; port < PORTS; port++)
        for (int channel = 0; channel < CHANNELS; channel++)
          for (int vc = 0; vc < VCS; vc++) clear_passed(port, channel, vc);
    endfunction

    function void start_repeat_check(bit [PORTS-1:0] ports);
      repeat_check_on = 1;
      repeat_ports = ports;
      most_repeats = 0;
      repeat_failures = 0;
      for (int port = 0; port < PORTS; port++)
        for (int channel = 0; channel < CHANNELS; channel++) clear_repeats(port, channel);
    endfunction

    function void clear_repeats(int port, int channel);
      for (int other = 0; other < PORTS; other++) repeats[port][channel][other] = 0;
      repeat_reported[port][channel] = 0;
    endfunction

    // Count the grants of other tiles on a channel while a watched tile has a
    // head there that could have been requested for a free output VC. A grant
    // on the output VC of any such head is left to count_passed_heads, because
    // a free output VC is shown to the oldest waiting tile alone among those
    // that wait for it.
    function void count_repeats(int winner, int channel, int output_vc, longint now);
      longint grant = now - GRANT_TO_COLUMN;
      if (!repeat_check_on) return;
      clear_repeats(winner, channel);
      for (int port = 0; port < PORTS; port++) begin
        bit waiting = 0;
        bit same_vc = 0;
        if (port == winner || !repeat_ports[port]) continue;
        for (int vc = 0; vc < VCS; vc++) begin
          expect_t item;
          longint eligible;
          if (queue[port][vc].size() == 0) continue;
          item = queue[port][vc][0];
          if (!item.side[SIDE_HEAD] || item.optional || item.channel != channel
              || owner_port[channel][int'(item.side[1:0])] >= 0) continue;
          eligible = item.accepted_at + 4;
          if (last_grant[port][vc] + 1 > eligible) eligible = last_grant[port][vc] + 1;
          if (eligible > grant) continue;
          waiting = 1;
          if (int'(item.side[1:0]) == output_vc) same_vc = 1;
        end
        if (!waiting || same_vc) continue;
        repeats[port][channel][winner]++;
        if (repeats[port][channel][winner] > most_repeats) most_repeats = repeats[port][channel][winner];
        if (repeats[port][channel][winner] > REPEAT_LIMIT && !repeat_reported[port][channel]) begin
          repeat_reported[port][channel] = 1;
          repeat_failures++;
          fail($sformatf("port %0d waits with a head on column %0d while port %0d is granted %0d times on other output VCs, last in cycle %0d",
                         port, channel, winner, repeats[port][channel][winner], grant));
        end
      end
    endfunction

    function void start_order_check(int slack);
      order_check_on = 1;
      order_slack = slack;
      order_checks = 0;
      order_failures = 0;
    endfunction

    // First cycle in which a waiting head could have been requested
    function longint head_eligible(int port, int vc, expect_t item);
      longint eligible = item.accepted_at + 4;
      if (last_grant[port][vc] + 1 > eligible) eligible = last_grant[port][vc] + 1;
      return eligible;
    endfunction

    // Check that an output VC serves waiting tiles in order
    // A tile that is not waiting sees the free output VC and asks, so a head asks
    // at latest one cycle after it could first be requested, and joins the
    // waiting set if it is refused. A head that could be requested order_slack
    // cycles or more before the granted head must therefore leave first, as
    // long as credits return at once and the tile has one VC on the channel.
    function void check_order(int winner, int winner_vc, int index, int channel, int output_vc, longint now);
      longint grant = now - GRANT_TO_COLUMN;
      longint granted_from;
      if (!order_check_on) return;
      granted_from = head_eligible(winner, winner_vc, queue[winner][winner_vc][index]);
      for (int port = 0; port < PORTS; port++) begin
        if (port == winner) continue;
        for (int vc = 0; vc < VCS; vc++) begin
          expect_t item;
          longint eligible;
          if (queue[port][vc].size() == 0) continue;
          item = queue[port][vc][0];
          if (!item.side[SIDE_HEAD] || item.optional || item.channel != channel
              || int'(item.side[1:0]) != output_vc) continue;
          eligible = head_eligible(port, vc, item);
          if (eligible > grant) continue;
          order_checks++;
          if (eligible + order_slack <= granted_from) begin
            order_failures++;
            if (order_failures <= 4)
              fail($sformatf("column %0d VC %0d: port %0d's head, requestable from cycle %0d, is granted in cycle %0d before port %0d's, requestable from cycle %0d",
                             channel, output_vc, winner, granted_from, grant, port, eligible));
          end
        end
      end
    endfunction

    function void clear_passed(int port, int channel, int output_vc);
      for (int other = 0; other < PORTS; other++) heads_passed[port][channel][output_vc][other] = 0;
      heads_passed_total[port][channel][output_vc] = 0;
      pass_reported[port][channel][output_vc] = 0;
    endfunction

    // Count the heads of other tiles granted an output VC while a tile has a
    // head waiting for it. A tile waits from the first cycle in which one of
    // its heads for that output VC could have been requested until a head of
    // it is granted there.
    function void count_passed_heads(int winner, int channel, int output_vc, longint now);
      longint grant = now - GRANT_TO_COLUMN;
      if (!head_check_on) return;
      for (int port = 0; port < PORTS; port++) begin
        bit waiting = 0;
        longint since = grant;
        if (port == winner || !head_check_ports[port]) continue;
        for (int vc = 0; vc < VCS; vc++) begin
          expect_t item;
          longint eligible;
          if (queue[port][vc].size() == 0) continue;
          item = queue[port][vc][0];
          if (!item.side[SIDE_HEAD] || item.optional || item.channel != channel
              || int'(item.side[1:0]) != output_vc) continue;
          eligible = item.accepted_at + 4;
          if (last_grant[port][vc] + 1 > eligible) eligible = last_grant[port][vc] + 1;
          if (eligible < grant) waiting = 1;
          if (eligible < since) since = eligible;
        end
        if (!waiting) continue;
        heads_passed[port][channel][output_vc][winner]++;
        heads_passed_total[port][channel][output_vc]++;
        if (heads_passed_total[port][channel][output_vc] > most_passed)
          most_passed = heads_passed_total[port][channel][output_vc];
        if (heads_passed[port][channel][output_vc][winner] > most_passed_one)
          most_passed_one = heads_passed[port][channel][output_vc][winner];
        if (heads_passed[port][channel][output_vc][winner] > pass_limit
            && !pass_reported[port][channel][output_vc]) begin
          pass_reported[port][channel][output_vc] = 1;
          pass_failures++;

          // Report only the first wait over the limit of each tile, so that a
          // phase that fails on every wait leaves the error limit to later phases
          if (!pass_port_reported[port]) begin
            pass_port_reported[port] = 1;
            fail($sformatf("port %0d waits for column %0d VC %0d from cycle %0d while port %0d wins it %0d times, last in cycle %0d",
                           port, channel, output_vc, since, winner,
                           heads_passed[port][channel][output_vc][winner], grant));
          end
        end
      end
    endfunction

    // Check a flit on the column pins
    function void deliver(int channel, flit_t flit, side_t side, longint now);
      int output_vc = int'(side[1:0]);
      int port = owner_port[channel][output_vc];
      int vc = owner_vc[channel][output_vc];
      expect_t item;
      int index = -1;
      delivered_channel[channel]++;
      if (side[SIDE_TAIL] && side[SIDE_POISON]) poisoned_tails++;
      if (port >= 0) begin
        if (queue[port][vc].size() == 0) begin
          fail($sformatf("column %0d VC %0d: flit after the last expected one of port %0d VC %0d",
                         channel, output_vc, port, vc));
          return;
        end
        count_repeats(port, channel, output_vc, now);
        item = queue[port][vc].pop_front();
        if (item.channel != channel || item.flit != flit || item.side != side)
          fail($sformatf("column %0d: port %0d VC %0d packet %0d: %s", channel, port, vc,
                         item.packet, describe(item, flit, side, channel)));
        if (now < item.earliest)
          fail($sformatf("column %0d: port %0d VC %0d generated tail at cycle %0d, before the time-out at %0d",
              channel, port, vc, now, item.earliest));
        finish_delivery(port, vc, item, now);
        if (side[SIDE_TAIL]) begin
          owner_port[channel][output_vc] = -1;
          owner_vc[channel][output_vc] = -1;
        end
        return;
      end
      if (!side[SIDE_HEAD]) begin
        fail($sformatf("column %0d VC %0d: side %h outside a packet", channel, output_vc, side));
        return;
      end
      for (int flow = 0; flow < PORTS * VCS && index < 0; flow++) begin
        index = match_head(flow / VCS, flow % VCS, channel, flit, side);
        port = flow / VCS;
        vc = flow % VCS;
      end
      if (index < 0) begin
        fail($sformatf("column %0d: head side %h matches no expected flit", channel, side));
        for (port = 0; port < PORTS; port++)
          for (vc = 0; vc < VCS; vc++)
            if (queue[port][vc].size() > 0 && queue[port][vc][0].channel == channel)
              $display("  port %0d VC %0d next: %s", port, vc,
                       describe(queue[port][vc][0], flit, side, channel));
        return;
      end
      check_order(port, vc, index, channel, output_vc, now);
      count_passed_heads(port, channel, output_vc, now);
      count_repeats(port, channel, output_vc, now);
      for (int skip = 0; skip < index; skip++) void'(queue[port][vc].pop_front());
      item = queue[port][vc].pop_front();
      if (item.optional)
        for (int later = 0; later < queue[port][vc].size(); later++)
          if (queue[port][vc][later].packet == item.packet) queue[port][vc][later].optional = 0;
      finish_delivery(port, vc, item, now);
      if (!side[SIDE_TAIL]) begin
        owner_port[channel][output_vc] = port;
        owner_vc[channel][output_vc] = vc;
      end
    endfunction

    // Count the cycles in which a flit could be granted and is not. Grants show on
    // the column pins three cycles late, so each cycle is judged three cycles back.
    function void fairness_tick(longint now, bit [CHANNELS-1:0][VCS-1:0] credit_ok);
      longint moment = now - GRANT_TO_COLUMN;
      if (!wait_check_on) return;
      for (int port = 0; port < PORTS; port++)
        for (int vc = 0; vc < VCS; vc++) begin
          expect_t item;
          longint eligible;
          int channel;
          int output_vc;
          bit ready;
          if (queue[port][vc].size() == 0) continue;
          item = queue[port][vc][0];
          if (item.optional || item.generated || (wait_bodies_only && item.side[SIDE_HEAD])) continue;
          eligible = item.accepted_at + 4;
          if (last_grant[port][vc] + 1 > eligible) eligible = last_grant[port][vc] + 1;
          if (moment < eligible) continue;
          channel = item.channel;
          output_vc = int'(item.side[1:0]);
          if (item.side[SIDE_HEAD]) ready = owner_port[channel][output_vc] < 0;
          else ready = owner_port[channel][output_vc] == port && owner_vc[channel][output_vc] == vc;
          if (!ready || !credit_ok[channel][output_vc]) continue;
          wait_count[port][vc]++;
          if (wait_count[port][vc] > longest_wait) longest_wait = wait_count[port][vc];
          if (wait_count[port][vc] > wait_limit && !wait_reported[port][vc]) begin
            wait_reported[port][vc] = 1;
            fail($sformatf("port %0d VC %0d ready for column %0d VC %0d for %0d cycles without a grant",
                           port, vc, channel, output_vc, wait_count[port][vc]));
          end
        end
    endfunction

    function int pending_flits();
      int total = 0;
      for (int port = 0; port < PORTS; port++)
        for (int vc = 0; vc < VCS; vc++)
          for (int index = 0; index < queue[port][vc].size(); index++)
            if (!queue[port][vc][index].optional) total++;
      return total;
    endfunction

    // Forget packets that may have been dropped and never came
    function void prune_optional();
      for (int port = 0; port < PORTS; port++)
        for (int vc = 0; vc < VCS; vc++) begin
          expect_t kept [$];
          for (int index = 0; index < queue[port][vc].size(); index++)
            if (!queue[port][vc][index].optional) kept.push_back(queue[port][vc][index]);
          queue[port][vc] = kept;
        end
    endfunction

    function bit [VCS-1:0] open_bits(int port);
      bit [VCS-1:0] bits;
      for (int vc = 0; vc < VCS; vc++) bits[vc] = state[port][vc] != FLOW_IDLE;
      return bits;
    endfunction

    function bit all_idle(int port);
      for (int vc = 0; vc < VCS; vc++) if (state[port][vc] != FLOW_IDLE) return 0;
      return 1;
    endfunction

    function void report_pending();
      for (int port = 0; port < PORTS; port++)
        for (int vc = 0; vc < VCS; vc++)
          if (queue[port][vc].size() > 0)
            $display("  port %0d VC %0d: %0d flits expected, next on column %0d side %h",
                     port, vc, queue[port][vc].size(), queue[port][vc][0].channel,
                     queue[port][vc][0].side);
    endfunction
  endclass

endpackage
