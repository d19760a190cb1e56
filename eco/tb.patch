--- a/tb/spp_score_pkg.sv
+++ b/tb/spp_score_pkg.sv
@@ -150,6 +150,19 @@
       if (sure) count_low[port][index]++;
     endfunction
 
+    // Counts run on from the last write without a limit here, and the register's rule is applied when a
+    // value is compared: the error counters hold at all ones and FLITS_IN wraps.
+    function bit [31:0] counter_value(int index, longint count);
+      if (index != COUNT_FLITS_IN && count > longint'(32'hFFFF_FFFF)) return 32'hFFFF_FFFF;
+      return 32'(count);
+    endfunction
+
+    // Compare modulo 2^32, so that a range across the wrap of FLITS_IN holds
+    function bit counter_in_range(int index, longint low, longint high, bit [31:0] value);
+      bit [31:0] first = counter_value(index, low);
+      return value - first <= counter_value(index, high) - first;
+    endfunction
+
     // Hold a route entry uncertain from its write request until the answer
     function void route_write_start(int port, int group, bit [5:0] value);
       route_before[port][group] = route[port][group];
--- a/tb/spp_tb.sv
+++ b/tb/spp_tb.sv
@@ -380,9 +380,9 @@
     end else if (address < REG_STATUS) begin
       int index = address - REG_COUNTER_BASE;
       longint high = board.count_high[node][index];
-      if (longint'(value) < low || longint'(value) > high)
+      if (!board.counter_in_range(index, low, high, value))
         fail($sformatf("tile %0d %s reads %0d, expected %0d to %0d", node, counter_name(index),
-                       value, low, high));
+                       value, board.counter_value(index, low), board.counter_value(index, high)));
     end else begin
       bit [7:0] status_bits = {3'(node), partner[node].peer_up, 4'h0};
       if (value[7:4] != status_bits[7:4])
@@ -580,9 +580,10 @@
   endtask
 
   // Check that every port sent its first flit in the cycle after its first credit
