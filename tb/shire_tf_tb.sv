// ====================================================================
// shire_tf_tb.sv
// Self-checking top-level testbench of shire_tf
// ====================================================================

module shire_tf_tb;

  import tf_reference::*;

  // ------------------------------------------------------------------
  // Run options
  // ------------------------------------------------------------------

  real    period_ns   = 1.0;
  string  test        = "edges";
  int     seed        = 1;
  longint cycle_limit = 400000;

  // ------------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------------

  logic          tex_clk    = 1'b0;
  logic          rst_n      = 1'b0;

  logic          req_valid  = 1'b0;
  logic          req_ready;
  logic          req_config = 1'b0;
  logic [19:0]   req_x      = '0;
  logic [19:0]   req_y      = '0;
  logic [19:0]   req_z      = '0;
  logic [7:0]    req_tag    = '0;

  logic          res_valid;
  logic          res_ready  = 1'b0;
  logic [15:0]   res_value;
  logic [7:0]    res_tag;

  logic          miss_valid;
  logic          miss_ready;
  logic [31:0]   miss_addr;

  logic          fill_valid;
  logic          fill_ready;
  logic [255:0]  fill_data;

  logic          scan_en    = 1'b0;
  logic [15:0]   scan_in    = '0;
  logic [15:0]   scan_out;

  shire_tf dut (
    .tex_clk    (tex_clk),
    .rst_n      (rst_n),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_config (req_config),
    .req_x      (req_x),
    .req_y      (req_y),
    .req_z      (req_z),
    .req_tag    (req_tag),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_value  (res_value),
    .res_tag    (res_tag),
    .miss_valid (miss_valid),
    .miss_ready (miss_ready),
    .miss_addr  (miss_addr),
    .fill_valid (fill_valid),
    .fill_ready (fill_ready),
    .fill_data  (fill_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ------------------------------------------------------------------
  // L1 model and scoreboard
  // ------------------------------------------------------------------

  bit        l1_random   = 1'b0;
  bit        l1_stray    = 1'b0;
  int        l1_delay    = 20;
  bit [31:0] l1_seed     = 32'd1;

  tf_l1_model l1 (
    .clk              (tex_clk),
    .rst_n            (rst_n),
    .miss_valid       (miss_valid),
    .miss_ready       (miss_ready),
    .miss_addr        (miss_addr),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_data        (fill_data),
    .random_timing    (l1_random),
    .stray_beats      (l1_stray),
    .first_beat_delay (l1_delay),
    .seed             (l1_seed)
  );

  logic latency_probe     = 1'b0;
  logic repeat_miss_check = 1'b0;
  int   board_errors;
  int   outstanding;
  bit   miss_busy;
  int   accepted;
  int   returned;
  int   miss_count;
  int   checked_latency;
  int   worst_latency;

  tf_scoreboard board (
    .clk               (tex_clk),
    .rst_n             (rst_n),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_config        (req_config),
    .req_x             (req_x),
    .req_y             (req_y),
    .req_z             (req_z),
    .req_tag           (req_tag),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .res_value         (res_value),
    .res_tag           (res_tag),
    .miss_valid        (miss_valid),
    .miss_ready        (miss_ready),
    .miss_addr         (miss_addr),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .latency_probe     (latency_probe),
    .repeat_miss_check (repeat_miss_check),
    .errors            (board_errors),
    .outstanding       (outstanding),
    .miss_busy         (miss_busy),
    .accepted          (accepted),
    .returned          (returned),
    .miss_count        (miss_count),
    .checked_latency   (checked_latency),
    .worst_latency     (worst_latency)
  );

  // ------------------------------------------------------------------
  // SRAM schedule monitor
  // ------------------------------------------------------------------

  int sram_errors;
  int sram_reads;
  int sram_writes;
  int sram_readings;

  tf_sram_monitor sram_monitor (
    .clk        (tex_clk),
    .rst_n      (rst_n),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_config (req_config),
    .req_x      (req_x),
    .req_y      (req_y),
    .req_z      (req_z),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .miss_valid (miss_valid),
    .miss_ready (miss_ready),
    .miss_addr  (miss_addr),
    .errors     (sram_errors),
    .reads      (sram_reads),
    .writes     (sram_writes),
    .readings   (sram_readings)
  );

  // ------------------------------------------------------------------
  // Random numbers
  // ------------------------------------------------------------------

  bit [31:0] random_state = 32'h1;

  function automatic bit [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random32() % 32'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // ------------------------------------------------------------------
  // Errors and verdict
  // ------------------------------------------------------------------

  int tb_errors = 0;

  function automatic void tb_fail(string text);
    tb_errors++;
    if (tb_errors <= 20)
      $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  task automatic finish_run();
    int total;
    if (tf_probe::sram_models != 8)
      tb_fail($sformatf("%0d SRAM models report their accesses, expected 8", tf_probe::sram_models));
    total = tb_errors + board_errors + sram_errors;
    $display("%0s: %0d samples, %0d results, %0d misses, %0d latency checks (worst %0d clocks)",
             test, accepted, returned, miss_count, checked_latency, worst_latency);
    $display("%0s: %0d SRAM reads and %0d writes checked against the bank schedule and the fills (at most %0d readings of a bank at once)",
             test, sram_reads, sram_writes, sram_readings);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %0s", total, test);
      $error("%0d errors", total);
    end
    $finish;
  endtask

  task automatic abort_run(string text);
    $display("ERROR %0.3f ns: %s", $realtime, text);
    $display("BENCH FAIL: %s", text);
    $error("%s", text);
    $finish;
  endtask

  // ------------------------------------------------------------------
  // Request driver
  // ------------------------------------------------------------------

  typedef struct packed {
    bit           is_config;
    coordinates_t at;
    bit [7:0]     tag;
    int           gap;
  } request_t;

  request_t requests [$];
  bit       driver_on  = 1'b1;
  bit       req_taken  = 1'b0;
  int       idle_edges = 0;
  bit [7:0] next_tag   = 8'd0;

  always @(posedge tex_clk)
    req_taken = req_valid === 1'b1 && req_ready === 1'b1;

  always @(negedge tex_clk) begin
    if (driver_on) begin
      if (req_valid && req_taken) begin
        if (requests.size() > 0)
          void'(requests.pop_front());
        req_valid  = 1'b0;
        idle_edges = 0;
      end
      if (!req_valid && requests.size() > 0) begin
        if (idle_edges >= requests[0].gap) begin
          req_valid  = 1'b1;
          req_config = requests[0].is_config;
          req_x      = requests[0].at.x;
          req_y      = requests[0].at.y;
          req_z      = requests[0].at.z;
          req_tag    = requests[0].tag;
        end else begin
          idle_edges++;
        end
      end
    end
  end

  function automatic void push_sample(coordinates_t at, int gap);
    request_t request;
    request.is_config = 1'b0;
    request.at        = at;
    request.tag       = next_tag;
    request.gap       = gap;
    next_tag++;
    requests.push_back(request);
  endfunction

  function automatic void push_tagged(coordinates_t at, bit [7:0] tag, int gap);
    request_t request;
    request.is_config = 1'b0;
    request.at        = at;
    request.tag       = tag;
    request.gap       = gap;
    requests.push_back(request);
  endfunction

  function automatic void push_config(volume_t volume, int gap);
    request_t request;
    request.is_config = 1'b1;
    request.at        = config_fields(volume);
    request.tag       = 8'hcc;
    request.gap       = gap;
    requests.push_back(request);
  endfunction

  // ------------------------------------------------------------------
  // Result ready
  // ------------------------------------------------------------------

  int        res_ready_percent = 100;
  bit        res_hold          = 1'b0;
  bit [31:0] ready_state       = 32'h2545f491;

  // Own random stream, since this process runs beside the test's.
  always @(negedge tex_clk) begin
    ready_state = ready_state ^ (ready_state << 13);
    ready_state = ready_state ^ (ready_state >> 17);
    ready_state = ready_state ^ (ready_state << 5);
    res_ready = !res_hold && (res_ready_percent >= 100 || ready_state % 100 < 32'(res_ready_percent));
  end

  // ------------------------------------------------------------------
  // Edge bookkeeping and watchdog
  // ------------------------------------------------------------------

  longint cycle            = 0;
  longint last_progress    = 0;
  longint reset_release    = -1;
  longint last_handshake   = 0;
  bit     reset_was_low    = 1'b0;
  longint first_request_at = -1;
  longint last_result_at   = -1;
  int     results_in_load  = 0;
  bit     measuring        = 1'b0;

  always @(posedge tex_clk) begin
    bit reset_low;
    bit request_fire;
    bit result_fire;
    bit handshake;
    reset_low    = rst_n !== 1'b1;
    request_fire = req_valid === 1'b1 && req_ready === 1'b1 && !reset_low;
    result_fire  = res_valid === 1'b1 && res_ready === 1'b1 && !reset_low;
    handshake    = request_fire || result_fire || (miss_valid === 1'b1 && miss_ready === 1'b1) ||
                   (fill_valid === 1'b1 && fill_ready === 1'b1);

    // First request after reset
    if (!reset_low && reset_was_low)
      reset_release = cycle;
    if (!reset_low && reset_release >= 0 && cycle == reset_release + 2 && req_valid === 1'b1 && req_ready !== 1'b1)
      tb_fail("request offered at the second edge after reset release was not taken");

    // An idle block takes a request
    if (!reset_low && reset_release >= 0 && cycle >= reset_release + 2 && req_valid === 1'b1 &&
        req_ready !== 1'b1 && outstanding == 0 && !miss_busy && cycle - last_handshake > 8)
      tb_fail("req_ready low while the block is idle");

    // Throughput window
    if (measuring && request_fire && req_config === 1'b0 && first_request_at < 0)
      first_request_at = cycle;
    if (measuring && result_fire) begin
      last_result_at = cycle;
      results_in_load++;
    end

    if (handshake)
      last_handshake = cycle;
    if (handshake || reset_low || res_hold ||
        (requests.size() == 0 && req_valid !== 1'b1 && outstanding == 0 && !miss_busy))
      last_progress = cycle;
    if (cycle - last_progress > 5000)
      abort_run($sformatf("no transfer for 5000 clocks with %0d samples outstanding and %0d requests waiting",
                          outstanding, requests.size()));
    if (cycle > cycle_limit)
      abort_run($sformatf("watchdog: %0d clocks", cycle));
    if (tb_errors + board_errors + sram_errors >= 20)
      abort_run("stopped after 20 errors");

    reset_was_low = reset_low;
    cycle++;
  end

  // ------------------------------------------------------------------
  // Sequencing helpers
  // ------------------------------------------------------------------

  task automatic idle(int clocks);
    repeat (clocks) @(negedge tex_clk);
  endtask

  task automatic reset_block(int clocks);
    @(negedge tex_clk);
    rst_n = 1'b0;
    repeat (clocks) @(negedge tex_clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_sent();
    while (requests.size() > 0 || req_valid)
      @(negedge tex_clk);
  endtask

  task automatic drain();
    wait_sent();
    @(negedge tex_clk);
    while (outstanding > 0 || miss_busy)
      @(negedge tex_clk);
    idle(2);
  endtask

  task automatic send_config(volume_t volume);
    push_config(volume, 0);
  endtask

  // ------------------------------------------------------------------
  // Positions
  // ------------------------------------------------------------------

  function automatic bit [7:0] pick_fraction();
    case (random_below(4))
      0:       return 8'd0;
      1:       return 8'd128;
      2:       return 8'd255;
      default: return 8'(random32());
    endcase
  endfunction

  function automatic bit [19:0] axis_at(int i, bit [7:0] fraction);
    if (i < 0)
      i = 0;
    if (i > 4095)
      i = 4095;
    return {12'(i), fraction};
  endfunction

  // Faces, edges and corners come from the product of these per axis.
  function automatic bit [19:0] axis_case(int category, bit [11:0] last);
    int top;
    int i;
    top = int'(last);
    case (category)
      0:       i = 0;
      1:       i = 1;
      2:       i = random_range(0, top);
      3:       i = top - 1;
      4:       i = top;
      5:       i = random_range(top + 1, 4095);
      default: begin
        i = 8 * random_range(0, top >> 3);
        i += random_range(-2, 1);
      end
    endcase
    return fraction_axis(i);
  endfunction

  // Each draw is a statement of its own, so that every simulator takes
  // the random numbers in one order.
  function automatic bit [19:0] fraction_axis(int i);
    bit [7:0] fraction;
    fraction = pick_fraction();
    return axis_at(i, fraction);
  endfunction

  function automatic bit [19:0] random_axis(int low, int high);
    int i;
    i = random_range(low, high);
    return fraction_axis(i);
  endfunction

  function automatic coordinates_t random_inside(int low, int high);
    coordinates_t at;
    at.x = random_axis(low, high);
    at.y = random_axis(low, high);
    at.z = random_axis(low, high);
    return at;
  endfunction

  function automatic void push_random(int low, int high, int gap_limit);
    coordinates_t at;
    int           gap;
    at  = random_inside(low, high);
    gap = random_below(gap_limit);
    push_sample(at, gap);
  endfunction

  // One word group per axis in brick (bx, by, bz): i = 8b + 1 or 8b + 5.
  function automatic coordinates_t aligned_in(int bx, int by, int bz, int quarter);
    coordinates_t at;
    at.x = fraction_axis(8 * bx + 1 + 4 * (quarter & 1));
    at.y = fraction_axis(8 * by + 1 + 4 * ((quarter >> 1) & 1));
    at.z = fraction_axis(8 * bz + 1 + 4 * ((quarter >> 2) & 1));
    return at;
  endfunction

  // Aligned in one of the 16 bricks (0 .. 3, 0 .. 1, 0 .. 1)
  function automatic coordinates_t resident_aligned();
    int bx;
    int by;
    int bz;
    int quarter;
    bx      = random_below(4);
    by      = random_below(2);
    bz      = random_below(2);
    quarter = random_below(8);
    return aligned_in(bx, by, bz, quarter);
  endfunction

  // Footprint over two word groups in x and y: i = 4a + 3.
  function automatic coordinates_t straddling_in(int bx, int by, int bz);
    coordinates_t at;
    at.x = fraction_axis(8 * bx + 3);
    at.y = fraction_axis(8 * by + 3);
    at.z = fraction_axis(8 * bz + 2);
    return at;
  endfunction

  task automatic latency_probe_at(coordinates_t at, int quiet);
    idle(quiet);
    latency_probe = 1'b1;
    push_sample(at, 0);
    wait_sent();
    latency_probe = 1'b0;
    drain();
  endtask

  // ------------------------------------------------------------------
  // Run: faces, edges and corners
  // ------------------------------------------------------------------

  task automatic run_edges();
    volume_t volumes [6];
    volume_t widest;
    volume_t volume;
    coordinates_t at;

    volumes[0] = make_volume(32'h0004_0000, 32, 16, 16);
    volumes[1] = make_volume(32'h1234_5c00, 21, 13, 9);
    volumes[2] = make_volume(32'h0000_8000, 1, 9, 5);
    volumes[3] = make_volume(32'h0001_0000, 1, 1, 1);
    volumes[4] = make_volume(32'h0002_0000, 8, 8, 8);
    volumes[5] = make_volume(32'h0003_0000, 2, 3, 17);

    // Faces, edges and corners
    repeat_miss_check = 1'b1;
    foreach (volumes[index]) begin
      volume = volumes[index];
      send_config(volume);
      for (int cz = 0; cz < 7; cz++)
        for (int cy = 0; cy < 7; cy++)
          for (int cx = 0; cx < 7; cx++) begin
            at.x = axis_case(cx, volume.last_x);
            at.y = axis_case(cy, volume.last_y);
            at.z = axis_case(cz, volume.last_z);
            push_sample(at, random_below(3));
          end
      drain();
    end

    // Largest volume, addresses wrap
    repeat_miss_check = 1'b0;
    widest = make_volume(32'hffff_fc00, 4096, 4096, 4096);
    send_config(widest);
    for (int cz = 0; cz < 3; cz++)
      for (int cy = 0; cy < 3; cy++)
        for (int cx = 0; cx < 3; cx++) begin
          at.x = axis_case(2 * cx, widest.last_x);
          at.y = axis_case(2 * cy, widest.last_y);
          at.z = axis_case(2 * cz, widest.last_z);
          push_sample(at, 0);
        end
    drain();

    // Latency of aligned resident samples, then after a long idle
    repeat_miss_check = 1'b1;
    volume = volumes[0];
    send_config(volume);
    for (int quarter = 0; quarter < 8; quarter++) begin
      push_sample(aligned_in(quarter & 3, quarter >> 2, 1, quarter), 0);
      drain();
      latency_probe_at(aligned_in(quarter & 3, quarter >> 2, 1, quarter), 40);
    end
    latency_probe_at(aligned_in(0, 0, 1, 0), 3000);
    $display("FIGURE latency_clocks %0d", worst_latency);
  endtask

  // ------------------------------------------------------------------
  // Stall run parts: a late or idle bank
  // ------------------------------------------------------------------

  // Voxel i = 8b + 2 puts the even voxels of a footprint in two word
  // groups and the odd ones in one, and 8b + 4 does the reverse.
  function automatic int split_at(int brick, int parity);
    return 8 * brick + (parity == 1 ? 4 : 2);
  endfunction

  // Fraction 0 gives pair 0 of the axis the tree weight 5/6 and an outer
  // lerp weight of 0.2, and fraction 255 does so for pair 1, so a wrong
  // voxel in that sub-fetch always moves the result.
  function automatic bit [19:0] voxel_at(int i, bit pair);
    return axis_at(i, pair ? 8'd255 : 8'd0);
  endfunction

  // Buffer entries are given in request order from reset, and the stalls
  // run has no reset after its first, so the sample count sets the entry.
  // Fillers are pushed until the sample after the next ahead ones lands
  // in the entry, with at least three fillers, so that the entry last
  // held a filler.
  task automatic align_entry(coordinates_t filler, int entry, int ahead);
    int count;
    count = 3 + ((entry - accepted - 3 - ahead) % 4 + 4) % 4;
    repeat (count)
      push_sample(filler, 0);
    drain();
  endtask

  // Each bank in turn writes the last slot of a sub-fetch pair a clock or
  // more after the other banks, in every entry. Two backlog samples give
  // the bank 8 words and every other bank at most 4. The target sample
  // splits the bank's word groups in x and y (last slots 3 and 7), or
  // lies on the y face, where the bank serves ay = 0 alone (1 and 5). A
  // held word taken first makes it 6 after the same sample, or 2 and 0
  // after the sample two voxels lower in z.
  task automatic late_bank_slots();
    for (int bank = 0; bank < 8; bank++) begin
      int      px;
      int      py;
      int      pz;
      volume_t volume;
      px = bank & 1;
      py = (bank >> 1) & 1;
      pz = bank >> 2;
      volume = make_volume(32'h0a00_0000 + 32'(random_below(16)) * 32'h0100_0000 + 32'(bank) * 32'h0010_0000,
                           32, py == 1 ? 31 : 32, 32);
      send_config(volume);

      for (int slot = 0; slot < 8; slot++) begin
        int  ax;
        int  ay;
        int  az;
        int  held;
        ax = slot & 1;
        ay = (slot >> 1) & 1;
        az = slot >> 2;
        case (slot)
          6:       held = 1;
          0, 2:    held = 2;
          default: held = 0;
        endcase

        // Slot 4 needs a stall
        if (slot == 4)
          continue;

        for (int entry = 0; entry < 4; entry++) begin
          coordinates_t backlog;
          coordinates_t filler;
          coordinates_t target;
          coordinates_t previous;
          backlog  = {voxel_at(split_at(entry, px), 1'b1), voxel_at(split_at(3, py), 1'b1), voxel_at(pz == 1 ? 30 : 0, 1'b0)};
          filler   = {voxel_at(8 * entry + 5, 1'b0), voxel_at(29, 1'b0), voxel_at(pz == 1 ? 29 : 1, 1'b0)};
          target   = {voxel_at(split_at(entry, px), ax == 1),
                      voxel_at(ay == 0 ? int'(volume.last_y) : split_at(1, py), ay == 1),
                      voxel_at(11, az == 1)};
          previous = target;
          if (held == 2)
            previous.z = voxel_at(9, az == 1);

          // Resident bricks
          push_sample(backlog, 0);
          push_sample(target, 0);
          push_sample(previous, 0);
          push_sample(filler, 0);
          drain();

          align_entry(filler, entry, held == 0 ? 2 : 3);
          push_sample(backlog, 0);
          push_sample(backlog, 0);
          if (held != 0)
            push_sample(previous, 0);
          push_sample(target, 0);
          drain();
        end
      end
    end
  endtask

  // Slot 4 of a bank is written in the clock after its last word of
  // az = 0, so it can be late only across a stall that starts between
  // those two reads. A miss right behind the repeated sample is swept
  // over the offsets around that clock, for every bank and entry.
  task automatic late_bank_stall();
    int cold;
    cold = 0;
    for (int bank = 0; bank < 8; bank++) begin
      int      px;
      int      py;
      int      pz;
      volume_t volume;
      px = bank & 1;
      py = (bank >> 1) & 1;
      pz = bank >> 2;
      volume = make_volume(32'h0b00_0000 + 32'(random_below(16)) * 32'h0100_0000 + 32'(bank) * 32'h0010_0000,
                           32, py == 1 ? 31 : 32, 32);
      send_config(volume);

      for (int entry = 0; entry < 4; entry++)
        for (int offset = 15; offset <= 25; offset++) begin
          coordinates_t backlog;
          coordinates_t filler;
          coordinates_t target;
          coordinates_t missing;
          backlog = {voxel_at(split_at(entry, px), 1'b1), voxel_at(split_at(3, py), 1'b1), voxel_at(pz == 1 ? 30 : 0, 1'b0)};
          filler  = {voxel_at(8 * entry + 5, 1'b0), voxel_at(29, 1'b0), voxel_at(pz == 1 ? 29 : 1, 1'b0)};
          target  = {voxel_at(split_at(entry, px), 1'b0), voxel_at(int'(volume.last_y), 1'b0), voxel_at(11, 1'b1)};

          // Sixteen bricks that no other sample here reads, in turn
          missing = {voxel_at(8 * (cold % 4) + 1, 1'b0), voxel_at(16 * ((cold / 4) % 2) + 1, 1'b0),
                     voxel_at(16 * ((cold / 8) % 2) + 1, 1'b0)};
          cold++;

          push_sample(backlog, 0);
          push_sample(target, 0);
          push_sample(filler, 0);
          drain();
          align_entry(filler, entry, 3);
          push_sample(backlog, 0);
          push_sample(backlog, 0);
          push_sample(target, 0);
          push_sample(target, 0);
          push_sample(missing, offset);
          drain();
        end
    end
  endtask

  // A bank that serves nothing for three samples keeps the return
  // registers of its last word, which served slot 2, until the same entry
  // comes round again. That sample then finds the bank one word behind on
  // slot 2, the last of its az = 0 slots: the bank takes its held word
  // (an az = 1 word) first, and every other bank is done in 2 words.
  // The first sample lies on the x and z faces, where the bank serves
  // ax = 0 alone and one z word for both pairs, the next three beyond the
  // x face, where it serves nothing, and the fifth one voxel lower in z.
  task automatic idle_bank_slot();
    for (int bank = 0; bank < 8; bank++) begin
      int           px;
      int           py;
      int           pz;
      volume_t      volume;
      coordinates_t first;
      coordinates_t beyond;
      coordinates_t lower;
      px = bank & 1;
      py = (bank >> 1) & 1;
      pz = bank >> 2;
      volume = make_volume(32'h0c00_0000 + 32'(random_below(16)) * 32'h0100_0000 + 32'(bank) * 32'h0010_0000,
                           px == 1 ? 31 : 32, 32, pz == 1 ? 32 : 31);
      send_config(volume);

      first  = {voxel_at(int'(volume.last_x), 1'b0), voxel_at(split_at(1, py), 1'b1), voxel_at(int'(volume.last_z), 1'b0)};
      beyond = {voxel_at(4000, 1'b0), voxel_at(split_at(2, py), 1'b1), voxel_at(int'(volume.last_z), 1'b0)};
      lower  = {voxel_at(int'(volume.last_x), 1'b0), voxel_at(split_at(1, py), 1'b1), voxel_at(int'(volume.last_z) - 1, 1'b0)};
      push_sample(first, 0);
      push_sample(beyond, 0);
      push_sample(lower, 0);
      drain();

      for (int entry = 0; entry < 4; entry++) begin
        align_entry(beyond, entry, 0);
        push_sample(first, 0);
        repeat (3)
          push_sample(beyond, 0);
        drain();
        push_sample(lower, 0);
        drain();
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Run: result back-pressure and stalls in a bank read
  // ------------------------------------------------------------------

  task automatic run_stalls();
    volume_t volume;
    int      cold;
    volume = make_volume(32'h0100_0000, 64, 64, 64);
    send_config(volume);

    // Random res_ready over a resident region of 16 bricks
    for (int round = 0; round < 3; round++) begin
      res_ready_percent = round == 0 ? 50 : (round == 1 ? 10 : 90);
      repeat (400) begin
        coordinates_t at;
        int           gap;
        at.x = random_axis(1, 29);
        at.y = random_axis(1, 13);
        at.z = random_axis(1, 13);
        gap  = random_below(3);
        push_sample(at, gap);
      end
      drain();
    end
    res_ready_percent = 100;

    // One bank pair reads 8 words a sample and the others 2 or 4, so the
    // other banks run ahead by up to the whole voxel buffer.
    for (int block = 0; block < 8; block++)
      repeat (40) begin
        coordinates_t at;
        int           bx;
        int           by;
        int           bz;
        bx   = random_below(4);
        by   = random_below(2);
        bz   = random_below(2);
        at.x = fraction_axis(8 * bx + ((block & 1) ? 4 : 2));
        at.y = fraction_axis(8 * by + ((block & 2) ? 4 : 2));
        at.z = random_axis(8 * bz + 1, 8 * bz + 5);
        push_sample(at, 0);
      end
    drain();

    // Result stall starting at each clock of a bank read
    for (int kind = 0; kind < 2; kind++)
      for (int offset = 0; offset < 32; offset++) begin
        res_hold = 1'b1;
        for (int k = 0; k < 3; k++)
          push_sample(resident_aligned(), 0);
        push_sample(kind ? straddling_in(1, 0, 1) : aligned_in(2, 1, 0, offset), offset);
        wait_sent();
        idle(40);
        res_hold = 1'b0;
        drain();
      end

    // Miss stall starting at each clock of a bank read
    cold = 0;
    for (int kind = 0; kind < 2; kind++)
      for (int offset = 0; offset < 14; offset++) begin
        coordinates_t resident;
        resident = kind ? straddling_in(1, 1, 0) : aligned_in(1, 1, 0, offset);
        push_sample(resident, 0);
        drain();
        push_sample(resident, 0);
        push_sample(aligned_in(4 + cold % 4, 2 + (cold / 4) % 6, cold / 24, cold), offset);
        cold++;
        drain();
      end

    // Random positions with misses under back-pressure
    res_ready_percent = 50;
    repeat (60)
      push_random(0, 63, 4);
    drain();

    // Results held: the block must stop taking requests
    res_ready_percent = 100;
    res_hold = 1'b1;
    repeat (80)
      push_sample(resident_aligned(), 0);
    idle(1500);
    if (requests.size() == 0)
      tb_fail("all 80 requests were taken while res_ready was held low");
    res_hold = 1'b0;
    drain();

    // A late or idle bank in every entry
    late_bank_slots();
    late_bank_stall();
    idle_bank_slot();
  endtask

  // ------------------------------------------------------------------
  // Run: misses, thrashing and refilled held words
  // ------------------------------------------------------------------

  task automatic run_misses();
    volume_t      volume;
    coordinates_t at;

    // A px = 1 bank keeps the word of slot 0 that the first sample read
    // while 16 samples beyond the odd x face read only px = 0 banks. The
    // 16th refills slot 0, and the last sample reads that word again.
    repeat_miss_check = 1'b1;
    volume = make_volume(32'h0200_0000, 63, 64, 64);
    send_config(volume);
    push_sample({axis_at(57, 8'd64), axis_at(1, 8'd200), axis_at(1, 8'd32)}, 0);
    drain();
    for (int n = 1; n <= 16; n++) begin
      push_sample({axis_at(4000, 8'd128), axis_at(8 * (n % 8) + 1, 8'd16), axis_at(8 * (n / 8) + 1, 8'd240)}, 0);
      drain();
    end
    push_sample({axis_at(57, 8'd64), axis_at(1, 8'd200), axis_at(8 * 2 + 1, 8'd32)}, 0);
    drain();

    // Twenty bricks in rotation
    repeat_miss_check = 1'b0;
    l1_random = 1'b1;
    l1_stray  = 1'b1;
    volume = make_volume(32'h0300_0000, 64, 64, 64);
    send_config(volume);
    for (int round = 0; round < 5; round++)
      for (int n = 0; n < 20; n++) begin
        int quarter;
        int gap;
        quarter = random_below(8);
        gap     = random_below(2);
        push_sample(aligned_in(n % 4, (n / 4) % 3, n / 12, quarter), gap);
      end
    drain();

    // Footprints over eight bricks, back to back
    for (int n = 0; n < 12; n++) begin
      at.x = fraction_axis(8 * (1 + n % 3) + random_range(-2, 0));
      at.y = fraction_axis(8 * (1 + (n / 3) % 2) + random_range(-2, 0));
      at.z = fraction_axis(8 * (1 + n / 6) + random_range(-2, 0));
      push_sample(at, 0);
    end
    drain();

    // Random positions, random L1 timing and back-pressure
    res_ready_percent = 70;
    repeat (400)
      push_random(0, 23, 3);
    drain();
    res_ready_percent = 100;
    l1_random = 1'b0;
    l1_stray  = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Run: configuration changes in traffic
  // ------------------------------------------------------------------

  task automatic run_config();
    volume_t      volumes [7];
    volume_t      volume;
    volume_t      previous;
    coordinates_t at;

    volumes[0] = make_volume(32'h0400_0000, 256, 256, 256);
    volumes[1] = make_volume(32'h0400_0000, 64, 64, 64);
    volumes[2] = make_volume(32'h0410_0000, 64, 64, 64);
    volumes[3] = make_volume(32'h0400_0000, 37, 9, 1);
    volumes[4] = make_volume(32'h0400_0000, 256, 256, 256);
    volumes[5] = make_volume(32'h0400_0000, 256, 256, 256);
    volumes[6] = make_volume(32'hfff0_0000, 4096, 4096, 4096);

    res_ready_percent = 80;
    previous = reset_volume();
    for (int round = 0; round < 6; round++)
      foreach (volumes[index]) begin
        volume = volumes[(index + round) % 7];
        push_config(volume, random_below(3));

        // Inside the previous volume, outside or at the edge of this one
        at.x = random_axis(int'(volume.last_x) - 1, int'(previous.last_x) + 1);
        at.y = random_axis(int'(volume.last_y) - 1, int'(previous.last_y) + 1);
        at.z = random_axis(int'(volume.last_z) - 1, int'(previous.last_z) + 1);
        push_sample(at, 0);

        repeat (12)
          push_random(0, 15, 3);
        previous = volume;
      end
    drain();
    res_ready_percent = 100;
  endtask

  // ------------------------------------------------------------------
  // Run: reset in traffic
  // ------------------------------------------------------------------

  task automatic random_inputs(int clocks);
    driver_on = 1'b0;
    repeat (clocks) begin
      @(negedge tex_clk);
      req_valid  = random_below(2) == 1;
      req_config = random_below(2) == 1;
      req_x      = 20'(random32());
      req_y      = 20'(random32());
      req_z      = 20'(random32());
      req_tag    = 8'(random32());
    end
    @(negedge tex_clk);
    req_valid = 1'b0;
    driver_on = 1'b1;
  endtask

  task automatic run_reset();
    volume_t volume;
    int      length;

    // Minimum reset from a random start state
    random_inputs(24);
    reset_block(4);

    // Request offered at the first edge after reset, with the reset volume
    push_sample(random_inside(0, 30), 0);
    drain();

    for (int round = 0; round < 24; round++) begin
      volume = make_volume(32'h0500_0000 + 32'(round) * 32'h0010_0000, 64, 64, 64);
      l1_random = round % 3 != 0;
      l1_stray  = round % 2 == 0;
      res_ready_percent = round % 4 == 3 ? 60 : 100;
      send_config(volume);
      for (int n = 0; n < 200; n++)
        push_sample(random_inside(0, 23), round % 2);

      // Reset alone, in mid-traffic, with requests offered through it
      idle(random_range(40, 400));
      length = round % 4 == 1 ? random_range(5, 12) : 4;
      reset_block(length);
      idle(3);
      while (requests.size() > 3)
        void'(requests.pop_back());
      drain();
    end

    // First request after a long idle
    l1_random = 1'b0;
    l1_stray  = 1'b0;
    res_ready_percent = 100;
    volume = make_volume(32'h0600_0000, 32, 32, 32);
    send_config(volume);
    push_sample(aligned_in(1, 1, 1, 3), 0);
    drain();
    latency_probe_at(aligned_in(1, 1, 1, 3), 2500);

    // Reset with nothing in flight, then the same sample again
    reset_block(4);
    send_config(volume);
    push_sample(aligned_in(1, 1, 1, 3), 0);
    drain();
  endtask

  // ------------------------------------------------------------------
  // Run: protocol model cases
  // ------------------------------------------------------------------

  // Footprint i - 1 .. i + 2 over bricks b - 1 and b in every axis
  function automatic coordinates_t corner_at(int bx, int by, int bz);
    coordinates_t at;
    at.x = fraction_axis(8 * bx);
    at.y = fraction_axis(8 * by);
    at.z = fraction_axis(8 * bz);
    return at;
  endfunction

  task automatic warm_block(int x0, int y0, int z0, int skip_x, int skip_y, int skip_z);
    for (int bz = z0; bz < z0 + 2; bz++)
      for (int by = y0; by < y0 + 2; by++)
        for (int bx = x0; bx < x0 + 2; bx++)
          if (bx != skip_x || by != skip_y || bz != skip_z)
            push_sample(aligned_in(bx, by, bz, 0), 0);
  endtask

  task automatic run_protocol();
    volume_t volume;
    int      misses_before;

    volume = make_volume(32'h0900_0000, 64, 64, 64);
    repeat_miss_check = 1'b1;

    // Pin limit: 8 slots and 1 in flight, then a sample that hits the
    // other 7 and misses one brick. A ninth pinned slot leaves no victim.
    send_config(volume);
    warm_block(0, 0, 0, -1, -1, -1);
    push_sample(aligned_in(4, 0, 0, 0), 0);
    warm_block(2, 0, 0, 3, 1, 1);
    drain();
    push_sample(corner_at(1, 1, 1), 0);
    push_sample(aligned_in(4, 0, 0, 0), 0);
    push_sample(corner_at(3, 1, 1), 0);
    drain();

    // Victim among the missing sample's own hits: its 7 resident bricks
    // are the least recent of a full cache.
    reset_block(4);
    send_config(volume);
    warm_block(0, 0, 0, 1, 1, 1);
    for (int n = 0; n < 9; n++)
      push_sample(aligned_in(4 + n % 3, n / 3, 0, 0), 0);
    drain();
    push_sample(corner_at(1, 1, 1), 0);
    drain();

    // Packet that repeats the volume, with a resident sample right behind
    push_config(volume, 0);
    push_sample(corner_at(1, 1, 1), 0);
    drain();

    // Packet behind a missing sample, and a sample right behind it
    push_sample(corner_at(6, 6, 6), 0);
    push_config(make_volume(32'h0900_0000, 40, 64, 64), 0);
    push_sample(corner_at(5, 6, 6), 0);
    drain();

    // Reset in the middle of a fill, then a miss of another brick
    misses_before = miss_count;
    push_sample(aligned_in(7, 7, 7, 0), 0);
    while (miss_count == misses_before)
      @(negedge tex_clk);
    idle(30);
    reset_block(4);
    send_config(volume);
    push_sample(aligned_in(6, 7, 7, 0), 0);
    drain();
  endtask

  // ------------------------------------------------------------------
  // Run: four-state reset
  // ------------------------------------------------------------------

  task automatic run_reset_x();
    volume_t volume;
    volume = make_volume(32'h0700_0000, 16, 16, 16);
    push_sample(random_inside(0, 3), 0);
    send_config(volume);
    repeat (8)
      push_sample(random_inside(0, 15), 0);
    drain();
  endtask

  // ------------------------------------------------------------------
  // Sustained workload stream
  // ------------------------------------------------------------------

  typedef struct packed {
    coordinates_t at;
    bit [7:0]     tag;
  } stream_t;

  localparam bit [31:0] WORKLOAD_SEED = 32'h2F6B3A91;

  function automatic volume_t workload_volume();
    return make_volume(32'h0010_0000, 32, 16, 16);
  endfunction

  function automatic bit [31:0] stream_random(inout bit [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // Whole 4x4 ray packets until at least 2,000 samples
  function automatic void workload_stream(ref stream_t stream [$]);
    bit [31:0] state;
    int        size [3];
    int        step [3];
    int        start [3];
    int        position [3];
    int        length;
    int        major;
    int        across [2];
    int        live;
    bit        in_volume;
    stream_t   sample;

    state   = WORKLOAD_SEED;
    size[0] = 32;
    size[1] = 16;
    size[2] = 16;
    stream.delete();
    while (stream.size() < 2000) begin
      do begin
        for (int axis = 0; axis < 3; axis++)
          step[axis] = int'(stream_random(state) % 32'd513) - 256;
        length = step[0] * step[0] + step[1] * step[1] + step[2] * step[2];
      end while (length < 64009 || length > 65536);

      major = 0;
      for (int axis = 1; axis < 3; axis++)
        if ((step[axis] < 0 ? -step[axis] : step[axis]) > (step[major] < 0 ? -step[major] : step[major]))
          major = axis;
      across[0] = major == 0 ? 1 : 0;
      across[1] = major == 2 ? 1 : 2;

      start[major] = step[major] > 0 ? 0 : (size[major] - 1) * 256;
      for (int k = 0; k < 2; k++)
        start[across[k]] = int'(stream_random(state) % 32'((size[across[k]] - 4) * 256 + 1));

      for (int k = 0; k < 4096; k++) begin
        live = 0;
        for (int ray = 0; ray < 16; ray++) begin
          in_volume = 1'b1;
          for (int axis = 0; axis < 3; axis++) begin
            position[axis] = start[axis] + k * step[axis];
            if (axis == across[0])
              position[axis] += 256 * (ray % 4);
            if (axis == across[1])
              position[axis] += 256 * (ray / 4);
            if (position[axis] < 0 || position[axis] > (size[axis] - 1) * 256)
              in_volume = 1'b0;
          end
          if (in_volume) begin
            sample.at  = {20'(position[0]), 20'(position[1]), 20'(position[2])};
            sample.tag = 8'(stream.size());
            stream.push_back(sample);
            live++;
          end
        end
        if (live == 0)
          break;
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Run: sustained workload
  // ------------------------------------------------------------------

  // The idle_clocks run is the same run with the idle clock check,
  // which needs the project's reporting clock gate models.
  task automatic run_workload(bit check_gates);
    volume_t volume;
    stream_t stream [$];
    real     load_start;
    real     load_end;

    volume = workload_volume();
    load_image(volume);
    workload_stream(stream);
    idle(20);

    measuring  = 1'b1;
    load_start = $realtime;
    send_config(volume);
    foreach (stream[index])
      push_tagged(stream[index].at, stream[index].tag, 0);
    drain();
    load_end  = $realtime;
    measuring = 1'b0;

    $display("FIGURE clocks_per_sample %0.3f", real'(last_result_at - first_request_at) / real'(results_in_load));
    $display("FIGURE workload_samples %0d", results_in_load);
    $display("FIGURE workload_misses %0d", miss_count);
    $display("FIGURE load_start_ns %0.3f", load_start);
    $display("FIGURE load_end_ns %0.3f", load_end);
    $display("FIGURE idle_start_ns %0.3f", $realtime);
    if (check_gates)
      idle_clock_check(2000);
    else begin
      idle(2000);
      $display("2000 idle clocks; the idle clock check is the idle_clocks run");
    end
    $display("FIGURE idle_end_ns %0.3f", $realtime);
  endtask

  // Every clock gate stays closed while the block is idle. The
  // project's clock gate cell models count themselves and report the
  // pulses at the output of each gate cell, in the RTL and in the
  // netlists. A build whose gate cells do not report fails.
  task automatic idle_clock_check(int clocks);
    tf_probe::quiet_pulses = 0;
    tf_probe::quiet_gate   = "";
    tf_probe::quiet        = 1'b1;
    idle(clocks);
    tf_probe::quiet        = 1'b0;
    if (tf_probe::gate_watchers == 0)
      tb_fail("no clock gate cell reports its pulses, so the idle clock check cannot run");
    else if (tf_probe::quiet_pulses != 0)
      tb_fail($sformatf("%0d clock pulses passed %0d gates in %0d idle clocks, the first at %0s",
                        tf_probe::quiet_pulses, tf_probe::gate_watchers, clocks, tf_probe::quiet_gate));
    else
      $display("%0d clock gates passed no pulse in %0d idle clocks", tf_probe::gate_watchers, clocks);
  endtask

  // ------------------------------------------------------------------
  // Run: golden vectors of the reference model
  // ------------------------------------------------------------------

  // Lines are "config X Y Z" or "x y z tag expected", hex, and # starts a comment.
  task automatic read_cases(string name, ref stream_t samples [$], ref bit [15:0] expected [$],
                            ref volume_t volumes [$], ref int first [$]);
    int        file;
    string     line;
    bit [19:0] x;
    bit [19:0] y;
    bit [19:0] z;
    bit [7:0]  tag;
    bit [15:0] value;
    stream_t   sample;

    file = $fopen(name, "r");
    if (file == 0)
      abort_run($sformatf("cannot read %0s", name));
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() < 5 || line[0] == "#")
        continue;
      if (line.substr(0, 5) == "config") begin
        if ($sscanf(line, "config %h %h %h", x, y, z) != 3)
          abort_run($sformatf("%0s: bad line %0s", name, line));
        volumes.push_back(config_volume(x, y, z));
        first.push_back(samples.size());
      end else begin
        if ($sscanf(line, "%h %h %h %h %h", x, y, z, tag, value) != 5)
          abort_run($sformatf("%0s: bad line %0s", name, line));
        sample.at  = {x, y, z};
        sample.tag = tag;
        samples.push_back(sample);
        expected.push_back(value);
      end
    end
    $fclose(file);
    if (volumes.size() == 0 || samples.size() == 0)
      abort_run($sformatf("%0s holds no vectors", name));
  endtask

  task automatic run_golden();
    stream_t   samples [$];
    bit [15:0] expected [$];
    volume_t   volumes [$];
    int        first [$];
    stream_t   stream [$];
    volume_t   volume;
    int        part;

    // Reference arithmetic against the model, then the block
    read_cases("tests/cases/filter_golden.txt", samples, expected, volumes, first);
    foreach (volumes[index])
      load_image(volumes[index]);
    part = 0;
    foreach (samples[index]) begin
      while (part < volumes.size() && first[part] == index) begin
        volume = volumes[part];
        send_config(volume);
        part++;
      end
      if (filter(volume, samples[index].at) != expected[index])
        tb_fail($sformatf("reference gives %04h, golden vector %0d expects %04h",
                          filter(volume, samples[index].at), index, expected[index]));
      push_tagged(samples[index].at, samples[index].tag, random_below(2));
    end
    drain();
    $display("%0d golden vectors in %0d volumes", samples.size(), volumes.size());

    // Workload stream against the model's copy
    samples.delete();
    expected.delete();
    volumes.delete();
    first.delete();
    read_cases("tests/cases/workload_requests.txt", samples, expected, volumes, first);
    workload_stream(stream);
    volume = workload_volume();
    load_image(volume);
    if (volumes[0] != volume)
      tb_fail("workload volume differs from the model's");
    if (stream.size() != samples.size())
      tb_fail($sformatf("workload stream has %0d samples, the model's %0d", stream.size(), samples.size()));
    foreach (samples[index])
      if (index < stream.size() && (stream[index] != samples[index] || filter(volume, stream[index].at) != expected[index]))
        tb_fail($sformatf("workload sample %0d differs from the model's", index));
    $display("%0d workload samples compared", samples.size());
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'(seed) * 32'h9e3779b9 + 32'h7f4a7c15;
    if (random_state == 0)
      random_state = 32'h1;
    l1_seed = 32'(seed);

    // About three times the clocks of a passing run
    case (test)
      "workload": cycle_limit = 40000;
      "edges":    cycle_limit = 50000;
      "stalls":   cycle_limit = 400000;
      "misses":   cycle_limit = 150000;
      "config":   cycle_limit = 120000;
      "reset":    cycle_limit = 40000;
      "golden":   cycle_limit = 15000;
      "protocol": cycle_limit = 15000;
      "idle_clocks": cycle_limit = 40000;
      default:    cycle_limit = 10000;
    endcase
    ready_state = ready_state ^ 32'(seed);
    $display("test %0s, seed %0d, period %0.3f ns", test, seed, period_ns);

    fork
      forever #(period_ns / 2.0) tex_clk = ~tex_clk;
    join_none

    if (test != "reset") begin
      rst_n = 1'b0;
      repeat (4) @(posedge tex_clk);
      @(negedge tex_clk);
      rst_n = 1'b1;
    end else begin
      rst_n = 1'b1;
    end

    case (test)
      "workload": run_workload(1'b0);
      "idle_clocks": run_workload(1'b1);
      "edges":    run_edges();
      "stalls":   run_stalls();
      "misses":   run_misses();
      "config":   run_config();
      "reset":    run_reset();
      "golden":   run_golden();
      "protocol": run_protocol();
      "reset_x":  run_reset_x();
      default:    abort_run($sformatf("unknown test %0s", test));
    endcase

    drain();
    finish_run();
  end

endmodule
