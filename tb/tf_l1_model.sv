// ====================================================================
// tf_l1_model.sv
// L1 crossbar model serving brick misses
// ====================================================================

module tf_l1_model
  import tf_reference::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          miss_valid,
  output logic          miss_ready,
  input  logic [31:0]   miss_addr,

  output logic          fill_valid,
  input  logic          fill_ready,
  output logic [255:0]  fill_data,

  input  bit            random_timing,
  input  bit            stray_beats,
  input  int            first_beat_delay,
  input  bit [31:0]     seed
);

  bit [31:0] state       = 32'h0;
  bit        outstanding = 1'b0;
  bit [31:0] brick       = '0;
  int        beat        = 0;
  int        since_miss  = 0;
  int        delay       = 0;
  int        after_last  = 100;
  bit        seeded      = 1'b0;

  initial begin
    miss_ready = 1'b0;
    fill_valid = 1'b0;
    fill_data  = '0;
  end

  function automatic bit [31:0] random32();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  // ------------------------------------------------------------------
  // Transfers seen at the edge
  // ------------------------------------------------------------------

  always @(posedge clk) begin
    if (!seeded) begin
      state  = seed ^ 32'h5bd1e995;
      if (state == 0)
        state = 32'h1;
      seeded = 1'b1;
    end

    since_miss++;
    after_last++;
    if (rst_n !== 1'b1) begin
      outstanding = 1'b0;
      beat = 0;
    end else begin
      if (fill_valid && fill_ready === 1'b1 && outstanding) begin
        beat++;
        if (beat == 32) begin
          outstanding = 1'b0;
          after_last = 0;
        end
      end
      if (miss_valid === 1'b1 && miss_ready) begin
        outstanding = 1'b1;
        brick = miss_addr;
        beat = 0;
        since_miss = 0;
        delay = random_timing ? 1 + random_below(40) : first_beat_delay;
      end
    end
  end

  // ------------------------------------------------------------------
  // Drive for the next edge
  // ------------------------------------------------------------------

  always @(negedge clk) begin
    miss_ready = random_timing ? random_below(4) != 0 : 1'b1;

    fill_valid = 1'b0;
    if (outstanding && since_miss + 1 >= delay && !(random_timing && random_below(4) == 0)) begin
      fill_valid = 1'b1;
      fill_data  = fill_beat(brick, beat);
    end else if (!outstanding && stray_beats && !(miss_valid === 1'b1 && miss_ready) &&
                 random_below(after_last < 3 ? 2 : 16) == 0) begin
      // Beats with no miss outstanding must be dropped by the block, also
      // while a miss is offered and not yet taken.
      fill_valid = 1'b1;
      for (int word = 0; word < 8; word++)
        fill_data[32 * word +: 32] = random32();
    end
  end

endmodule
