// ====================================================================
// tf_bank_tb.sv
// Unit test of the bank sequencer and voxel buffer
// ====================================================================

module tf_bank_tb;

    localparam int ENGINES = 2;
    localparam int SAMPLES = 400;

    logic         clk = 1'b0;
    logic         rst = 1'b1;
    logic         stall = 1'b0;
    logic         list_valid = 1'b0;
    logic [1:0]   list_entry = '0;
    logic [29:0]  list_words = '0;
    logic [3:0]   listing = '0;
    logic [127:0] slot_table = '0;
    logic         config_waiting = 1'b0;
    logic         fill_write = 1'b0;
    logic         fill_parity = 1'b0;
    logic [7:0]   fill_address = '0;
    logic [63:0]  fill_word = '0;
    logic [1:0]   rd_entry = '0;
    logic [5:0]   rd_slot = '0;

    wire          sram_ce;
    wire          sram_we;
    wire  [7:0]   sram_address;
    wire  [63:0]  sram_wdata;
    wire  [63:0]  sram_rdata;
    wire  [31:0]  slot_ready;
    wire  [31:0]  voxel;

    always #0.5 clk = ~clk;

    tf_bank #(
        .ENGINES (ENGINES),
        .BANK    (0)
    ) dut (
        .clk            (clk),
        .rst            (rst),
        .stall          (stall),
        .scan_en        (1'b0),
        .list_valid     (list_valid),
        .list_entry     (list_entry),
        .list_words     (list_words),
        .listing        (listing),
        .slot_table     (slot_table),
        .config_waiting (config_waiting),
        .fill_write     (fill_write),
        .fill_parity    (fill_parity),
        .fill_address   (fill_address),
        .fill_word      (fill_word),
        .sram_ce        (sram_ce),
        .sram_we        (sram_we),
        .sram_address   (sram_address),
        .sram_wdata     (sram_wdata),
        .sram_rdata     (sram_rdata),
        .rd_entry       (rd_entry),
        .rd_slot        (rd_slot),
        .slot_ready     (slot_ready),
        .voxel          (voxel)
    );

    tf_sram memory (
        .clk   (clk),
        .ce    (sram_ce),
        .we    (sram_we),
        .addr  (sram_address),
        .wdata (sram_wdata),
        .rdata (sram_rdata)
    );

    // ================================================================
    // Reference of one sample
    // ================================================================

    // Voxel c of a pair on one axis: {brick step, local[2:0]}
    typedef struct {
        logic [3:0] voxel [2][2];
        logic       exists [2];
    } axis_t;

    typedef struct {
        axis_t       axes [3];
        logic [31:0] slots;
        logic [7:0]  words [$];
        logic [7:0]  slot_word [8];
        logic [1:0]  slot_lane [8];
        logic        need [8];
    } sample_t;

    logic [63:0] contents [256];
    int          errors = 0;

    function automatic logic [2:0] key_of(int axis, logic [3:0] voxel);
        return (axis == 2) ? voxel[3:1] : {1'b0, voxel[3:2]};
    endfunction

    // Pair c of an axis holds the voxel of this bank's parity (0) when
    // either of its two voxels is even.
    function automatic axis_t random_axis();
        axis_t axis;
        for (int pair = 0; pair < 2; pair++) begin
            logic [3:0] even;
            even = {1'($urandom_range(0, 1)), 3'($urandom_range(0, 3) * 2)};
            axis.exists[pair] = ($urandom_range(0, 9) != 0);
            axis.voxel[pair][0] = even;
            axis.voxel[pair][1] = even;
        end
        if ($urandom_range(0, 2) == 0 && axis.exists[0] && axis.exists[1])
            axis.voxel[1][0] = axis.voxel[0][0];
        return axis;
    endfunction

    // List fields as the issue stage packs them
    function automatic logic [9:0] pack_axis(int axis, axis_t value);
        logic [2:0] key0;
        logic [2:0] key1;
        logic       split;
        logic [2:0] first;
        key0 = key_of(axis, value.voxel[0][0]);
        key1 = key_of(axis, value.voxel[1][0]);
        split = value.exists[0] && value.exists[1] && key0 != key1;
        first = value.exists[0] ? key0 : key1;
        if (axis == 2)
            return {key1, first, split, value.exists[0] | value.exists[1], value.exists[1], value.exists[0]};
        return {value.voxel[1][0][1], value.voxel[0][0][1], key1[1:0], first[1:0], split, value.exists[0] | value.exists[1], value.exists[1], value.exists[0]};
    endfunction

    // Distinct words in list order: z word, then y group, then x group
    function automatic void expect_words(ref sample_t sample);
        logic [2:0] groups [3][$];
        sample.words.delete();
        for (int axis = 0; axis < 3; axis++) begin
            groups[axis].delete();
            for (int pair = 0; pair < 2; pair++) begin
                logic [2:0] key;
                key = key_of(axis, sample.axes[axis].voxel[pair][0]);
                if (sample.axes[axis].exists[pair] && !(key inside {groups[axis]}))
                    groups[axis].push_back(key);
            end
        end
        foreach (groups[2][z])
            foreach (groups[1][y])
                foreach (groups[0][x]) begin
                    logic [2:0] brick;
                    brick = {groups[2][z][2], groups[1][y][1], groups[0][x][1]};
                    sample.words.push_back({sample.slots[4*brick +: 4], groups[2][z][1:0], groups[1][y][0], groups[0][x][0]});
                end
        for (int slot = 0; slot < 8; slot++) begin
            logic [3:0] vx;
            logic [3:0] vy;
            logic [3:0] vz;
            logic [2:0] brick;
            vx = sample.axes[0].voxel[slot % 2][0];
            vy = sample.axes[1].voxel[(slot / 2) % 2][0];
            vz = sample.axes[2].voxel[slot / 4][0];
            brick = {vz[3], vy[3], vx[3]};
            sample.need[slot] = sample.axes[0].exists[slot % 2] && sample.axes[1].exists[(slot / 2) % 2] && sample.axes[2].exists[slot / 4];
            sample.slot_word[slot] = {sample.slots[4*brick +: 4], vz[2:1], vy[2], vx[2]};
            sample.slot_lane[slot] = {vy[1], vx[1]};
        end
    endfunction

    // ================================================================
    // Read monitor
    // ================================================================

    logic [7:0] reads [$];
    int         read_cycles [$];
    int         stalled_reads = 0;
    logic       stall_before = 1'b0;

    always @(posedge clk) begin
        stall_before <= stall;
        if (sram_ce && !sram_we) begin
            reads.push_back(sram_address);
            read_cycles.push_back(cycles);
        end
    end

    // The sequencer issues no word in a stalled clock
    always @(negedge clk) begin
        if (!rst && stall_before && sram_ce && !sram_we)
            stalled_reads++;
    end

    // ================================================================
    // Stimulus
    // ================================================================

    task automatic fill_memory();
        for (int word = 0; word < 256; word++) begin
            @(negedge clk);
            contents[word] = {$urandom, $urandom};
            fill_write = 1'b1;
            fill_parity = 1'b0;
            fill_address = 8'(word);
            fill_word = contents[word];
        end
        @(negedge clk);
        fill_write = 1'b1;
        fill_parity = 1'b1;
        fill_address = 8'd0;
        fill_word = '1;
        @(negedge clk);
        fill_write = 1'b0;
    endtask

    task automatic check_entry(int entry, sample_t sample, int number);
        rd_entry = 2'(entry);
        for (int slot = 0; slot < 8; slot += ENGINES) begin
            rd_slot = {3'(slot + 1), 3'(slot)};
            #0.01;
            for (int engine = 0; engine < ENGINES; engine++) begin
                logic [15:0] expected;
                expected = contents[sample.slot_word[slot + engine]][16*sample.slot_lane[slot + engine] +: 16];
                if (sample.need[slot + engine] && voxel[16*engine +: 16] !== expected) begin
                    $error("sample %0d slot %0d: voxel %h, expected %h", number, slot + engine, voxel[16*engine +: 16], expected);
                    errors++;
                end
            end
        end
    endtask

    sample_t    queue [4];
    logic [7:0] held;
    logic       held_valid = 1'b0;
    int         reused = 0;
    int         cycles = 0;
    int         words_total = 0;

    always @(posedge clk) cycles++;

    initial begin
        repeat (3) @(negedge clk);
        rst = 1'b0;
        fill_memory();
        held_valid = 1'b0;
        repeat (4) @(negedge clk);
        reads.delete();

        // Listing mask and the readiness of unwritten slots
        listing = 4'b0010;
        #0.01;
        if (slot_ready[15:8] !== 8'h00) begin
            $error("entry 1 shows ready while it is being listed");
            errors++;
        end
        listing = 4'b0000;

        for (int number = 0; number < SAMPLES; number++) begin
            int      entry;
            sample_t sample;
            logic [7:0] expected_reads [$];

            entry = number % 4;
            for (int axis = 0; axis < 3; axis++)
                sample.axes[axis] = random_axis();
            sample.slots = {$urandom, $urandom} ;
            expect_words(sample);

            // Held word first, without a read
            expected_reads = sample.words;
            if (held_valid) begin
                foreach (expected_reads[index])
                    if (expected_reads[index] == held) begin
                        expected_reads.delete(index);
                        reused++;
                        break;
                    end
            end
            if (expected_reads.size() != 0) begin
                held = expected_reads[$];
                held_valid = 1'b1;
            end else if (sample.words.size() != 0) begin
                held_valid = 1'b1;
            end

            @(negedge clk);
            listing = 4'b0001 << entry;
            slot_table[32*entry +: 32] = sample.slots;
            list_entry = 2'(entry);
            list_words = {pack_axis(2, sample.axes[2]), pack_axis(1, sample.axes[1]), pack_axis(0, sample.axes[0])};
            list_valid = 1'b1;
            stall = ($urandom_range(0, 3) == 0);
            while (stall) begin
                list_valid = 1'b0;
                @(negedge clk);
                stall = ($urandom_range(0, 3) == 0);
                list_valid = 1'b1;
            end
            @(negedge clk);
            list_valid = 1'b0;
            listing = 4'b0000;

            // Random stalls while the words go out
            fork
                begin
                    while (slot_ready[8*entry +: 8] !== 8'hff) begin
                        stall = ($urandom_range(0, 4) == 0);
                        @(negedge clk);
                    end
                    stall = 1'b0;
                end
                begin
                    repeat (200) @(negedge clk);
                end
            join_any
            disable fork;
            stall = 1'b0;
            if (slot_ready[8*entry +: 8] !== 8'hff) begin
                $error("sample %0d: slots never all written (%b)", number, slot_ready[8*entry +: 8]);
                errors++;
            end
            check_entry(entry, sample, number);

            // Reads of the sample, in list order
            repeat (4) @(negedge clk);
            if (reads.size() != expected_reads.size()) begin
                $error("sample %0d: %0d reads, expected %0d", number, reads.size(), expected_reads.size());
                errors++;
            end else begin
                foreach (reads[index])
                    if (reads[index] !== expected_reads[index]) begin
                        $error("sample %0d read %0d: word %h, expected %h", number, index, reads[index], expected_reads[index]);
                        errors++;
                    end
            end
            words_total += sample.words.size();
            reads.delete();

            // A configuration packet or a fill drops the held word
            if ($urandom_range(0, 15) == 0) begin
                @(negedge clk);
                config_waiting = 1'b1;
                @(negedge clk);
                config_waiting = 1'b0;
                held_valid = 1'b0;
            end
        end

        // Back-to-back samples move on without a bubble
        begin
            sample_t first;
            sample_t second;
            for (int axis = 0; axis < 3; axis++) begin
                first.axes[axis].exists = '{1'b1, 1'b1};
                first.axes[axis].voxel[0][0] = 4'd0;
                first.axes[axis].voxel[1][0] = (axis == 2) ? 4'd2 : 4'd4;
                second.axes[axis].exists = '{1'b1, 1'b1};
                second.axes[axis].voxel[0][0] = 4'd8;
                second.axes[axis].voxel[1][0] = (axis == 2) ? 4'd10 : 4'd12;
            end
            first.slots = 32'h76543210;
            second.slots = 32'hfedcba98;
            expect_words(first);
            expect_words(second);
            @(negedge clk);
            config_waiting = 1'b1;
            @(negedge clk);
            config_waiting = 1'b0;
            reads.delete();
            read_cycles.delete();
            slot_table[31:0] = first.slots;
            slot_table[63:32] = second.slots;
            list_entry = 2'd0;
            list_words = {pack_axis(2, first.axes[2]), pack_axis(1, first.axes[1]), pack_axis(0, first.axes[0])};
            list_valid = 1'b1;
            @(negedge clk);
            list_entry = 2'd1;
            list_words = {pack_axis(2, second.axes[2]), pack_axis(1, second.axes[1]), pack_axis(0, second.axes[0])};
            @(negedge clk);
            list_valid = 1'b0;
            repeat (24) @(negedge clk);
            if (reads.size() != 16 || read_cycles[$] - read_cycles[0] != 15) begin
                $error("back to back: %0d reads over %0d clocks, expected 16 in 16", reads.size(), read_cycles[$] - read_cycles[0] + 1);
                errors++;
            end
            check_entry(0, first, SAMPLES);
            check_entry(1, second, SAMPLES + 1);
        end

        // The same sample four times: the second reuses the last word of
        // the first, and a held-word clear or any fill forces a read again
        begin
            sample_t same;
            int      counts [4];
            for (int axis = 0; axis < 3; axis++) begin
                same.axes[axis].exists = '{1'b1, 1'b1};
                same.axes[axis].voxel[0][0] = 4'd2;
                same.axes[axis].voxel[1][0] = (axis == 2) ? 4'd4 : 4'd2;
            end
            same.slots = 32'h13579bdf;
            expect_words(same);
            for (int pass = 0; pass < 4; pass++) begin
                int entry;
                entry = (2 + pass) % 4;
                slot_table[32*entry +: 32] = same.slots;
                if (pass == 2) begin
                    @(negedge clk);
                    config_waiting = 1'b1;
                    @(negedge clk);
                    config_waiting = 1'b0;
                end
                if (pass == 3) begin
                    @(negedge clk);
                    fill_write = 1'b1;
                    fill_parity = 1'b1;
                    @(negedge clk);
                    fill_write = 1'b0;
                end
                reads.delete();
                @(negedge clk);
                list_entry = 2'(entry);
                list_words = {pack_axis(2, same.axes[2]), pack_axis(1, same.axes[1]), pack_axis(0, same.axes[0])};
                list_valid = 1'b1;
                @(negedge clk);
                list_valid = 1'b0;
                repeat (12) @(negedge clk);
                check_entry(entry, same, SAMPLES + 2 + pass);
                counts[pass] = reads.size();
            end
            if (counts[0] != 2 || counts[1] != 1 || counts[2] != 2 || counts[3] != 2) begin
                $error("held word: reads %0d, %0d, %0d, %0d, expected 2, 1, 2, 2", counts[0], counts[1], counts[2], counts[3]);
                errors++;
            end
        end

        if (stalled_reads != 0) begin
            $error("%0d reads were issued in a stalled clock", stalled_reads);
            errors++;
        end
        if (reused == 0) begin
            $error("no held word was ever reused");
            errors++;
        end
        if (errors == 0)
            $display("PASS tf_bank: %0d samples, %0d words, %0d held-word reuses", SAMPLES, words_total, reused);
        else
            $display("FAIL tf_bank: %0d errors", errors);
        $finish;
    end

endmodule
