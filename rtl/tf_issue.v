// ====================================================================
// tf_issue.v
// Per-bank word lists, weights and side table
// ====================================================================

module tf_issue (
    input              clk,
    input              rst,
    input              stall,
    input              scan_en,

    input              head_valid,
    input              lookup_valid,
    input              lookup_load,
    input      [23:0]  fractions,

    input              leave,
    input      [1:0]   leave_entry,
    input      [31:0]  leave_slots,
    input      [47:0]  leave_voxels,
    input      [7:0]   leave_tag,

    output             list_valid,
    output             list_write,
    output     [1:0]   list_entry,
    output     [239:0] list_words,
    output     [3:0]   listing,
    output     [127:0] slot_table,

    input      [1:0]   side_entry,
    output     [83:0]  side_weights,
    output     [11:0]  side_parity,
    output     [7:0]   side_tag
);

    genvar axis;
    genvar parity;
    genvar bank;
    genvar entry;

    reg          issue_valid;
    reg  [1:0]   issue_entry;
    reg  [31:0]  issue_slots;
    reg  [47:0]  issue_voxels;
    reg  [7:0]   issue_tag;

    reg          table_valid;
    reg  [1:0]   table_entry;
    reg  [11:0]  table_parity;
    reg  [7:0]   table_tag;

    wire issue_enable = rst | (~stall & (head_valid | lookup_valid | issue_valid | table_valid));
    wire issue_clk;

    tf_clock_gate issue_gate (
        .clk         (clk),
        .enable      (issue_enable),
        .test_enable (scan_en),
        .gated_clk   (issue_clk)
    );

    // ================================================================
    // Issue register
    // ================================================================

    always @(posedge issue_clk) begin
        if (rst)
            issue_valid <= 1'b0;
        else if (~stall)
            issue_valid <= leave;
    end

    always @(posedge issue_clk) begin
        if (leave) begin
            issue_entry <= leave_entry;
            issue_slots <= leave_slots;
            issue_voxels <= leave_voxels;
            issue_tag <= leave_tag;
        end
    end

    // ================================================================
    // Weights
    // ================================================================

    wire         table_load = table_valid & ~stall;
    wire [2:0]   stage_load = {list_write, leave, lookup_load};
    wire [83:0]  weights;

    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : weight
            tf_weights generator (
                .clk        (issue_clk),
                .rst        (rst),
                .stage_load (stage_load),
                .fraction   (fractions[8*axis +: 8]),
                .g1         (weights[28*axis + 16 +: 12]),
                .h0         (weights[28*axis +: 8]),
                .h1         (weights[28*axis + 8 +: 8])
            );
        end
    endgenerate

    // ================================================================
    // Word lists
    // ================================================================

    // Each axis gives, per parity, the voxel of that parity in each pair
    // and the word groups that they fall in. Voxel j of an axis is
    // {brick step, local[2:0]}. Pair 0 is (v1, v0) and pair 1 is (v2, v3),
    // each as (inner, outer).
    wire [59:0]  axis_words;
    wire [11:0]  parity_select;

    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : axis_list
            wire [15:0] voxels = issue_voxels[16*axis +: 16];
            wire [3:0]  outer0 = voxels[0 +: 4];
            wire [3:0]  inner0 = voxels[4 +: 4];
            wire [3:0]  inner1 = voxels[8 +: 4];
            wire [3:0]  outer1 = voxels[12 +: 4];

            assign parity_select[4*axis +: 4] = {outer1[0], inner1[0], outer0[0], inner0[0]};

            for (parity = 0; parity < 2; parity = parity + 1) begin : side
                wire [3:1] chosen0 = (inner0[0] == parity) ? inner0[3:1] : outer0[3:1];
                wire [3:1] chosen1 = (inner1[0] == parity) ? inner1[3:1] : outer1[3:1];
                wire       exists0 = (inner0[0] == parity) | (outer0[0] == parity);
                wire       exists1 = (inner1[0] == parity) | (outer1[0] == parity);

                // A z key is {brick step, lz[2:1]}, an x or y key {brick step, l[2]}
                if (axis == 2) begin : depth
                    wire [2:0] key0 = chosen0[3:1];
                    wire [2:0] key1 = chosen1[3:1];
                    wire       split = exists0 & exists1 & (key0 != key1);
                    wire [2:0] first_key = exists0 ? key0 : key1;

                    assign axis_words[20*axis + 10*parity +: 10] = {key1, first_key, split, exists0 | exists1, exists1, exists0};
                end else begin : plane
                    wire [1:0] key0 = chosen0[3:2];
                    wire [1:0] key1 = chosen1[3:2];
                    wire       split = exists0 & exists1 & (key0 != key1);
                    wire [1:0] first_key = exists0 ? key0 : key1;

                    assign axis_words[20*axis + 10*parity +: 10] = {chosen1[1], chosen0[1], key1, first_key, split, exists0 | exists1, exists1, exists0};
                end
            end
        end

        for (bank = 0; bank < 8; bank = bank + 1) begin : bank_list
            localparam PX = bank % 2;
            localparam PY = (bank / 2) % 2;
            localparam PZ = bank / 4;

            assign list_words[30*bank +: 30] = {axis_words[40 + 10*PZ +: 10], axis_words[20 + 10*PY +: 10], axis_words[10*PX +: 10]};
        end
    endgenerate

    assign list_valid = issue_valid;
    assign list_write = issue_valid & ~stall;
    assign list_entry = issue_entry;

    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : listed
            assign listing[entry] = issue_valid & (issue_entry == entry);
        end
    endgenerate

    // ================================================================
    // Slot and side tables
    // ================================================================

    reg  [127:0] slot_rows;
    reg  [83:0]  weight_rows [0:3];
    reg  [11:0]  parity_rows [0:3];
    reg  [7:0]   tag_rows [0:3];

    integer row;

    // Rows are written through a decoded loop with constant slices, because
    // a variable part-select on the left becomes a shift with a negative
    // offset in Yosys's Verilog output, which Verilator evaluates wrongly.
    always @(posedge issue_clk) begin
        for (row = 0; row < 4; row = row + 1) begin
            if (list_write & (issue_entry == row[1:0]))
                slot_rows[32*row +: 32] <= issue_slots;
        end
    end

    // The weights leave their third stage with the lists, so the side
    // table is written one clock later, well before the engines read it.
    always @(posedge issue_clk) begin
        if (rst)
            table_valid <= 1'b0;
        else if (~stall)
            table_valid <= issue_valid;
    end

    always @(posedge issue_clk) begin
        if (list_write) begin
            table_entry <= issue_entry;
            table_parity <= parity_select;
            table_tag <= issue_tag;
        end
    end

    always @(posedge issue_clk) begin
        if (table_load) begin
            weight_rows[table_entry] <= weights;
            parity_rows[table_entry] <= table_parity;
            tag_rows[table_entry] <= table_tag;
        end
    end

    assign slot_table = slot_rows;
    assign side_weights = weight_rows[side_entry];
    assign side_parity = parity_rows[side_entry];
    assign side_tag = tag_rows[side_entry];

endmodule
