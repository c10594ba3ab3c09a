// ====================================================================
// tf_scoreboard.sv
// Port monitor, result scoreboard and protocol checks
// ====================================================================

module tf_scoreboard
  import tf_reference::*;
#(
  parameter int LATENCY_LIMIT     = 26,
  parameter int OUTSTANDING_LIMIT = 48,
  parameter int SLOTS             = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         req_valid,
  input  logic         req_ready,
  input  logic         req_config,
  input  logic [19:0]  req_x,
  input  logic [19:0]  req_y,
  input  logic [19:0]  req_z,
  input  logic [7:0]   req_tag,

  input  logic         res_valid,
  input  logic         res_ready,
  input  logic [15:0]  res_value,
  input  logic [7:0]   res_tag,

  input  logic         miss_valid,
  input  logic         miss_ready,
  input  logic [31:0]  miss_addr,

  input  logic         fill_valid,
  input  logic         fill_ready,

  input  logic         latency_probe,
  input  logic         repeat_miss_check,

  output int           errors,
  output int           outstanding,
  output bit           miss_busy,
  output int           accepted,
  output int           returned,
  output int           miss_count,
  output int           checked_latency,
  output int           worst_latency
);

  // ------------------------------------------------------------------
  // Sample records
  // ------------------------------------------------------------------

  typedef struct packed {
    coordinates_t    at;
    volume_t         volume;
    bit [7:0]        tag;
    bit [15:0]       value;
    longint          accepted_at;
    longint          epoch_start;
    bit              aligned;
    bit              clean;
    bit              probe;
    bit              missed;
    int              count;
    bit [7:0][31:0]  brick;
  } sample_t;

  sample_t pending [$];

  volume_t volume       = '0;
  longint  cycle        = 0;
  longint  epoch_start  = 0;
  longint  last_request = -1000;
  bit      started      = 1'b0;
  bit      checking     = 1'b0;

  bit      previous_reset_low = 1'b0;
  bit      previous_res_valid = 1'b0;
  bit      previous_res_ready = 1'b0;
  bit [15:0] previous_res_value = '0;
  bit [7:0]  previous_res_tag   = '0;
  bit      previous_miss_valid = 1'b0;
  bit      previous_miss_ready = 1'b0;
  bit [31:0] previous_miss_addr = '0;

  bit      miss_outstanding = 1'b0;
  int      beats            = 0;

  longint  last_miss_at [bit [31:0]];
  bit      epoch_missed [bit [31:0]];
  bit      trace = 1'b0;

  initial begin
    errors          = 0;
    outstanding     = 0;
    miss_busy       = 1'b0;
    accepted        = 0;
    returned        = 0;
    miss_count      = 0;
    checked_latency = 0;
    worst_latency   = 0;
    trace           = $test$plusargs("trace");
  end

  // ------------------------------------------------------------------
  // Reporting
  // ------------------------------------------------------------------

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns (clock %0d): %s", $realtime, cycle, text);
  endfunction

  function automatic string describe(sample_t sample);
    return $sformatf("tag %02h at (%05h, %05h, %05h) in volume base %08h size %0dx%0dx%0d",
                     sample.tag, sample.at.x, sample.at.y, sample.at.z, sample.volume.base,
                     int'(sample.volume.last_x) + 1, int'(sample.volume.last_y) + 1, int'(sample.volume.last_z) + 1);
  endfunction

  function automatic bit needed(bit [31:0] address);
    foreach (pending[index])
      for (int k = 0; k < pending[index].count; k++)
        if (pending[index].brick[k] == address)
          return 1'b1;
    return 1'b0;
  endfunction

  function automatic void clear_epoch();
    epoch_start = cycle;
    epoch_missed.delete();
  endfunction

  // ------------------------------------------------------------------
  // Output rules that hold at every edge
  // ------------------------------------------------------------------

  function automatic void check_outputs();
    if ($isunknown({req_ready, res_valid, miss_valid, fill_ready}))
      fail($sformatf("control output unknown after reset: req_ready %b res_valid %b miss_valid %b fill_ready %b",
                     req_ready, res_valid, miss_valid, fill_ready));
    if (res_valid === 1'b1 && $isunknown({res_value, res_tag}))
      fail($sformatf("res_value %h or res_tag %h unknown while res_valid", res_value, res_tag));
    if (miss_valid === 1'b1 && $isunknown(miss_addr))
      fail($sformatf("miss_addr %h unknown while miss_valid", miss_addr));

    if (previous_reset_low) begin
      if (req_ready !== 1'b0 || res_valid !== 1'b0 || miss_valid !== 1'b0 || fill_ready !== 1'b0)
        fail($sformatf("handshake outputs not low after an edge that sampled rst_n low: req_ready %b res_valid %b miss_valid %b fill_ready %b",
                       req_ready, res_valid, miss_valid, fill_ready));
    end else begin
      if (fill_ready !== 1'b1)
        fail("fill_ready low outside reset");
      if (previous_res_valid && !previous_res_ready &&
          (res_valid !== 1'b1 || res_value !== previous_res_value || res_tag !== previous_res_tag))
        fail($sformatf("result withdrawn or changed before res_ready: was %04h tag %02h, now valid %b %04h tag %02h",
                       previous_res_value, previous_res_tag, res_valid, res_value, res_tag));
      if (previous_miss_valid && !previous_miss_ready &&
          (miss_valid !== 1'b1 || miss_addr !== previous_miss_addr))
        fail($sformatf("miss withdrawn or changed before miss_ready: was %08h, now valid %b %08h",
                       previous_miss_addr, miss_valid, miss_addr));
    end

    if (miss_outstanding && miss_valid === 1'b1)
      fail($sformatf("miss %08h offered while the previous miss has %0d of 32 beats", miss_addr, beats));
  endfunction

  // ------------------------------------------------------------------
  // Transfers
  // ------------------------------------------------------------------

  function automatic void take_request();
    sample_t sample;
    if (trace)
      $display("%0d request %0s %05h %05h %05h tag %02h", cycle, req_config === 1'b1 ? "config" : "sample",
               req_x, req_y, req_z, req_tag);
    if (req_config === 1'b1) begin
      volume = config_volume(req_x, req_y, req_z);
      clear_epoch();
      last_request = cycle;
      return;
    end
    sample.at          = {req_x, req_y, req_z};
    sample.volume      = volume;
    sample.tag         = req_tag;
    sample.value       = filter(volume, sample.at);
    sample.accepted_at = cycle;
    sample.epoch_start = epoch_start;
    sample.aligned     = sample_aligned(volume, sample.at);
    sample.clean       = pending.size() == 0 && !miss_outstanding && miss_valid !== 1'b1 && res_ready === 1'b1 &&
                         cycle - last_request >= 30 && cycle - epoch_start >= 30;
    sample.probe       = latency_probe === 1'b1;
    sample.missed      = 1'b0;
    begin
      bit [31:0] brick [8];
      sample.count = sample_bricks(volume, sample.at, brick);
      for (int k = 0; k < 8; k++)
        sample.brick[k] = brick[k];
    end
    pending.push_back(sample);
    accepted++;
    last_request = cycle;
    if (pending.size() > OUTSTANDING_LIMIT)
      fail($sformatf("%0d samples accepted and not returned; the block takes more requests than it can hold",
                     pending.size()));
  endfunction

  function automatic void take_result();
    sample_t sample;
    int      latency;
    if (pending.size() == 0) begin
      fail($sformatf("result %04h tag %02h with no sample outstanding", res_value, res_tag));
      return;
    end
    sample = pending.pop_front();
    returned++;
    if (trace)
      $display("%0d result %04h tag %02h, expected %04h", cycle, res_value, res_tag, sample.value);
    if (res_tag !== sample.tag || res_value !== sample.value)
      fail($sformatf("result %04h tag %02h, expected %04h tag %02h for %s",
                     res_value, res_tag, sample.value, sample.tag, describe(sample)));

    for (int k = 0; k < sample.count; k++)
      if (!last_miss_at.exists(sample.brick[k]) || last_miss_at[sample.brick[k]] < sample.epoch_start)
        fail($sformatf("brick %08h was read with no miss since the last configuration or reset, for %s",
                       sample.brick[k], describe(sample)));

    latency = int'(cycle - sample.accepted_at);
    if (sample.probe && sample.missed)
      fail($sformatf("resident sample caused a miss, for %s", describe(sample)));
    if (sample.probe || (sample.clean && sample.aligned)) begin
      checked_latency++;
      if (latency > worst_latency)
        worst_latency = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("aligned resident sample took %0d clocks from request to result, limit %0d, for %s",
                       latency, LATENCY_LIMIT, describe(sample)));
    end
  endfunction

  function automatic void take_miss();
    bit [31:0] address;
    address = miss_addr;
    miss_count++;
    if (trace)
      $display("%0d miss %08h", cycle, address);
    if (!needed(address))
      fail($sformatf("miss %08h is no brick of an outstanding sample in its volume", address));
    if (repeat_miss_check === 1'b1 && epoch_missed.exists(address) && epoch_missed.num() <= SLOTS)
      fail($sformatf("miss %08h repeated, though only %0d bricks were missed since the last configuration or reset",
                     address, epoch_missed.num()));
    epoch_missed[address] = 1'b1;
    last_miss_at[address] = cycle;
    miss_outstanding = 1'b1;
    beats = 0;
  endfunction

  // ------------------------------------------------------------------
  // Edge
  // ------------------------------------------------------------------

  always @(posedge clk) begin
    bit reset_low;
    reset_low = rst_n !== 1'b1;

    if (checking)
      check_outputs();

    if (reset_low) begin
      if (!started)
        started = 1'b1;
      pending.delete();
      miss_outstanding = 1'b0;
      beats = 0;
      volume = reset_volume();
      clear_epoch();
    end else if (started) begin
      foreach (pending[index]) begin
        if (miss_valid === 1'b1 || res_ready !== 1'b1)
          pending[index].clean = 1'b0;
        if (miss_valid === 1'b1)
          pending[index].missed = 1'b1;
      end

      if (res_valid === 1'b1 && res_ready === 1'b1)
        take_result();
      if (req_valid === 1'b1 && req_ready === 1'b1)
        take_request();
      if (miss_valid === 1'b1 && miss_ready === 1'b1)
        take_miss();
      if (fill_valid === 1'b1 && fill_ready === 1'b1 && miss_outstanding) begin
        beats++;
        if (beats == 32)
          miss_outstanding = 1'b0;
      end
    end

    checking            = started;
    previous_reset_low  = reset_low;
    previous_res_valid  = res_valid === 1'b1;
    previous_res_ready  = res_ready === 1'b1;
    previous_res_value  = res_value;
    previous_res_tag    = res_tag;
    previous_miss_valid = miss_valid === 1'b1;
    previous_miss_ready = miss_ready === 1'b1;
    previous_miss_addr  = miss_addr;

    outstanding = pending.size();
    miss_busy   = miss_outstanding || miss_valid === 1'b1;
    cycle++;
  end

endmodule
