// Link partner model
`timescale 1ns/1ps

package spp_link_pkg;

  import spp_bench_pkg::*;

  typedef struct {
    flit_t flit;
    side_t side;
    bit no_credit;
    bit hold_after;
  } link_flit_t;

  typedef link_flit_t packet_t [$];

  class LinkPartner;
    int port;
    Rng rng;

    int credits [VCS];
    int incoming [VCS];
    int recent [VCS][TIMER_CREDIT_AGE];
    int aged [VCS];
    link_flit_t pending [VCS][$];
    int reset_left;
    bit lnk_up_seen;

    // Traffic settings
    bit generate_on;
    int groups [VCS][$];
    bit [VCS-1:0] vc_mask;
    bit vc_round_robin;
    int length_min;
    int length_max;
    int stall_percent;
    bit stall_at_heads;
    int link_error_percent;
    int packet_error_percent;
    int poison_percent;
    int invalid_group;
    int invalid_percent;
    bit hold [VCS];
    bit register_credit;

    // Pins for the coming cycle
    bit valid;
    link_flit_t current;
    int current_vc;
    bit peer_up;

    // Results of the last edge
    bit accepted;
    bit no_credit_drop;
    bit peer_fell;
    bit peer_up_last;
    int peer_low_cycles;

    longint sent;
    longint pulses;
    int last_vc;
    longint first_credit [VCS];
    longint first_accept;
    int first_accept_vc;

    function new(int port_index, longint seed);
      port = port_index;
      rng = new(seed, 100 + port_index);
      for (int vc = 0; vc < VCS; vc++) begin
        credits[vc] = 0;
        hold[vc] = 0;
        incoming[vc] = 0;
        aged[vc] = 0;
        for (int age = 0; age < TIMER_CREDIT_AGE; age++) recent[vc][age] = 0;
      end
      register_credit = 0;
      reset_left = 0;
      lnk_up_seen = 0;
      generate_on = 0;
      vc_mask = '1;
      vc_round_robin = 0;
      length_min = 1;
      length_max = MAX_FLITS;
      stall_percent = 0;
      stall_at_heads = 0;
      link_error_percent = 0;
      packet_error_percent = 0;
      poison_percent = 0;
      invalid_group = -1;
      invalid_percent = 0;
      valid = 0;
      current = '{default: '0};
      current_vc = 0;
      peer_up = 1;
      peer_up_last = 1;
      accepted = 0;
      no_credit_drop = 0;
      peer_fell = 0;
      sent = 0;
      pulses = 0;
      last_vc = 0;
      watch_first();
    endfunction

    // Note the first credit of each VC and the first accepted flit from now on
    function void watch_first();
      for (int vc = 0; vc < VCS; vc++) first_credit[vc] = -1;
      first_accept = -1;
      first_accept_vc = 0;
    endfunction

    // Build a packet with correct link and end-to-end CRCs
    function packet_t make_packet(int vc, int group, int length);
      packet_t packet;
      bit [31:0] running = CRC_INIT;
      for (int index = 0; index < length; index++) begin
        link_flit_t item;
        body_t body = rng.body();
        side_t side = 16'(rng.next()) & 16'hFFE0;
        bit head = (index == 0);
        bit tail = (index == length - 1);
        if (head) body[5:0] = 6'(group);
        running = crc_body(running, packet_crc_input(body, head, tail));
        if (tail) body[223:192] = running;
        side[1:0] = 2'(vc);
        side[SIDE_HEAD] = head;
        side[SIDE_TAIL] = tail;
        item.flit = {link_crc(body), body};
        item.side = side;
        item.no_credit = 0;
        item.hold_after = 0;
        packet.push_back(item);
      end
      return packet;
    endfunction

    function void corrupt_link_crc(ref link_flit_t item);
      int index = 224 + rng.below(32);
      item.flit[index] = !item.flit[index];
    endfunction

    function void corrupt_packet_crc(ref packet_t packet);
      int last = packet.size() - 1;
      int index = 192 + rng.below(32);
      packet[last].flit[index] = !packet[last].flit[index];
      packet[last].flit[255:224] = link_crc(packet[last].flit[223:0]);
    endfunction

    function void send_packet(int vc, packet_t packet);
      foreach (packet[index]) pending[vc].push_back(packet[index]);
    endfunction

    function packet_t random_packet(int vc);
      packet_t packet;
      int group;
      int length = rng.range(length_min, length_max);
      if (invalid_group >= 0 && rng.chance(invalid_percent)) group = invalid_group;
      else group = groups[vc][rng.below(groups[vc].size())];
      packet = make_packet(vc, group, length);
      if (group != invalid_group) begin
        int damaged = rng.below(length);
        if (rng.chance(link_error_percent)) corrupt_link_crc(packet[damaged]);
        if (rng.chance(packet_error_percent)) corrupt_packet_crc(packet);
        damaged = rng.below(length);
        if (rng.chance(poison_percent)) packet[damaged].side[SIDE_POISON] = 1'b1;
      end
      return packet;
    endfunction

    // Drop the rest of a packet that was cut short
    function void abandon(int vc);
      while (pending[vc].size() > 0 && !pending[vc][0].side[SIDE_HEAD])
        void'(pending[vc].pop_front());
    endfunction

    function void clear();
      for (int vc = 0; vc < VCS; vc++) pending[vc].delete();
    endfunction

    function void peer_reset(int cycles);
      reset_left = cycles;
      clear();
    endfunction

    // Credits received, whether usable yet or still in the partner's register
    function int holding(int vc);
      return credits[vc] + incoming[vc];
    endfunction

    function bit quiet();
      for (int vc = 0; vc < VCS; vc++)
        if (pending[vc].size() > 0) return 0;
      return !valid;
    endfunction

    // Take the edge: acceptance of the flit on the pins, credit pulses, lnk_up
    function void sample(bit lnk_up, bit [VCS-1:0] credit);
      accepted = valid && lnk_up && peer_up && !current.no_credit;
      no_credit_drop = valid && lnk_up && peer_up && current.no_credit;
      peer_fell = peer_up_last && !peer_up;
      peer_up_last = peer_up;
      peer_low_cycles = peer_up ? 0 : peer_low_cycles + 1;
      if (accepted && first_accept < 0) begin
        first_accept = cycle;
        first_accept_vc = current_vc;
      end
      // Take the pulses registered at the last edge into use
      for (int vc = 0; vc < VCS; vc++) begin
        credits[vc] += incoming[vc];
        incoming[vc] = 0;
        for (int age = TIMER_CREDIT_AGE - 1; age > 0; age--) recent[vc][age] = recent[vc][age - 1];
        recent[vc][0] = 0;
      end
      for (int vc = 0; vc < VCS; vc++) begin
        if (!credit[vc]) continue;
        pulses++;
        // The registered pulse may still come in the cycle of the peer's fall and the next, and is ignored
        if (lnk_up && !peer_up && peer_low_cycles <= 2) begin
          continue;
        end
        if (!lnk_up || !peer_up) begin
          fail($sformatf("port %0d: credit pulse on VC %0d while lnk_up=%0b lnk_peer_up=%0b",
                         port, vc, lnk_up, peer_up));
        end else begin
          if (register_credit) incoming[vc]++;
          else credits[vc]++;
          recent[vc][0]++;
          if (first_credit[vc] < 0) first_credit[vc] = cycle;
          if (holding(vc) > SKID_DEPTH)
            fail($sformatf("port %0d: partner holds %0d credits on VC %0d", port, holding(vc), vc));
        end
      end
      if (!lnk_up || !peer_up) begin
        for (int vc = 0; vc < VCS; vc++) begin
          credits[vc] = 0;
          incoming[vc] = 0;
          for (int age = 0; age < TIMER_CREDIT_AGE; age++) recent[vc][age] = 0;
        end
      end
      if (!lnk_up && lnk_up_seen) begin
        for (int vc = 0; vc < VCS; vc++) abandon(vc);
      end
      lnk_up_seen = lnk_up;
    endfunction

    function void refill();
      if (!generate_on) return;
      for (int vc = 0; vc < VCS; vc++)
        if (vc_mask[vc] && pending[vc].size() == 0 && groups[vc].size() > 0)
          send_packet(vc, random_packet(vc));
    endfunction

    function bit can_send(int vc);
      while (pending[vc].size() > 0 && pending[vc][0].no_credit && credits[vc] > 0)
        void'(pending[vc].pop_front());
      if (hold[vc] || pending[vc].size() == 0) return 0;
      if (pending[vc][0].no_credit) return credits[vc] == 0;
      return credits[vc] > 0;
    endfunction

    // Tell whether a VC has sent part of a packet
    function bit mid_packet();
      for (int vc = 0; vc < VCS; vc++)
        if (vc_mask[vc] && pending[vc].size() > 0 && !pending[vc][0].side[SIDE_HEAD]) return 1;
      return 0;
    endfunction

    // Choose the flit for the next cycle
    // With stall_at_heads a stall falls only between packets.
    function void drive();
      int choices [$];
      int vc;
      valid = 0;
      for (int index = 0; index < VCS; index++) begin
        aged[index] = holding(index);
        for (int age = 0; age < TIMER_CREDIT_AGE - 1; age++) aged[index] -= recent[index][age];
        if (aged[index] < 0) aged[index] = 0;
      end
      if (reset_left > 0) begin
        peer_up = 0;
        reset_left--;
        return;
      end
      peer_up = 1;
      if (!lnk_up_seen || !peer_up_last) return;
      refill();
      if (stall_percent > 0 && !(stall_at_heads && mid_packet()) && rng.chance(stall_percent)) return;
      for (int index = 0; index < VCS; index++) begin
        int candidate = vc_round_robin ? (last_vc + 1 + index) % VCS : index;
        if (can_send(candidate)) choices.push_back(candidate);
      end
      if (choices.size() == 0) return;
      vc = vc_round_robin ? choices[0] : choices[rng.below(choices.size())];
      last_vc = vc;
      current = pending[vc].pop_front();
      current_vc = vc;
      valid = 1;
      if (!current.no_credit) credits[vc]--;
      if (current.hold_after) hold[vc] = 1;
      sent++;
    endfunction
  endclass

endpackage
