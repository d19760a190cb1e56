// Skid buffer of one VC

module spp_tile_skid #(
  parameter int DEPTH = 7
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       checks_on,
  input  logic                       scan_en,

  input  logic                       write,
  input  logic [255:0]               write_flit,
  input  logic [15:0]                write_side,
  input  logic [2:0]                 write_chan,
  input  logic [1:0]                 write_ovc,

  input  logic                       gen_tail,
  input  logic [2:0]                 gen_chan,
  input  logic [1:0]                 gen_ovc,

  input  logic                       pop,
  input  logic                       rewind,
  input  logic                       take_issue,
  input  logic                       take_commit,

  output logic [$clog2(DEPTH+1)-1:0] count,
  output logic                       freed,
  output logic [DEPTH-1:0][255:0]    stored_flit,
  output logic [DEPTH-1:0][15:2]     stored_side,

  output logic [1:0]                 front_valid,
  output logic [1:0]                 front_gen,
  output logic [1:0]                 front_head,
  output logic [1:0]                 front_tail,
  output logic [1:0][4:0]            front_key,
  output logic [1:0][DEPTH-1:0]      front_at
);

  localparam int CW = $clog2(DEPTH + 1);
  localparam int ISSUE = 0;
  localparam int COMMIT = 1;

  // A cursor names the next item of the VC: a generated tail when tail is set, else the entry at the one-hot pointer,
  // or the flit being written when no entry is left. filled repeats left != 0 because the request path starts there.
  typedef struct packed {
    logic [DEPTH-1:0] at;
    logic             tail;
    logic [CW-1:0]    left;
    logic             filled;
    logic [4:0]       tail_key;
  } cursor_t;

  logic [4:0]       entry_key  [DEPTH];
  logic [DEPTH-1:0] entry_head;
  logic [DEPTH-1:0] entry_tail;
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] follows;
  logic [DEPTH-1:0] write_at;
  logic [DEPTH-1:0] newest;
  logic [4:0]       write_key;
  logic [4:0]       gen_key;

  cursor_t          cursor [2];
  logic [1:0]       has_entry;
  logic [1:0]       at_head;
  logic [1:0]       at_tail;
  logic [1:0]       at_follows;
  logic [4:0]       at_key [2];

  cursor_t          step [2][2];

  assign write_key = {write_chan, write_ovc};
  assign gen_key = {gen_chan, gen_ovc};
  assign newest = {write_at[0], write_at[DEPTH-1:1]};

  // Write each entry through its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [255:0] flit;
    logic [15:2]  side;
    logic [4:0]   key;

    assign entry_write[i] = write & write_at[i];

    spp_clock_gate u_gate (
      .clk     (clk),
      .enable  (entry_write[i]),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      flit <= write_flit;
      side <= write_side[15:2];
      key <= write_key;
    end

    assign stored_flit[i] = flit;
    assign stored_side[i] = side;
    assign entry_key[i] = key;
    assign entry_head[i] = side[2];
    assign entry_tail[i] = side[3];
  end

  // Check each write
  // The entry keeps write_ovc, which the link pipeline also places in write_side[1:0]. Credits keep an entry free.
  always_ff @(posedge clk) begin
    if (checks_on && !rst && write) begin
      assert (write_side[1:0] == write_ovc);
      assert (count != CW'(DEPTH));
    end
  end

  // Step the write pointer and mark generated tails
  // A tail generated without a write follows the newest entry. A cursor that has already passed that entry takes the
  // tail at the end of the queue instead.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_at <= DEPTH'(1);
      follows <= '0;
    end else begin
      if (write) begin
        write_at <= {write_at[DEPTH-2:0], write_at[DEPTH-1]};
      end
      for (int i = 0; i < DEPTH; i++) begin
        if (entry_write[i]) begin
          follows[i] <= gen_tail;
        end else if (gen_tail && !write && count != '0 && newest[i]) begin
          follows[i] <= 1'b1;
        end
      end
    end
  end

  // Read the entry at each cursor
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      has_entry[k] = cursor[k].filled;
      at_head[k] = |(cursor[k].at & entry_head);
      at_tail[k] = |(cursor[k].at & entry_tail);
      at_follows[k] = |(cursor[k].at & follows);
      at_key[k] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        at_key[k] = at_key[k] | ({5{cursor[k].at[i]}} & entry_key[i]);
      end
    end
  end

  // Present the next item of each cursor
  // The issue cursor counts every request as granted, and the commit cursor counts only grants, for the request after a
  // refusal. A flit written in this cycle is presented when its cursor has nothing older left.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      front_valid[k] = cursor[k].tail | has_entry[k] | write;
      front_gen[k] = cursor[k].tail;
      front_at[k] = has_entry[k] ? cursor[k].at : write_at;
      if (cursor[k].tail) begin
        front_head[k] = 1'b0;
        front_tail[k] = 1'b1;
        front_key[k] = cursor[k].tail_key;
      end else if (has_entry[k]) begin
        front_head[k] = at_head[k];
        front_tail[k] = at_tail[k];
        front_key[k] = at_key[k];
      end else begin
        front_head[k] = write_side[2];
        front_tail[k] = write_side[3];
        front_key[k] = write_key;
      end
    end
  end

  // Step each cursor with and without taking its item
  // The picks and xb_gnt arrive late, so they only select among these steps at the registers.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int t = 0; t < 2; t++) begin
        step[k][t] = cursor[k];
        step[k][t].left = cursor[k].left + CW'(write);
        if (t == 1 && !cursor[k].tail) begin
          step[k][t].left = cursor[k].left + CW'(write) - CW'(1);
          step[k][t].at = {cursor[k].at[DEPTH-2:0], cursor[k].at[DEPTH-1]};
        end

        // Find the tail behind the item taken
        if (t == 1 && cursor[k].tail) begin
          step[k][t].tail = 1'b0;
        end else if (t == 1 && has_entry[k]) begin
          step[k][t].tail = at_follows[k];
          step[k][t].tail_key = at_key[k];
        end else if (t == 1) begin
          step[k][t].tail = gen_tail;
          step[k][t].tail_key = gen_key;
        end

        // Append a new generated tail at the end
        step[k][t].filled = step[k][t].left != '0;
        if (gen_tail && !write && !step[k][t].filled && !step[k][t].tail) begin
          step[k][t].tail = 1'b1;
          step[k][t].tail_key = gen_key;
        end
      end
    end
  end

  // Update the cursors
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 2; k++) begin
        cursor[k].at <= DEPTH'(1);
        cursor[k].tail <= 1'b0;
        cursor[k].left <= '0;
        cursor[k].filled <= 1'b0;
        cursor[k].tail_key <= '0;
      end
    end else begin
      if (rewind) begin
        cursor[ISSUE] <= step[COMMIT][take_commit];
      end else begin
        cursor[ISSUE] <= step[ISSUE][take_issue];
      end
      cursor[COMMIT] <= step[COMMIT][pop];
    end
  end

  // Check each grant
  // A grant comes a cycle after its request, so its item is always buffered by then.
  always_ff @(posedge clk) begin
    if (checks_on && !rst && pop) begin
      assert (cursor[COMMIT].tail || has_entry[COMMIT]);
    end
  end

  // Report occupancy and freed entries
  assign count = cursor[COMMIT].left;
  assign freed = pop & ~cursor[COMMIT].tail;

endmodule
