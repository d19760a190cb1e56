// Packet CRC counter checks for formal proofs

module spp_tile_regs_formal (
  input  logic        clk,
  input  logic        rst,
  input  logic        write,
  input  logic        counter_hit,
  input  logic        count_event,
  input  logic        flit_in_t3,
  input  logic [31:0] access_data,
  input  logic [31:0] value
);

  logic        started = 1'b0;
  logic [31:0] next_value;
  logic [31:0] open_value;

  // Mark the first edge
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Form the value that the counter loads at an open gate
  // From release 1.3 the packet CRC counter holds at all ones.
  always_comb begin
    if (rst) begin
      next_value = '0;
    end else if (write && counter_hit) begin
      next_value = access_data;
    end else if (count_event && value != '1) begin
      next_value = value + 32'd1;
    end else begin
      next_value = value;
    end
  end

  // Check that a closed gate drops no change
  always_comb begin
    if (started && !rst && !(write && counter_hit) && !flit_in_t3) begin
      assert (next_value == value);
    end
  end

  // Reach a counted packet CRC error
  always_comb begin
    if (started && !rst && !(write && counter_hit)) begin
      cover (count_event);
    end
  end

  // Follow the counter with its gate held open
  always_ff @(posedge clk) begin
    open_value <= next_value;
  end

  always_comb begin
    if (started) begin
      assert (open_value == value);
    end
  end

endmodule

bind spp_tile_regs spp_tile_regs_formal u_formal (
  .clk         (clk),
  .rst         (rst),
  .write       (write),
  .counter_hit (counter_hit[1]),
  .count_event (count_event[1]),
  .flit_in_t3  (flit_in_t3),
  .access_data (access_data),
  .value       (g_counter[1].value)
);
