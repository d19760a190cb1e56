// Link credits of one VC

module spp_tile_credit #(
  parameter int DEPTH = 7
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       lnk_up,
  input  logic                       peer_up,
  input  logic                       accept,
  input  logic                       write,
  input  logic                       drop,
  input  logic                       grant,
  input  logic [$clog2(DEPTH+1)-1:0] count,
  output logic                       credit,
  output logic                       credit_usable,
  output logic                       credit_aged
);

  localparam int CW = $clog2(DEPTH + 1);

  logic [CW-1:0] held;
  logic [CW-1:0] in_flight;
  logic [CW+1:0] committed;
  logic          send;
  logic          credit_before;
  logic          credit_older;
  logic          peer_up_before;
  logic          late;

  // Count a pulse that met a one-cycle fall of the peer
  // The pulse leaves in the cycle after the fall, when held has just been cleared, and the partner counts it if it is
  // up again in that cycle. The registered up signal shows this one cycle later, so the pulse is added then.
  assign late = credit_before & peer_up & ~peer_up_before;

  // Sum the credits held, the flits in T1 to T3 and the buffered flits
  // A flit in the T0 register counts as held until the credit check accepts it, so both counts move at one edge.
  assign committed = (CW+2)'(held) + (CW+2)'(late) + (CW+2)'(in_flight) + (CW+2)'(count);

  // Leave out the pulses that the partner cannot have used yet
  // The check runs on the T0 register, a cycle after the flit was on the pins. The pulses of that cycle and of the
  // current one are in held but reach the partner too late for that flit.
  assign credit_usable = held > CW'(credit) + CW'(credit_before);

  // Leave out one more cycle of pulses for the idle timer
  // A partner that registers lnk_credit presents its flit one cycle later than the check above allows.
  assign credit_aged = held > CW'(credit) + CW'(credit_before) + CW'(credit_older);

  // Return a granted entry in the same cycle to keep the loop at 7 cycles
  assign send = lnk_up & peer_up & ((committed < (CW+2)'(DEPTH)) | grant);

  // Track the counts and register the pulse
  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
      in_flight <= '0;
      credit <= 1'b0;
      credit_before <= 1'b0;
      credit_older <= 1'b0;
      peer_up_before <= 1'b0;
    end else begin
      if (peer_up) begin
        held <= held + CW'(late) + CW'(send) - CW'(accept);
      end else begin
        held <= '0;
      end
      in_flight <= in_flight + CW'(accept) - CW'(write) - CW'(drop);
      credit <= send;
      credit_before <= credit;
      credit_older <= credit_before;
      peer_up_before <= peer_up;
    end
  end

endmodule