-  task automatic check_first_flits(string what, int limit = 200);
+  task automatic check_first_flits(string what, int limit = 200, bit [PORTS-1:0] ports = '1);
     int waited = 0;
     for (int port = 0; port < PORTS; port++) begin
+      if (!ports[port]) continue;
       while (partner[port].first_accept < 0 && waited < limit) begin
         @(posedge core_clk);
         waited++;
@@ -1982,6 +1983,193 @@
     end
   endtask
 
+  // Saturating counters
+
+  // Queue single-flit packets on a VC, each of which counts once on an error counter
+  function automatic void queue_errors(int port, int vc, int index, int group, int count);
+    localparam int INVALID_GROUP = 63;
+    repeat (count) begin
+      packet_t packet = partner[port].make_packet(vc, index == COUNT_ROUTE_DROPS ? INVALID_GROUP : group, 1);
+      link_flit_t item = packet[0];
+      case (index)
+        COUNT_LINK_CRC: partner[port].corrupt_link_crc(item);
+        COUNT_PACKET_CRC: partner[port].corrupt_packet_crc(packet);
+        COUNT_FRAMING: item.side[SIDE_HEAD] = 1'b0;
+        default: ;
+      endcase
+      if (index != COUNT_PACKET_CRC) packet[0] = item;
+      partner[port].send_packet(vc, packet);
+    end
+  endfunction
+
+  // Count an error counter up on VC 3 while the other VCs carry traffic. A
+  // time-out close needs a head alone on the VC and the idle time-out.
+  task automatic count_errors(int port, int group, int index, int count);
+    localparam int EVENT_VC = 3;
+    if (index == COUNT_TIMEOUT_CLOSES) begin
+      repeat (count) begin
+        longint closes = board.count_high[port][index];
+        packet_t packet = partner[port].make_packet(EVENT_VC, group, 2);
+        partner[port].send_packet(EVENT_VC, '{packet[0]});
+        while (board.count_high[port][index] == closes) @(posedge core_clk);
+      end
+    end else begin
+      queue_errors(port, EVENT_VC, index, group, count);
+      while (partner[port].pending[EVENT_VC].size() > 0) @(posedge core_clk);
+    end
+    wait_cycles(20);
+  endtask
+
+  // Write a saturated counter while it counts in every cycle, so that the
+  // write meets a count. Each VC of the port sends errors alone.
+  task automatic write_in_stream(int port, int channel, int index);
+    localparam int STREAM_FLITS = 100;
+    bit [15:0] address = REG_COUNTER_BASE + 16'(index);
+    bit [31:0] value = 32'(rng.below(1000));
+    longint counts;
+    longint cycles;
+
+    partner[port].generate_on = 0;
+    while (!partner[port].quiet()) @(posedge core_clk);
+    write(port, address, 32'hFFFF_FFFF);
+    for (int vc = 0; vc < VCS; vc++) queue_errors(port, vc, index, channel + 8 * (vc % 2), STREAM_FLITS);
+    wait_cycles(20);
+
+    // Check that the link gave an error in every cycle of the access. FLITS_IN counts them, because the
+    // write reloads the error count.
+    counts = board.count_high[port][COUNT_FLITS_IN];
+    cycles = cycle;
+    write(port, address, value);
+    counts = board.count_high[port][COUNT_FLITS_IN] - counts;
+    cycles = cycle - cycles;
+    if (counts != cycles)
+      fail($sformatf("tile %0d %s: %0d errors in the %0d cycles of the write", port, counter_name(index),
+                     counts, cycles));
+    while (!partner[port].quiet()) @(posedge core_clk);
+    wait_cycles(20);
+    reg_read(port, address, 1'b1);
+    progress($sformatf("tile %0d %s: write of %0d met a count in each of %0d cycles, reads %0d", port,
+                       counter_name(index), value, cycles, last_read));
+    partner[port].generate_on = 1;
+  endtask
+
+  // Reset the ring alone in mid-traffic with the error counters of tiles 0 to 4 at all ones
+  // Tile 0 counts two more errors while the ring is in reset, and its counter takes the first access after it.
+  task automatic ring_reset_saturated(int group);
+    ring_reset_assert();
+    count_errors(0, group, COUNT_LINK_CRC, 2);
+    ring_reset_release(4);
+    reg_read(0, REG_COUNTER_BASE + COUNT_LINK_CRC, 1'b1);
+    progress($sformatf("tile 0 LINK_CRC_ERRORS reads %0d in the first access after a ring reset", last_read));
+    for (int tile = 1; tile < COUNT_FLITS_IN; tile++) reg_read(tile, REG_COUNTER_BASE + 16'(tile), 1'b1);
+    progress("phase ring reset with saturated counters done");
+  endtask
+
+  // Reset the core domain in mid-traffic with the error counters of tiles 0 to 4 at all ones
+  // The partners of those tiles send nothing from the reset on, so that every counter of theirs must read 0.
+  // Tiles 5 to 7 send across the reset.
+  task automatic core_reset_saturated(port_map_t map);
+    localparam bit [PORTS-1:0] QUIET = 8'h1F;
+    fork
+      core_reset_pulse(100);
+      begin
+        wait (lnk_up === '0);
+        for (int port = 0; port < PORTS; port++) begin
+          partner[port].watch_first();
+          if (QUIET[port]) begin
+            partner[port].generate_on = 0;
+            partner[port].clear();
+          end
+        end
+      end
+    join
+    wait (lnk_up === '1);
+    reg_read(0, REG_COUNTER_BASE + COUNT_LINK_CRC, 1'b1, ANSWER_MAPPED_OR_RESET);
+    if (ring.answer[61:60] == RING_DONE)
+      progress($sformatf("tile 0 LINK_CRC_ERRORS reads %0d in the first access after the core reset", last_read));
+    else
+      progress($sformatf("first access after the core reset answered status %0d", ring.answer[61:60]));
+    check_first_flits("core reset with saturated counters", 200, ~QUIET);
+    for (int tile = 0; tile < COUNT_FLITS_IN; tile++) check_counters(tile);
+
+    // Restore the routes and the traffic of the quiet tiles
+    write_routes(map, 2);
+    permutation_traffic(map, 2, 4'b0111);
+    wait_cycles(200);
+    progress("phase core reset with saturated counters done");
+  endtask
+
+  // Each error counter on the tile of its own number, FLITS_IN on tile 5
+  // The errors run goes on into this one without a new bring-up, so that the bench keeps its twelve runs.
+  task automatic run_saturation(bit after_errors = 1'b0);
+    localparam int TIMEOUT = 64;
+    port_map_t map = random_permutation();
+
+    if (!after_errors) bring_up();
+    write_routes(map, 2);
+    for (int tile = 0; tile < PORTS; tile++) write(tile, REG_CONTROL, TIMEOUT);
+    progress("routes and time-out written");
+    permutation_traffic(map, 2, 4'b0111);
+    wait_cycles(100);
+
+    for (int index = 0; index < COUNT_FLITS_IN; index++) begin
+      int tile = index;
+      bit [15:0] address = REG_COUNTER_BASE + 16'(index);
+      bit [31:0] value = 32'(rng.below(1000));
+
+      // Count through all ones and hold there
+      write(tile, address, 32'hFFFF_FFFE);
+      reg_read(tile, address, 1'b1);
+      count_errors(tile, map[tile] + 8, index, 1);
+      reg_read(tile, address, 1'b1);
+      count_errors(tile, map[tile] + 8, index, 3);
+      reg_read(tile, address, 1'b1);
+      progress($sformatf("tile %0d %s reads %0d after four errors from all ones less one", tile,
+                         counter_name(index), last_read));
+
+      // Write at saturation and count on from the written value
+      write(tile, address, value);
+      count_errors(tile, map[tile] + 8, index, 2);
+      reg_read(tile, address, 1'b1);
+      progress($sformatf("tile %0d %s counts on from %0d to %0d", tile, counter_name(index), value,
+                         last_read));
+
+      if (index != COUNT_TIMEOUT_CLOSES) write_in_stream(tile, map[tile], index);
+    end
+
+    // Wrap FLITS_IN with one flit
+    begin
+      int tile = COUNT_FLITS_IN;
+      bit [15:0] address = REG_COUNTER_BASE + COUNT_FLITS_IN;
+      partner[tile].generate_on = 0;
+      while (!partner[tile].quiet()) @(posedge core_clk);
+      wait_cycles(20);
+      write(tile, address, 32'hFFFF_FFFF);
+      reg_read(tile, address, 1'b1);
+      partner[tile].send_packet(0, partner[tile].make_packet(0, map[tile], 1));
+      wait_cycles(20);
+      reg_read(tile, address, 1'b1);
+      progress($sformatf("tile %0d FLITS_IN wraps to %0d", tile, last_read));
+      partner[tile].generate_on = 1;
+      wait_cycles(200);
+      reg_read(tile, address, 1'b1);
+    end
+
+    // Saturate the error counters of tiles 0 to 4 again and reset each domain alone
+    for (int tile = 0; tile < COUNT_FLITS_IN; tile++) begin
+      write(tile, REG_COUNTER_BASE + 16'(tile), 32'hFFFF_FFFE);
+      count_errors(tile, map[tile] + 8, tile, 2);
+      reg_read(tile, REG_COUNTER_BASE + 16'(tile), 1'b1);
+    end
+    progress("error counters of tiles 0 to 4 at all ones");
+    ring_reset_saturated(map[0] + 8);
+    core_reset_saturated(map);
+
+    stop_traffic();
+    drain("saturation");
+    for (int tile = 0; tile < PORTS; tile++) check_counters(tile);
+  endtask
+
   initial begin
     // Hold the design's checks until the first reset
     // Gate-level runs start every register at a random value, and the tiles see their reset only after
@@ -2012,7 +2200,10 @@
       "idle": run_idle();
       "single_vc": run_single_vc();
       "contention": run_contention();
-      "errors": run_errors();
+      "errors": begin
+        run_errors();
+        run_saturation(1'b1);
+      end
       "starve": run_starve();
       "ring": run_ring();
       "core_reset": run_core_reset();
@@ -2020,6 +2211,7 @@
       "link_down": run_link_down();
       "allocation": run_allocation();
       "test_mode": run_test_mode();
+      "saturation": run_saturation();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
