// ====================================================================
// scan_shift_tb.sv
// Shift test through every scan chain of the netlist
// ====================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 96;

  // ------------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------------

  logic          tex_clk    = 1'b0;
  logic          rst_n      = 1'b1;
  logic          scan_en    = 1'b1;
  logic [15:0]   scan_in    = '0;
  logic [15:0]   scan_out;

  logic          req_ready;
  logic          res_valid;
  logic [15:0]   res_value;
  logic [7:0]    res_tag;
  logic          miss_valid;
  logic [31:0]   miss_addr;
  logic          fill_ready;

  shire_tf dut (
    .tex_clk    (tex_clk),
    .rst_n      (rst_n),
    .req_valid  (1'b0),
    .req_ready  (req_ready),
    .req_config (1'b0),
    .req_x      (20'd0),
    .req_y      (20'd0),
    .req_z      (20'd0),
    .req_tag    (8'd0),
    .res_valid  (res_valid),
    .res_ready  (1'b0),
    .res_value  (res_value),
    .res_tag    (res_tag),
    .miss_valid (miss_valid),
    .miss_ready (1'b0),
    .miss_addr  (miss_addr),
    .fill_valid (1'b0),
    .fill_ready (fill_ready),
    .fill_data  (256'd0),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ------------------------------------------------------------------
  // Expected chains
  // ------------------------------------------------------------------

  // Lines of "chain length inverted"; the length counts the flops.
  int length   [CHAINS];
  bit inverted [CHAINS];
  bit listed   [CHAINS];
  int longest  = 0;

  task automatic read_chains(string name);
    int file;
    int chain;
    int flops;
    int invert;
    file = $fopen(name, "r");
    if (file == 0)
      $fatal(1, "cannot read %0s", name);
    while ($fscanf(file, "%d %d %d\n", chain, flops, invert) == 3) begin
      if (chain < 0 || chain >= CHAINS)
        $fatal(1, "%0s: chain %0d out of range", name, chain);
      length[chain]   = flops;
      inverted[chain] = invert[0];
      listed[chain]   = 1'b1;
      if (flops > longest)
        longest = flops;
    end
    $fclose(file);
    if (longest == 0)
      $fatal(1, "%0s lists no chain", name);
  endtask

  // ------------------------------------------------------------------
  // Shift
  // ------------------------------------------------------------------

  real  period_ns = 10.0;
  logic [15:0] pattern [];
  logic [15:0] seen    [];

  // A bit applied before rising edge n reaches scan_out after the
  // edge n + length - 1, so it is seen at the falling edge n + length.
  // Each chain has its own generator, so that chains crossed in the
  // netlist do not match each other's patterns.
  task automatic shift(int cycles, bit random_bits);
    bit [31:0] state [CHAINS];
    foreach (state[chain])
      state[chain] = 32'h9e3779b9 * (chain + 1);
    pattern = new[cycles];
    seen    = new[cycles];
    for (int n = 0; n < cycles; n++) begin
      @(negedge tex_clk);
      seen[n] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        scan_in[chain] = random_bits & state[chain][0];
      end
      pattern[n] = scan_in;
    end
  endtask

  // ------------------------------------------------------------------
  // Judgement
  // ------------------------------------------------------------------

  // Every delay and polarity is tried, so a chain that is too long, too
  // short or of the wrong polarity is named with what it does instead.
  // At least 64 bits are compared at each delay, to keep chance matches
  // out of the count.
  function automatic bit arrives(int chain, int delay, bit invert, int cycles);
    for (int n = 0; n + delay < cycles; n++)
      if (seen[n + delay][chain] !== (pattern[n][chain] ^ invert))
        return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    string chains_file;
    int    cycles;
    int    failed = 0;
    int    unknown;
    int    found;
    string found_text;

    if (!$value$plusargs("chains=%s", chains_file))
      $fatal(1, "no +chains=FILE");
    void'($value$plusargs("period_ns=%f", period_ns));
    read_chains(chains_file);

    fork
      forever #(period_ns / 2.0) tex_clk = ~tex_clk;
    join_none

    // Flush every flop to a known value, then shift the pattern
    shift(longest + MARGIN, 1'b0);
    cycles = longest + MARGIN;
    shift(cycles, 1'b1);

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!listed[chain])
        continue;
      unknown = 0;
      for (int n = 0; n < cycles; n++)
        if ($isunknown(seen[n][chain]))
          unknown++;
      found = 0;
      found_text = "";
      for (int delay = 1; delay < cycles - 64; delay++)
        for (int invert = 0; invert < 2; invert++)
          if (arrives(chain, delay, invert[0], cycles)) begin
            found++;
            found_text = {found_text, $sformatf(" %0d%0s", delay, invert ? " inverted" : "")};
          end
      if (unknown == 0 && found == 1 && arrives(chain, length[chain], inverted[chain], cycles)) begin
        $display("pass  chain %0d: %0d flops%0s", chain, length[chain], inverted[chain] ? ", inverted" : "");
      end else begin
        failed++;
        $display("FAIL  chain %0d: expected %0d flops%0s, seen%0s%0s", chain, length[chain],
                 inverted[chain] ? " inverted" : "", found ? found_text : " no shift path",
                 unknown ? $sformatf(" (%0d unknown bits)", unknown) : "");
      end
    end

    if (failed == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d chains", failed);
    $finish;
  end

endmodule
