// ====================================================================
// tf_bank.v
// Bank sequencer, read path and voxel buffer
// ====================================================================

module tf_bank #(
    parameter ENGINES = 2,
    parameter BANK    = 0
) (
    input                       clk,
    input                       rst,
    input                       stall,
    input                       scan_en,

    input                       list_valid,
    input      [1:0]            list_entry,
    input      [29:0]           list_words,
    input      [3:0]            listing,
    input      [127:0]          slot_table,
    input                       config_waiting,

    input                       fill_write,
    input                       fill_parity,
    input      [7:0]            fill_address,
    input      [63:0]           fill_word,

    output                      sram_ce,
    output                      sram_we,
    output     [7:0]            sram_address,
    output     [63:0]           sram_wdata,
    input      [63:0]           sram_rdata,

    input      [1:0]            rd_entry,
    input      [3*ENGINES-1:0]  rd_slot,
    output     [31:0]           slot_ready,
    output     [16*ENGINES-1:0] voxel
);

    localparam integer PZ = BANK / 4;

    genvar word;
    genvar place;
    genvar engine;
    integer word_index;
    integer place_index;

    // ================================================================
    // Word lists and sequencer
    // ================================================================

    reg  [3:0]  pending;
    reg  [1:0]  sequence_entry;
    reg         started;
    reg  [7:0]  remaining;
    reg  [29:0] words [0:3];
    reg  [7:0]  held_address;
    reg         held_valid;

    // The issue register and the configuration packet in the lookup move
    // on this bank's own stall copy, so no other region's copy reaches
    // the bank enables.
    wire list_write = list_valid & ~stall;
    wire held_clear = config_waiting & ~stall;
    wire active = pending[sequence_entry];
    wire advance = active & ~stall;

    wire sequence_enable = rst | list_write | (~stall & (|pending));
    wire sequence_clk;

    tf_clock_gate sequence_gate (
        .clk         (clk),
        .enable      (sequence_enable),
        .test_enable (scan_en),
        .gated_clk   (sequence_clk)
    );

    // Fields of the current list
    wire [29:0] current = words[sequence_entry];
    wire [31:0] slots = slot_table[32*sequence_entry +: 32];

    wire [1:0]  x_exists = current[1:0];
    wire [1:0]  x_groups = current[3:2];
    wire [3:0]  x_keys = current[7:4];
    wire [1:0]  x_lanes = current[9:8];
    wire [1:0]  y_exists = current[11:10];
    wire [1:0]  y_groups = current[13:12];
    wire [3:0]  y_keys = current[17:14];
    wire [1:0]  y_lanes = current[19:18];
    wire [1:0]  z_exists = current[21:20];
    wire [1:0]  z_groups = current[23:22];
    wire [5:0]  z_keys = current[29:24];

    // Pairs served by each group (pair 1 joins group 0 unless it has its own)
    wire [3:0]  x_serves = {x_exists[1] & x_groups[1], 1'b0, x_exists[1] & ~x_groups[1], x_exists[0]};
    wire [3:0]  y_serves = {y_exists[1] & y_groups[1], 1'b0, y_exists[1] & ~y_groups[1], y_exists[0]};
    wire [3:0]  z_serves = {z_exists[1] & z_groups[1], 1'b0, z_exists[1] & ~z_groups[1], z_exists[0]};

    // Candidate words, numbered {z group, y group, x group}
    wire [7:0]  candidate_valid;
    wire [7:0]  candidate_held;
    wire [63:0] candidate_address;
    wire [63:0] candidate_slots;

    generate
        for (word = 0; word < 8; word = word + 1) begin : candidate
            localparam XG = word % 2;
            localparam YG = (word / 2) % 2;
            localparam ZG = word / 4;

            wire [1:0] x_key = x_keys[2*XG +: 2];
            wire [1:0] y_key = y_keys[2*YG +: 2];
            wire [2:0] z_key = z_keys[3*ZG +: 3];
            wire [2:0] brick = {z_key[2], y_key[1], x_key[1]};
            wire [3:0] slot_number = slots[4*brick +: 4];
            wire [7:0] address = {slot_number, z_key[1:0], y_key[0], x_key[0]};
            wire [1:0] x_pairs = x_serves[2*XG +: 2];
            wire [1:0] y_pairs = y_serves[2*YG +: 2];
            wire [1:0] z_pairs = z_serves[2*ZG +: 2];

            assign candidate_valid[word] = x_groups[XG] & y_groups[YG] & z_groups[ZG];
            assign candidate_address[8*word +: 8] = address;
            assign candidate_held[word] = held_valid & candidate_valid[word] & (address == held_address);

            for (place = 0; place < 8; place = place + 1) begin : served
                assign candidate_slots[8*word + place] = z_pairs[place/4] & y_pairs[(place/2)%2] & x_pairs[place%2];
            end
        end
    endgenerate

    // Held word first, then list order
    wire [7:0]  open_words = started ? remaining : candidate_valid;
    wire        use_held = ~started & (|candidate_held);
    wire [7:0]  first_open = open_words & (~open_words + 8'd1);
    wire [7:0]  pick = use_held ? candidate_held : first_open;
    wire [7:0]  remaining_next = open_words & ~pick;

    // Every clock takes exactly one word, so the list ends when at most
    // one is open. This keeps the held-word compare off the finish path.
    wire        finish = ~|(open_words & (open_words - 8'd1));

    reg  [7:0]  issue_address;
    reg  [7:0]  issue_slots;

    always @(*) begin
        issue_address = 8'd0;
        issue_slots = 8'd0;
        for (word_index = 0; word_index < 8; word_index = word_index + 1) begin
            issue_address = issue_address | ({8{pick[word_index]}} & candidate_address[8*word_index +: 8]);
            issue_slots = issue_slots | ({8{pick[word_index]}} & candidate_slots[8*word_index +: 8]);
        end
    end

    wire        issue = advance & (|open_words);
    wire        issue_read = issue & ~use_held;
    wire [3:0]  issue_lanes = {y_lanes, x_lanes};

    // Sequencer state
    reg  [3:0]  pending_next;

    always @(*) begin
        pending_next = pending;
        if (advance & finish)
            pending_next[sequence_entry] = 1'b0;
        if (list_write)
            pending_next[list_entry] = 1'b1;
    end

    always @(posedge sequence_clk) begin
        if (rst) begin
            pending <= 4'd0;
            sequence_entry <= 2'd0;
            started <= 1'b0;
        end else begin
            pending <= pending_next;
            if (advance) begin
                started <= ~finish;
                if (finish)
                    sequence_entry <= sequence_entry + 2'd1;
            end
        end
    end

    always @(posedge sequence_clk) begin
        if (advance & ~finish)
            remaining <= remaining_next;
    end

    always @(posedge sequence_clk) begin
        if (list_write)
            words[list_entry] <= list_words;
    end

    // ================================================================
    // Read path
    // ================================================================

    // Reads already issued always complete, so nothing below is frozen
    // by the stall. The fill shares the address register, but its
    // writes only come during a miss stall, after the last read left.
    reg         address_enable;
    reg         address_write;
    reg         address_valid;
    reg  [7:0]  address;
    reg  [1:0]  address_entry;
    reg  [7:0]  address_slots;
    reg  [3:0]  address_lanes;
    reg  [63:0] write_data;

    reg         sram_read;
    reg         sram_valid;
    reg  [1:0]  sram_entry;
    reg  [7:0]  sram_slots;
    reg  [3:0]  sram_lanes;

    reg  [63:0] held_word;
    reg         return_valid;
    reg  [1:0]  return_entry;
    reg  [7:0]  return_slots;
    reg  [3:0]  return_lanes;

    reg  [511:0] buffer;
    reg  [31:0]  written;

    wire fill_here = fill_write & (fill_parity == PZ[0]);

    wire read_enable = rst | list_write | held_clear | fill_write | advance | address_enable | address_valid | sram_read | sram_valid | return_valid;
    wire read_clk;

    tf_clock_gate read_gate (
        .clk         (clk),
        .enable      (read_enable),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    // Address stage
    always @(posedge read_clk) begin
        if (rst) begin
            address_enable <= 1'b0;
            address_write <= 1'b0;
            address_valid <= 1'b0;
        end else begin
            address_enable <= fill_here | issue_read;
            address_write <= fill_here;
            address_valid <= issue & ~fill_here;
        end
    end

    // A reused word loads its own address again, which keeps the held
    // word compare out of the register enables.
    always @(posedge read_clk) begin
        if (fill_here)
            address <= fill_address;
        else if (issue)
            address <= issue_address;
    end

    always @(posedge read_clk) begin
        if (issue) begin
            address_entry <= sequence_entry;
            address_slots <= issue_slots;
            address_lanes <= issue_lanes;
        end
    end

    always @(posedge read_clk) begin
        if (fill_here)
            write_data <= fill_word;
    end

    // A fill or a configuration packet drops the held word
    always @(posedge read_clk) begin
        if (rst | held_clear | fill_write)
            held_valid <= 1'b0;
        else if (issue)
            held_valid <= 1'b1;
    end

    always @(posedge read_clk) begin
        if (issue)
            held_address <= issue_address;
    end

    assign sram_ce = address_enable;
    assign sram_we = address_write;
    assign sram_address = address;
    assign sram_wdata = write_data;

    // SRAM stage
    always @(posedge read_clk) begin
        if (rst) begin
            sram_read <= 1'b0;
            sram_valid <= 1'b0;
        end else begin
            sram_read <= address_enable & ~address_write;
            sram_valid <= address_valid;
        end
    end

    always @(posedge read_clk) begin
        if (address_valid) begin
            sram_entry <= address_entry;
            sram_slots <= address_slots;
            sram_lanes <= address_lanes;
        end
    end

    // Read return, captured in the clock after every read
    always @(posedge read_clk) begin
        if (sram_read)
            held_word <= sram_rdata;
    end

    always @(posedge read_clk) begin
        if (rst)
            return_valid <= 1'b0;
        else
            return_valid <= sram_valid;
    end

    always @(posedge read_clk) begin
        if (sram_valid) begin
            return_entry <= sram_entry;
            return_slots <= sram_slots;
            return_lanes <= sram_lanes;
        end
    end

    // ================================================================
    // Voxel buffer
    // ================================================================

    wire [127:0] slot_data;
    wire [31:0]  buffer_load;
    wire [31:0]  list_clear;
    wire [31:0]  need;

    generate
        for (place = 0; place < 8; place = place + 1) begin : slot_lane
            wire [1:0] select = {return_lanes[2 + (place/2)%2], return_lanes[place%2]};

            assign slot_data[16*place +: 16] = held_word[16*select +: 16];
        end

        for (place = 0; place < 32; place = place + 1) begin : slot_flag
            localparam integer ENTRY = place / 8;
            localparam integer SLOT = place % 8;

            wire [29:0] entry_words = words[ENTRY];

            assign buffer_load[place] = return_valid & (return_entry == ENTRY[1:0]) & return_slots[SLOT];
            assign list_clear[place] = list_write & (list_entry == ENTRY[1:0]);
            assign need[place] = entry_words[20 + SLOT/4] & entry_words[10 + (SLOT/2)%2] & entry_words[SLOT%2];
            assign slot_ready[place] = ~listing[ENTRY] & (written[place] | ~need[place]);
        end
    endgenerate

    // Written flags come out of reset set, so the readiness of an entry
    // that holds no list is never unknown.
    always @(posedge read_clk) begin
        if (rst)
            written <= {32{1'b1}};
        else
            written <= (written & ~list_clear) | buffer_load;
    end

    always @(posedge read_clk) begin
        for (place_index = 0; place_index < 32; place_index = place_index + 1) begin
            if (buffer_load[place_index])
                buffer[16*place_index +: 16] <= slot_data[16*(place_index%8) +: 16];
        end
    end

    // Read port of the engines
    wire [127:0] entry_voxels = buffer[128*rd_entry +: 128];

    generate
        for (engine = 0; engine < ENGINES; engine = engine + 1) begin : read_port
            wire [2:0] slot = rd_slot[3*engine +: 3];

            assign voxel[16*engine +: 16] = entry_voxels[16*slot +: 16];
        end
    endgenerate

endmodule
