// ====================================================================
// tf_issue_tb.sv
// Unit test of the word lists, weights and side table
// ====================================================================

module tf_issue_tb;

    localparam int SAMPLES = 3000;

    logic         clk = 1'b0;
    logic         rst = 1'b1;
    logic         stall = 1'b0;
    logic         head_valid = 1'b0;
    logic         lookup_valid = 1'b0;
    logic         lookup_load = 1'b0;
    logic [23:0]  fractions = '0;
    logic         leave = 1'b0;
    logic [1:0]   leave_entry = '0;
    logic [31:0]  leave_slots = '0;
    logic [47:0]  leave_voxels = '0;
    logic [7:0]   leave_tag = '0;
    logic [1:0]   side_entry = '0;

    wire          list_valid;
    wire  [1:0]   list_entry;
    wire  [239:0] list_words;
    wire  [3:0]   listing;
    wire  [127:0] slot_table;
    wire  [83:0]  side_weights;
    wire  [11:0]  side_parity;
    wire  [7:0]   side_tag;

    wire          list_write = list_valid & ~stall;

    always #0.5 clk = ~clk;

    tf_issue dut (
        .clk          (clk),
        .rst          (rst),
        .stall        (stall),
        .scan_en      (1'b0),
        .head_valid   (head_valid),
        .lookup_valid (lookup_valid),
        .lookup_load  (lookup_load),
        .fractions    (fractions),
        .leave        (leave),
        .leave_entry  (leave_entry),
        .leave_slots  (leave_slots),
        .leave_voxels (leave_voxels),
        .leave_tag    (leave_tag),
        .list_valid   (list_valid),
        .list_entry   (list_entry),
        .list_words   (list_words),
        .listing      (listing),
        .slot_table   (slot_table),
        .side_entry   (side_entry),
        .side_weights (side_weights),
        .side_parity  (side_parity),
        .side_tag     (side_tag)
    );

    // ================================================================
    // Reference
    // ================================================================

    typedef struct {
        logic [23:0] fractions;
        logic [1:0]  entry;
        logic [31:0] slots;
        logic [47:0] voxels;
        logic [7:0]  tag;
    } sample_t;

    int errors = 0;

    // Weights of section 2.2 of the specification
    function automatic logic [27:0] axis_weights(logic [7:0] fraction);
        longint f;
        longint a;
        longint w0;
        longint w3;
        longint s;
        longint d;
        longint g1;
        longint h0;
        longint h1;
        f = fraction;
        a = 256 - f;
        w0 = a * a * a;
        w3 = f * f * f;
        s = -2 * f * f * f + 768 * f * f + 196608 * f + 16777216;
        d = 100663296 - s;
        g1 = (s * 43691 + (64'd1 << 29)) >> 30;
        h0 = (512 * w0 + d) / (2 * d);
        h1 = (512 * w3 + s) / (2 * s);
        return {12'(g1), 8'(h1), 8'(h0)};
    endfunction

    // Footprint of one axis: four local positions starting at a random
    // voxel, possibly clamped at either face, with the brick step bit
    function automatic logic [15:0] random_axis();
        int          first;
        int          last;
        int          position [4];
        logic [15:0] packed_voxels;
        first = $urandom_range(0, 40);
        last = $urandom_range(0, 48);
        for (int index = 0; index < 4; index++) begin
            int n;
            n = first + index - 1;
            if (n < 0)
                n = 0;
            if (n > last)
                n = last;
            position[index] = n;
        end
        for (int index = 0; index < 4; index++)
            packed_voxels[4*index +: 4] = {(position[index] >> 3) != (position[0] >> 3), 3'(position[index] & 7)};
        return packed_voxels;
    endfunction

    // One axis of a bank's list, written from the pairs' point of view
    function automatic logic [9:0] axis_list(logic [15:0] voxels, int axis, int parity);
        logic [3:0] pair_voxel [2];
        logic       exists [2];
        logic [2:0] key [2];
        logic [2:0] groups [$];
        logic [9:0] result;
        for (int pair = 0; pair < 2; pair++) begin
            logic [3:0] inner;
            logic [3:0] outer;
            inner = (pair == 0) ? voxels[4 +: 4] : voxels[8 +: 4];
            outer = (pair == 0) ? voxels[0 +: 4] : voxels[12 +: 4];
            exists[pair] = 1'b1;
            if (inner[0] == parity)
                pair_voxel[pair] = inner;
            else if (outer[0] == parity)
                pair_voxel[pair] = outer;
            else begin
                exists[pair] = 1'b0;
                pair_voxel[pair] = outer;
            end
            key[pair] = (axis == 2) ? pair_voxel[pair][3:1] : {1'b0, pair_voxel[pair][3:2]};
            if (exists[pair] && !(key[pair] inside {groups}))
                groups.push_back(key[pair]);
        end
        result = '0;
        result[0] = exists[0];
        result[1] = exists[1];
        result[2] = groups.size() >= 1;
        result[3] = groups.size() == 2;
        if (axis == 2) begin
            result[6:4] = (groups.size() >= 1) ? groups[0] : key[1];
            result[9:7] = key[1];
        end else begin
            result[5:4] = (groups.size() >= 1) ? groups[0][1:0] : key[1][1:0];
            result[7:6] = key[1][1:0];
            result[8] = pair_voxel[0][1];
            result[9] = pair_voxel[1][1];
        end
        return result;
    endfunction

    function automatic logic [239:0] expected_lists(sample_t sample);
        logic [239:0] lists;
        for (int bank = 0; bank < 8; bank++)
            for (int axis = 0; axis < 3; axis++) begin
                logic [9:0] fields;
                fields = axis_list(sample.voxels[16*axis +: 16], axis, (bank >> axis) & 1);
                lists[30*bank + 10*axis +: 10] = fields;
            end
        return lists;
    endfunction

    function automatic logic [11:0] expected_parity(sample_t sample);
        logic [11:0] parity;
        for (int axis = 0; axis < 3; axis++) begin
            logic [15:0] voxels;
            voxels = sample.voxels[16*axis +: 16];
            parity[4*axis +: 4] = {voxels[12], voxels[8], voxels[0], voxels[4]};
        end
        return parity;
    endfunction

    function automatic logic [83:0] expected_weights(sample_t sample);
        return {axis_weights(sample.fractions[23:16]), axis_weights(sample.fractions[15:8]), axis_weights(sample.fractions[7:0])};
    endfunction

    // ================================================================
    // Monitor
    // ================================================================

    sample_t lists_due [$];
    sample_t table_due [$];
    sample_t rows [4];
    logic    row_valid [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
    logic [31:0] slot_rows [4];
    logic    slot_row_valid [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
    logic    table_pending = 1'b0;
    sample_t table_sample;
    int      lists_seen = 0;

    always @(posedge clk) begin
        if (!rst) begin
            if (table_pending && !stall) begin
                rows[table_sample.entry] = table_sample;
                row_valid[table_sample.entry] = 1'b1;
                table_pending = 1'b0;
            end
            if (list_write) begin
                sample_t sample;
                if (lists_due.size() == 0) begin
                    $error("list write with no sample in the issue register");
                    errors++;
                end else begin
                    sample = lists_due.pop_front();
                    if (list_entry !== sample.entry || list_words !== expected_lists(sample) || listing !== (4'b0001 << sample.entry)) begin
                        $error("sample %0d: lists %h entry %0d listing %b, expected %h entry %0d", lists_seen, list_words, list_entry, listing, expected_lists(sample), sample.entry);
                        errors++;
                    end
                    table_sample = sample;
                    table_pending = 1'b1;
                    slot_rows[sample.entry] = sample.slots;
                    slot_row_valid[sample.entry] = 1'b1;
                    lists_seen++;
                end
            end else if (listing !== 4'b0000 && !stall) begin
                $error("listing %b without a list write", listing);
                errors++;
            end
        end
    end

    // Slot rows are written with the lists, side rows one clock later
    always @(negedge clk) begin
        if (!rst) begin
            for (int entry = 0; entry < 4; entry++) begin
                if (slot_row_valid[entry] && slot_table[32*entry +: 32] !== slot_rows[entry]) begin
                    $error("slot row %0d: %h, expected %h", entry, slot_table[32*entry +: 32], slot_rows[entry]);
                    errors++;
                end
            end
            side_entry = 2'($urandom_range(0, 3));
            #0.01;
            if (row_valid[side_entry]) begin
                sample_t row;
                row = rows[side_entry];
                if (side_weights !== expected_weights(row) || side_parity !== expected_parity(row) || side_tag !== row.tag) begin
                    $error("side row %0d: %h %h %h, expected %h %h %h", side_entry, side_weights, side_parity, side_tag, expected_weights(row), expected_parity(row), row.tag);
                    errors++;
                end
            end
        end
    end

    // ================================================================
    // Stimulus
    // ================================================================

    initial begin
        sample_t waiting [$];
        sample_t looked_up;
        logic    lookup_full;
        int      issued;
        int      clocks;
        logic [1:0] next_entry;

        issued = 0;
        clocks = 0;
        lookup_full = 1'b0;
        next_entry = 2'd0;
        repeat (3) @(negedge clk);
        rst = 1'b0;

        while (lists_seen < SAMPLES) begin
            @(negedge clk);
            clocks++;
            stall = ($urandom_range(0, 4) == 0);
            leave = !stall && lookup_full && $urandom_range(0, 3) != 0;
            lookup_load = !stall && (!lookup_full || leave) && issued < SAMPLES && $urandom_range(0, 3) != 0;
            head_valid = lookup_load;
            lookup_valid = lookup_full;
            if (leave) begin
                looked_up.entry = next_entry;
                next_entry++;
                leave_entry = looked_up.entry;
                leave_slots = looked_up.slots;
                leave_voxels = looked_up.voxels;
                leave_tag = looked_up.tag;
                lists_due.push_back(looked_up);
                lookup_full = 1'b0;
            end
            if (lookup_load) begin
                looked_up.fractions = 24'($urandom);
                looked_up.slots = $urandom;
                looked_up.voxels = {random_axis(), random_axis(), random_axis()};
                looked_up.tag = 8'(issued);
                fractions = looked_up.fractions;
                lookup_full = 1'b1;
                issued++;
            end
            if (clocks > 20 * SAMPLES)
                break;
        end
        repeat (4) @(negedge clk);
        if (lists_seen != SAMPLES) begin
            $error("%0d lists for %0d samples", lists_seen, SAMPLES);
            errors++;
        end
        if (errors == 0)
            $display("PASS tf_issue: %0d samples", lists_seen);
        else
            $display("FAIL tf_issue: %0d errors", errors);
        $finish;
    end

endmodule
