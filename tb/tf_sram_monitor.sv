// ====================================================================
// tf_sram_monitor.sv
// SRAM accesses against the bank schedule and fills
// ====================================================================

module tf_sram_monitor
  import tf_reference::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         req_valid,
  input  logic         req_ready,
  input  logic         req_config,
  input  logic [19:0]  req_x,
  input  logic [19:0]  req_y,
  input  logic [19:0]  req_z,

  input  logic         res_valid,
  input  logic         res_ready,

  input  logic         miss_valid,
  input  logic         miss_ready,
  input  logic [31:0]  miss_addr,

  output int           errors,
  output int           reads,
  output int           writes,
  output int           readings
);

  // ------------------------------------------------------------------
  // Words and lists
  // ------------------------------------------------------------------

  // A word is named by its brick, the volume that the brick belongs to
  // and its index in the brick.
  typedef struct packed {
    bit [15:0] generation;
    bit [31:0] brick;
    bit [3:0]  index;
  } word_t;

  typedef struct {
    int     sample;
    int     generation;
    int     count;
    word_t  word [8];
  } list_t;

  typedef struct {
    int         generation;
    volume_t    volume;
    int         count;
    bit [31:0]  brick [8];
  } sample_t;

  // One reading of a bank sequencer: the list it works on (by sample
  // number), the words of that list still to be read and the held word.
  typedef struct {
    int     list;
    bit     working;
    int     count;
    int     position;
    word_t  word [8];
    bit     held_valid;
    word_t  held_word;
  } state_t;

  list_t   lists [8][$];
  state_t  states [8][$];
  int      config_pending [8];

  sample_t samples [$];
  int      first_sample = 0;
  int      next_sample  = 0;
  int      generation   = 0;
  volume_t volume       = '0;

  // Slots as the fills have written them
  bit      slot_valid [16];
  word_t   slot_brick [16];

  // Fill in progress
  bit      fill_active = 1'b0;
  word_t   fill_brick;
  int      fill_slot;
  int      fill_writes;
  bit [15:0] fill_written [8];

  longint  cycle         = 0;
  bit      started       = 1'b0;
  bit      armed         = 1'b0;
  bit [2:0] reset_history = '0;
  bit      trace         = 1'b0;

  initial begin
    errors   = 0;
    reads    = 0;
    writes   = 0;
    readings = 1;
    trace    = $test$plusargs("trace_sram");
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns (clock %0d): SRAM schedule: %s", $realtime, cycle, text);
  endfunction

  function automatic string brick_name(word_t word);
    return $sformatf("brick %08h (volume %0d)", word.brick, word.generation);
  endfunction

  function automatic string name(word_t word);
    return $sformatf("brick %08h word %0d (volume %0d)", word.brick, word.index, word.generation);
  endfunction

  // ------------------------------------------------------------------
  // Word lists of a sample
  // ------------------------------------------------------------------

  // Distinct groups of one axis for one parity, by pair index: the
  // brick coordinate and the group within the brick.
  function automatic int axis_groups(bit [19:0] u, bit [11:0] last, int parity, int shift,
                                     output int brick [2], output int group [2]);
    int voxel [4];
    int count;
    int v;
    axis_pairs(u, last, voxel);
    count = 0;
    for (int pair = 0; pair < 2; pair++)
      for (int corner = 0; corner < 2; corner++) begin
        v = voxel[2 * pair + corner];
        if ((v & 1) != parity)
          continue;
        if (corner == 1 && voxel[2 * pair] == v)
          continue;
        if (count > 0 && brick[count - 1] == (v >> 3) && group[count - 1] == ((v & 7) >> shift))
          continue;
        brick[count] = v >> 3;
        group[count] = (v & 7) >> shift;
        count++;
      end
    return count;
  endfunction

  function automatic list_t bank_list(int sample, sample_t record, coordinates_t at, int bank);
    list_t list;
    int    x_brick [2];
    int    x_group [2];
    int    y_brick [2];
    int    y_group [2];
    int    z_brick [2];
    int    z_group [2];
    int    x_count;
    int    y_count;
    int    z_count;
    list.sample     = sample;
    list.generation = record.generation;
    list.count      = 0;
    x_count = axis_groups(at.x, record.volume.last_x, bank & 1, 2, x_brick, x_group);
    y_count = axis_groups(at.y, record.volume.last_y, (bank >> 1) & 1, 2, y_brick, y_group);
    z_count = axis_groups(at.z, record.volume.last_z, (bank >> 2) & 1, 1, z_brick, z_group);
    for (int z = 0; z < z_count; z++)
      for (int y = 0; y < y_count; y++)
        for (int x = 0; x < x_count; x++) begin
          list.word[list.count].generation = 16'(record.generation);
          list.word[list.count].brick      = brick_address(record.volume, x_brick[x], y_brick[y], z_brick[z]);
          list.word[list.count].index      = 4'(z_group[z] * 4 + y_group[y] * 2 + x_group[x]);
          list.count++;
        end
    return list;
  endfunction

  // ------------------------------------------------------------------
  // Bank sequencer model
  // ------------------------------------------------------------------

  // The ports do not show every start of a list. A list that begins
  // with the held word starts without a read, so the sequencer may have
  // started it before a fill cleared the held word, or after. A
  // configuration packet clears the held word at a clock that the ports
  // do not show either. Each bank therefore keeps every reading that
  // agrees with the accesses so far, and an access is a fault only when
  // it agrees with none.
  function automatic bit has_list(int bank, int sample);
    return sample >= first_sample && sample - first_sample < lists[bank].size();
  endfunction

  function automatic int held_place(state_t state, list_t list);
    if (!state.held_valid)
      return -1;
    for (int index = 0; index < list.count; index++)
      if (list.word[index] == state.held_word)
        return index;
    return -1;
  endfunction

  // Starts the next list, with the held word taken first and without a
  // read when use_held is set.
  function automatic state_t begin_list(state_t state, list_t list, bit use_held);
    int place;
    place = use_held ? held_place(state, list) : -1;
    state.list     = list.sample;
    state.working  = 1'b1;
    state.position = 0;
    state.count    = 0;
    for (int index = 0; index < list.count; index++)
      if (index != place) begin
        state.word[state.count] = list.word[index];
        state.count++;
      end
    return state;
  endfunction

  function automatic bit uncertain_start(int bank, list_t list);
    if (config_pending[bank] >= 0 && list.generation >= config_pending[bank])
      config_pending[bank] = -1;
    return config_pending[bank] >= 0;
  endfunction

  function automatic bit same_state(state_t a, state_t b);
    if (a.list != b.list || a.working != b.working || a.held_valid != b.held_valid)
      return 1'b0;
    if (a.held_valid && a.held_word != b.held_word)
      return 1'b0;
    if (a.working) begin
      if (a.count - a.position != b.count - b.position)
        return 1'b0;
      for (int index = 0; index < a.count - a.position; index++)
        if (a.word[a.position + index] != b.word[b.position + index])
          return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void keep(ref state_t kept [$], input state_t state);
    foreach (kept[index])
      if (same_state(kept[index], state))
        return;
    if (kept.size() < 64)
      kept.push_back(state);
  endfunction

  // Readings that take the next word: every way in which the lists after
  // the current one can start until one of them has a word to read.
  function automatic void next_word(int bank, state_t state, ref state_t ready [$]);
    state_t work [$];
    state_t item;
    list_t  list;
    work.push_back(state);
    while (work.size() > 0) begin
      item = work.pop_front();
      if (item.working && item.position < item.count) begin
        keep(ready, item);
        continue;
      end
      if (!has_list(bank, item.working ? item.list + 1 : item.list))
        continue;
      list = lists[bank][(item.working ? item.list + 1 : item.list) - first_sample];
      if (uncertain_start(bank, list) && held_place(item, list) >= 0)
        work.push_back(begin_list(item, list, 1'b0));
      work.push_back(begin_list(item, list, 1'b1));
    end
  endfunction

  function automatic bit holds(word_t word, bit [7:0] address);
    return address[3:0] == word.index && slot_valid[address[7:4]] &&
           slot_brick[address[7:4]].generation == word.generation && slot_brick[address[7:4]].brick == word.brick;
  endfunction

  function automatic void take_read(int bank, bit [7:0] address);
    state_t ready [$];
    state_t kept [$];
    state_t item;
    reads++;
    if (trace)
      $display("%0d bank %0d reads %02h, %0d readings, the first on sample %0d", cycle, bank, address,
               states[bank].size(), states[bank][0].list);
    if (fill_active && fill_writes > 0)
      fail($sformatf("bank %0d reads address %02h during a fill", bank, address));
    foreach (states[bank][index])
      next_word(bank, states[bank][index], ready);
    foreach (ready[index]) begin
      item = ready[index];
      if (holds(item.word[item.position], address)) begin
        item.held_valid = 1'b1;
        item.held_word  = item.word[item.position];
        item.position++;
        keep(kept, item);
      end
    end
    if (kept.size() > 0) begin
      states[bank] = kept;
      if (kept.size() > readings)
        readings = kept.size();
      return;
    end
    if (ready.size() == 0) begin
      fail($sformatf("bank %0d reads address %02h with no word scheduled", bank, address));
      return;
    end
    item = ready[0];
    fail($sformatf("bank %0d reads address %02h (slot %0d holds %0s), the schedule has %0s of sample %0d next%0s",
                   bank, address, address[7:4],
                   slot_valid[address[7:4]] ? brick_name(slot_brick[address[7:4]]) : "nothing",
                   name(item.word[item.position]), item.list,
                   ready.size() > 1 ? $sformatf(" (or %0d other words)", ready.size() - 1) : ""));
    item.held_valid = 1'b0;
    item.position++;
    states[bank].delete();
    states[bank].push_back(item);
  endfunction

  // A fill clears every held word as it starts. A sequencer between two
  // lists may have started the next one with its held word just before,
  // after passing any lists that have no word in this bank.
  function automatic void fill_start(int bank);
    state_t work [$];
    state_t kept [$];
    state_t item;
    list_t  list;
    int     next;
    foreach (states[bank][index])
      work.push_back(states[bank][index]);
    while (work.size() > 0) begin
      item = work.pop_front();
      if (item.working && item.position < item.count) begin
        item.held_valid = 1'b0;
        keep(kept, item);
        continue;
      end
      next = item.working ? item.list + 1 : item.list;
      if (item.held_valid && has_list(bank, next)) begin
        list = lists[bank][next - first_sample];
        if (held_place(item, list) >= 0 || list.count == 0)
          work.push_back(begin_list(item, list, 1'b1));
      end
      item.held_valid = 1'b0;
      keep(kept, item);
    end
    states[bank] = kept;
  endfunction

  // ------------------------------------------------------------------
  // Fills
  // ------------------------------------------------------------------

  function automatic bit resident(word_t brick);
    for (int slot = 0; slot < 16; slot++)
      if (slot_valid[slot] && slot_brick[slot] == brick)
        return 1'b1;
    return 1'b0;
  endfunction

  // The missing sample is the oldest one outstanding with a brick that
  // is not resident, and the fill belongs to its volume.
  function automatic void take_miss(bit [31:0] address);
    word_t brick;
    if (fill_active)
      fail($sformatf("miss %08h while a fill has %0d of 128 writes", address, fill_writes));
    brick.generation = 16'(generation);
    brick.brick      = address;
    brick.index      = '0;
    foreach (samples[index]) begin
      word_t candidate;
      bit    needs;
      needs = 1'b0;
      candidate.generation = 16'(samples[index].generation);
      candidate.index      = '0;
      for (int k = 0; k < samples[index].count; k++) begin
        candidate.brick = samples[index].brick[k];
        if (candidate.brick == address && !resident(candidate))
          needs = 1'b1;
      end
      if (needs) begin
        brick.generation = 16'(samples[index].generation);
        break;
      end
    end
    fill_active  = 1'b1;
    fill_brick   = brick;
    fill_slot    = -1;
    fill_writes  = 0;
    foreach (fill_written[bank])
      fill_written[bank] = '0;
  endfunction

  function automatic void take_write(int bank, bit [7:0] address);
    writes++;
    if (!fill_active) begin
      fail($sformatf("bank %0d writes address %02h with no fill in progress", bank, address));
      return;
    end
    if (fill_writes == 0) begin
      fill_slot = address[7:4];
      slot_valid[fill_slot] = 1'b0;
      for (int other = 0; other < 8; other++)
        fill_start(other);
    end
    if (address[7:4] != fill_slot[3:0])
      fail($sformatf("bank %0d writes slot %0d during the fill of slot %0d", bank, address[7:4], fill_slot));
    if (fill_written[bank][address[3:0]])
      fail($sformatf("bank %0d writes address %02h twice in one fill", bank, address));
    fill_written[bank][address[3:0]] = 1'b1;
    fill_writes++;
    if (fill_writes == 128) begin
      slot_valid[fill_slot] = 1'b1;
      slot_brick[fill_slot] = fill_brick;
      fill_active = 1'b0;
    end
  endfunction

  // ------------------------------------------------------------------
  // Requests and results
  // ------------------------------------------------------------------

  function automatic void take_request();
    sample_t      record;
    coordinates_t at;
    if (req_config === 1'b1) begin
      generation++;
      volume = config_volume(req_x, req_y, req_z);
      foreach (config_pending[bank])
        config_pending[bank] = generation;
      return;
    end
    at = {req_x, req_y, req_z};
    record.generation = generation;
    record.volume     = volume;
    begin
      bit [31:0] brick [8];
      record.count = sample_bricks(volume, at, brick);
      for (int k = 0; k < 8; k++)
        record.brick[k] = brick[k];
    end
    samples.push_back(record);
    for (int bank = 0; bank < 8; bank++)
      lists[bank].push_back(bank_list(next_sample, record, at, bank));
    if (trace)
      $display("sample %0d at (%05h, %05h, %05h), last (%0d, %0d, %0d)", next_sample, at.x, at.y, at.z,
               volume.last_x, volume.last_y, volume.last_z);
    next_sample++;
  endfunction

  // Every word of a sample is read before its result leaves.
  function automatic void take_result();
    state_t work [$];
    state_t kept [$];
    state_t item;
    list_t  list;
    int     next;
    int     sample;
    if (samples.size() == 0)
      return;
    sample = first_sample;
    for (int bank = 0; bank < 8; bank++) begin
      work.delete();
      kept.delete();
      foreach (states[bank][index])
        work.push_back(states[bank][index]);
      while (work.size() > 0) begin
        item = work.pop_front();
        if (item.working && item.list > sample) begin
          keep(kept, item);
          continue;
        end
        if (item.working && item.position < item.count)
          continue;
        next = item.working ? item.list + 1 : item.list;
        if (next > sample) begin
          keep(kept, item);
          continue;
        end
        if (!has_list(bank, next))
          continue;
        list = lists[bank][next - first_sample];
        if (uncertain_start(bank, list) && held_place(item, list) >= 0)
          work.push_back(begin_list(item, list, 1'b0));
        work.push_back(begin_list(item, list, 1'b1));
      end
      if (kept.size() == 0) begin
        fail($sformatf("result of sample %0d leaves before bank %0d read every word of it", sample, bank));
        item = states[bank][0];
        item.list       = sample + 1;
        item.working    = 1'b0;
        item.held_valid = 1'b0;
        kept.push_back(item);
      end
      states[bank] = kept;
      if (lists[bank].size() > 0)
        void'(lists[bank].pop_front());
    end
    void'(samples.pop_front());
    first_sample++;
  endfunction

  function automatic void clear();
    state_t fresh;
    fresh.list       = next_sample;
    fresh.working    = 1'b0;
    fresh.count      = 0;
    fresh.position   = 0;
    fresh.held_valid = 1'b0;
    fresh.held_word  = '0;
    for (int bank = 0; bank < 8; bank++) begin
      lists[bank].delete();
      states[bank].delete();
      states[bank].push_back(fresh);
      config_pending[bank] = -1;
    end
    foreach (slot_valid[slot])
      slot_valid[slot] = 1'b0;
    samples.delete();
    first_sample = next_sample;
    fill_active  = 1'b0;
    generation++;
    volume = reset_volume();
  endfunction

  // ------------------------------------------------------------------
  // Edges
  // ------------------------------------------------------------------

  initial
    clear();

  // Nothing is judged before the first reset, because the block starts
  // in an unknown state.
  always @(posedge clk) begin
    bit reset_low;
    reset_low = rst_n !== 1'b1;
    if (reset_low) begin
      clear();
      started = 1'b1;
    end else if (started) begin
      if (res_valid === 1'b1 && res_ready === 1'b1)
        take_result();
      if (req_valid === 1'b1 && req_ready === 1'b1)
        take_request();
      if (miss_valid === 1'b1 && miss_ready === 1'b1)
        take_miss(miss_addr);
    end
    reset_history = {reset_history[1:0], reset_low};
    cycle++;
  end

  // The models report at the rising edge, and the accesses of that edge
  // are taken here. An access at an edge that samples rst_n low, or at
  // the next one, was issued before reset acted. Reset clears the
  // address registers at the edge after the one that samples rst_n low,
  // so an access two edges after that is a fault.
  always @(negedge clk) begin
    tf_probe::sram_access_t access;
    bit low_twice;
    low_twice = reset_history[2];
    while (tf_probe::sram_accesses.size() > 0) begin
      access = tf_probe::sram_accesses.pop_front();
      if (!armed || (!low_twice && reset_history[1:0] != 2'b00))
        continue;
      if (access.bank > 7) begin
        fail("an SRAM model sits in no channel");
        continue;
      end
      if (low_twice) begin
        fail($sformatf("bank %0d has ce_in high in reset", access.bank));
        continue;
      end
      if (access.unknown) begin
        fail($sformatf("bank %0d has ce_in, we_in or addr_in unknown", access.bank));
        continue;
      end
      if (access.write)
        take_write(access.bank, access.address);
      else
        take_read(access.bank, access.address);
    end
    if (low_twice)
      armed = 1'b1;
  end

endmodule
