// ====================================================================
// tf_brick_tags.v
// Clamp, brick tag lookup, pins and victim choice
// ====================================================================

module tf_brick_tags (
    input              clk,
    input              rst,
    input              stall,
    input              scan_en,

    input              head_valid,
    input              head_config,
    input      [59:0]  head_coordinates,
    input      [7:0]   head_tag,
    output             take,

    output reg         lookup_valid,
    output             leave,
    output     [1:0]   leave_entry,
    output     [31:0]  leave_slots,
    output     [47:0]  leave_voxels,
    output     [7:0]   leave_tag,
    output             config_waiting,

    input              free_valid,
    input      [1:0]   free_entry,

    output             miss_request,
    output reg         miss_start,
    output reg         miss_busy,
    output reg [26:0]  miss_brick,
    output reg [3:0]   victim,
    input              fill_done,

    output reg [21:0]  volume_base,
    output reg [9:0]   bricks_x,
    output reg [18:0]  bricks_xy
);

    genvar axis;
    genvar tag;
    genvar brick;
    genvar newer;
    genvar older;
    integer slot;
    integer number;
    integer entry;
    integer fill_slot;

    // ================================================================
    // Clamp and brick set
    // ================================================================

    reg  [35:0]  dimension;
    reg          lookup_config;
    reg  [7:0]   lookup_tag;
    reg  [26:0]  lookup_low;
    reg  [26:0]  lookup_high;
    reg  [2:0]   lookup_span;
    reg  [47:0]  lookup_voxels;
    reg  [21:0]  lookup_base;
    reg  [8:0]   lookup_last_x;
    reg  [8:0]   lookup_last_y;

    wire [26:0]  head_low;
    wire [26:0]  head_high;
    wire [2:0]   head_span;
    wire [47:0]  head_voxels;

    function [11:0] clamp;
        input [12:0] position;
        input [11:0] last;
        begin
            if (position > {1'b0, last})
                clamp = last;
            else
                clamp = position[11:0];
        end
    endfunction

    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : footprint
            wire [11:0] whole = head_coordinates[20*axis + 8 +: 12];
            wire [11:0] last = dimension[12*axis +: 12];
            wire [12:0] previous = (whole == 12'd0) ? 13'd0 : {1'b0, whole} - 13'd1;
            wire [11:0] voxel0 = clamp(previous, last);
            wire [11:0] voxel1 = clamp({1'b0, whole}, last);
            wire [11:0] voxel2 = clamp({1'b0, whole} + 13'd1, last);
            wire [11:0] voxel3 = clamp({1'b0, whole} + 13'd2, last);
            wire        step1 = voxel1[11:3] != voxel0[11:3];
            wire        step2 = voxel2[11:3] != voxel0[11:3];
            wire        step3 = voxel3[11:3] != voxel0[11:3];

            assign head_low[9*axis +: 9] = voxel0[11:3];
            assign head_high[9*axis +: 9] = voxel3[11:3];
            assign head_span[axis] = step3;
            assign head_voxels[16*axis +: 16] = {step3, voxel3[2:0], step2, voxel2[2:0], step1, voxel1[2:0], 1'b0, voxel0[2:0]};
        end
    endgenerate

    // ================================================================
    // Tag compare
    // ================================================================

    reg  [15:0]  tag_valid;
    reg  [431:0] tag_brick;
    reg  [63:0]  pins;
    reg  [3:0]   busy;
    reg  [1:0]   alloc_entry;
    reg  [119:0] order;
    reg          recent_valid;
    reg  [15:0]  recent_slots;
    reg          config_applied;
    reg  [15:0]  miss_own;

    wire [127:0] hit;
    wire [7:0]   need;
    wire [7:0]   found;
    wire [15:0]  own;
    wire [31:0]  slot_of;

    generate
        for (tag = 0; tag < 16; tag = tag + 1) begin : compare
            wire [8:0] tag_x = tag_brick[27*tag +: 9];
            wire [8:0] tag_y = tag_brick[27*tag + 9 +: 9];
            wire [8:0] tag_z = tag_brick[27*tag + 18 +: 9];
            wire [1:0] match_x = {tag_x == lookup_high[8:0], tag_x == lookup_low[8:0]};
            wire [1:0] match_y = {tag_y == lookup_high[17:9], tag_y == lookup_low[17:9]};
            wire [1:0] match_z = {tag_z == lookup_high[26:18], tag_z == lookup_low[26:18]};

            for (brick = 0; brick < 8; brick = brick + 1) begin : per_brick
                assign hit[16*brick + tag] = tag_valid[tag] & match_x[brick%2] & match_y[(brick/2)%2] & match_z[brick/4];
            end

            assign own[tag] = |(need & {hit[112 + tag], hit[96 + tag], hit[80 + tag], hit[64 + tag], hit[48 + tag], hit[32 + tag], hit[16 + tag], hit[tag]});
        end

        for (brick = 0; brick < 8; brick = brick + 1) begin : brick_set
            wire [15:0] hits = hit[16*brick +: 16];

            assign need[brick] = (lookup_span[0] | (brick % 2 == 0)) & (lookup_span[1] | ((brick / 2) % 2 == 0)) & (lookup_span[2] | (brick / 4 == 0));
            assign found[brick] = |hits;
            assign slot_of[4*brick +: 4] = encode(hits);
        end
    endgenerate

    function [3:0] encode;
        input [15:0] onehot;
        integer bit_index;
        begin
            encode = 4'd0;
            for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin
                if (onehot[bit_index])
                    encode = encode | bit_index[3:0];
            end
        end
    endfunction

    // ================================================================
    // Leave conditions
    // ================================================================

    wire [15:0]  pinned = pins[15:0] | pins[31:16] | pins[47:32] | pins[63:48];
    wire [15:0]  held_slots = pinned | own;
    reg  [4:0]   held_count;

    always @(*) begin
        held_count = 5'd0;
        for (slot = 0; slot < 16; slot = slot + 1) begin
            held_count = held_count + {4'd0, held_slots[slot]};
        end
    end

    wire [7:0]   missing = need & ~found;
    wire         all_hit = ~|missing;
    wire         pins_fit = held_count <= 5'd8;
    wire         sample_valid = lookup_valid & ~lookup_config;

    // The lookup takes a new head only when empty, which keeps the tag
    // compare off the request queue. A sample can still leave every
    // second clock, twice the peak rate.
    assign leave = sample_valid & all_hit & ~busy[alloc_entry] & pins_fit & ~stall;
    assign config_waiting = lookup_valid & lookup_config;
    wire         config_leave = config_waiting & ~stall;
    assign take = head_valid & ~stall & ~lookup_valid;

    wire         miss_detect = sample_valid & ~all_hit & ~miss_busy;

    assign miss_request = miss_detect | miss_busy;

    assign leave_entry = alloc_entry;
    assign leave_slots = slot_of;
    assign leave_voxels = lookup_voxels;
    assign leave_tag = lookup_tag;

    // Lowest missing brick
    reg  [2:0]   missing_brick;

    always @(*) begin
        missing_brick = 3'd0;
        for (number = 7; number >= 0; number = number - 1) begin
            if (missing[number])
                missing_brick = number[2:0];
        end
    end

    wire [26:0]  missing_coordinates;

    assign missing_coordinates[8:0] = missing_brick[0] ? lookup_high[8:0] : lookup_low[8:0];
    assign missing_coordinates[17:9] = missing_brick[1] ? lookup_high[17:9] : lookup_low[17:9];
    assign missing_coordinates[26:18] = missing_brick[2] ? lookup_high[26:18] : lookup_low[26:18];

    // ================================================================
    // Lookup unit
    // ================================================================

    wire lookup_enable = rst | recent_valid | config_applied | (~stall & (head_valid | lookup_valid | (|busy)));
    wire lookup_clk;

    tf_clock_gate lookup_gate (
        .clk         (clk),
        .enable      (lookup_enable),
        .test_enable (scan_en),
        .gated_clk   (lookup_clk)
    );

    always @(posedge lookup_clk) begin
        if (rst)
            lookup_valid <= 1'b0;
        else if (take)
            lookup_valid <= 1'b1;
        else if (leave | config_leave)
            lookup_valid <= 1'b0;
    end

    always @(posedge lookup_clk) begin
        if (take) begin
            lookup_config <= head_config;
            lookup_tag <= head_tag;
            lookup_low <= head_low;
            lookup_high <= head_high;
            lookup_span <= head_span;
            lookup_voxels <= head_voxels;
        end
    end

    // A configuration packet sets the clamp as it enters the lookup, so
    // the sample right behind it is clamped to the new volume.
    always @(posedge lookup_clk) begin
        if (rst)
            dimension <= 36'd0;
        else if (take & head_config)
            dimension <= {head_coordinates[51:40], head_coordinates[31:20], head_coordinates[11:0]};
    end

    always @(posedge lookup_clk) begin
        if (take & head_config) begin
            lookup_base <= {head_coordinates[57:52], head_coordinates[39:32], head_coordinates[19:12]};
            lookup_last_x <= head_coordinates[11:3];
            lookup_last_y <= head_coordinates[31:23];
        end
    end

    // The base and brick counts change as the packet leaves the lookup.
    // The product of the brick counts follows one clock later, while the
    // packet's fields still stand, and a miss needs it two clocks later
    // at the earliest.
    wire [9:0]   config_bricks_x = {1'b0, lookup_last_x} + 10'd1;
    wire [17:0]  last_product = lookup_last_x * lookup_last_y;
    wire [18:0]  config_bricks_xy = {1'b0, last_product} + {10'd0, lookup_last_x} + {10'd0, lookup_last_y} + 19'd1;

    always @(posedge lookup_clk) begin
        if (rst) begin
            volume_base <= 22'd0;
            bricks_x <= 10'd1;
            config_applied <= 1'b0;
        end else begin
            config_applied <= config_leave;
            if (config_leave) begin
                volume_base <= lookup_base;
                bricks_x <= config_bricks_x;
            end
        end
    end

    always @(posedge lookup_clk) begin
        if (rst)
            bricks_xy <= 19'd1;
        else if (config_applied)
            bricks_xy <= config_bricks_xy;
    end

    // Buffer entries and pins. Entries are written through a decoded loop
    // with constant slices, because a variable part-select on the left
    // becomes a shift with a negative offset in Yosys's Verilog output,
    // which Verilator evaluates wrongly.
    always @(posedge lookup_clk) begin
        if (rst) begin
            busy <= 4'd0;
            pins <= 64'd0;
            alloc_entry <= 2'd0;
        end else begin
            for (entry = 0; entry < 4; entry = entry + 1) begin
                if (free_valid & (free_entry == entry[1:0])) begin
                    busy[entry] <= 1'b0;
                    pins[16*entry +: 16] <= 16'd0;
                end
                if (leave & (alloc_entry == entry[1:0])) begin
                    busy[entry] <= 1'b1;
                    pins[16*entry +: 16] <= own;
                end
            end
            if (leave)
                alloc_entry <= alloc_entry + 2'd1;
        end
    end

    // Recency: bit (newer, older) is set while slot newer was used more
    // recently than slot older. Every slot that a sample uses moves ahead
    // of every slot that it does not use. The order moves one clock after
    // the sample leaves, which is before the next sample can miss, so the
    // wide update stays off the leave path.
    wire [119:0] order_next;

    always @(posedge lookup_clk) begin
        if (rst)
            recent_valid <= 1'b0;
        else
            recent_valid <= leave;
    end

    always @(posedge lookup_clk) begin
        if (leave)
            recent_slots <= own;
    end

    generate
        for (newer = 0; newer < 15; newer = newer + 1) begin : recency_row
            for (older = newer + 1; older < 16; older = older + 1) begin : recency
                localparam PAIR = newer * (31 - newer) / 2 + older - newer - 1;

                assign order_next[PAIR] = (recent_slots[newer] ^ recent_slots[older]) ? recent_slots[newer] : order[PAIR];
            end
        end
    endgenerate

    always @(posedge lookup_clk) begin
        if (rst)
            order <= 120'd0;
        else if (recent_valid)
            order <= order_next;
    end

    // ================================================================
    // Victim choice
    // ================================================================

    // The victim is the least recent slot that no sample in flight pins
    // and that the missing sample does not hit.
    wire [15:0]  candidate = ~pinned & ~miss_own;
    wire [15:0]  oldest;

    generate
        for (older = 0; older < 16; older = older + 1) begin : victim_row
            wire [15:0] beaten;

            for (newer = 0; newer < 16; newer = newer + 1) begin : victim_column
                if (newer == older) begin : self
                    assign beaten[newer] = 1'b1;
                end else if (newer < older) begin : lower
                    assign beaten[newer] = ~candidate[newer] | order[newer * (31 - newer) / 2 + older - newer - 1];
                end else begin : upper
                    assign beaten[newer] = ~candidate[newer] | ~order[older * (31 - older) / 2 + newer - older - 1];
                end
            end

            assign oldest[older] = candidate[older] & (&beaten);
        end
    endgenerate

    // ================================================================
    // Tags and miss
    // ================================================================

    wire tag_enable = rst | lookup_valid | miss_busy;
    wire tag_clk;

    tf_clock_gate tag_gate (
        .clk         (clk),
        .enable      (tag_enable),
        .test_enable (scan_en),
        .gated_clk   (tag_clk)
    );

    always @(posedge tag_clk) begin
        if (rst) begin
            miss_start <= 1'b0;
            miss_busy <= 1'b0;
        end else begin
            miss_start <= miss_detect;
            if (miss_detect)
                miss_busy <= 1'b1;
            else if (fill_done)
                miss_busy <= 1'b0;
        end
    end

    always @(posedge tag_clk) begin
        if (miss_detect) begin
            miss_brick <= missing_coordinates;
            miss_own <= own;
        end
    end

    always @(posedge tag_clk) begin
        if (miss_start)
            victim <= encode(oldest);
    end

    // The victim's tag is dropped once it is chosen and set again with
    // the new brick after the 32nd beat is written.
    always @(posedge tag_clk) begin
        if (rst | config_leave)
            tag_valid <= 16'd0;
        else if (miss_start)
            tag_valid <= tag_valid & ~oldest;
        else if (fill_done)
            tag_valid[victim] <= 1'b1;
    end

    // Constant slices, as for the pins
    always @(posedge tag_clk) begin
        for (fill_slot = 0; fill_slot < 16; fill_slot = fill_slot + 1) begin
            if (fill_done & (victim == fill_slot[3:0]))
                tag_brick[27*fill_slot +: 27] <= miss_brick;
        end
    end

endmodule
