// Tile start-up and invariants for formal proofs

module spp_tile_formal (
  input  logic clk,
  input  logic core_rst,
  input  logic t2_compare,
  input  logic flit_in_t3
);

  logic started = 1'b0;

  // Hold core reset up to the first core edge
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (core_rst);
    end
  end

  // Check that a packet compare comes only with a flit in T3
  // The register block's assertion is sampled only at clock edges, so k-induction needs this as a state invariant.
  always_comb begin
    if (started) begin
      assert (!t2_compare || flit_in_t3);
    end
  end

endmodule

bind spp_tile spp_tile_formal u_formal (
  .clk        (clk),
  .core_rst   (core_rst),
  .t2_compare (u_front.u_framing.t2_compare),
  .flit_in_t3 (u_regs.flit_in_t3)
);
