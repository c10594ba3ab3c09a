// ====================================================================
// tf_select_tb.sv
// Unit test of pair sequencing and corner select
// ====================================================================

module tf_select_tb;

    parameter ENGINES = 2;

    localparam PAIR_CLOCKS = 8 / ENGINES;

    reg                       clk = 1'b0;
    reg                       rst = 1'b1;
    reg                       stall = 1'b0;
    reg                       alloc_valid = 1'b0;
    reg  [1:0]                alloc_entry = 2'd0;
    wire [1:0]                side_entry;
    reg  [83:0]               side_weights;
    reg  [11:0]               side_parity;
    reg  [7:0]                side_tag;
    reg  [8*32-1:0]           bank_slot_ready;
    wire [1:0]                rd_entry;
    wire [3*ENGINES-1:0]      rd_slot;
    reg  [8*ENGINES*16-1:0]   bank_voxel;
    wire                      free_valid;
    wire [1:0]                free_entry;
    wire [ENGINES-1:0]        eng_valid;
    wire [ENGINES*128-1:0]    eng_corners;
    wire [ENGINES*24-1:0]     eng_offsets;
    wire [ENGINES*48-1:0]     eng_meta;

    tf_select #(.ENGINES(ENGINES)) dut (
        .clk             (clk),
        .rst             (rst),
        .stall           (stall),
        .scan_en         (1'b0),
        .alloc_valid     (alloc_valid),
        .alloc_entry     (alloc_entry),
        .side_entry      (side_entry),
        .side_weights    (side_weights),
        .side_parity     (side_parity),
        .side_tag        (side_tag),
        .bank_slot_ready (bank_slot_ready),
        .rd_entry        (rd_entry),
        .rd_slot         (rd_slot),
        .bank_voxel      (bank_voxel),
        .free_valid      (free_valid),
        .free_entry      (free_entry),
        .eng_valid       (eng_valid),
        .eng_corners     (eng_corners),
        .eng_offsets     (eng_offsets),
        .eng_meta        (eng_meta)
    );

    always #5 clk = ~clk;

    integer cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    // ----------------------------------------------------------------
    // Bank buffers and side table, as the issue unit keeps them
    // ----------------------------------------------------------------

    reg  [15:0] voxel_store [0:7][0:3][0:7];
    reg         written [0:7][0:3][0:7];
    reg         needed [0:7][0:3][0:7];
    integer     write_time [0:7][0:3][0:7];
    reg  [83:0] weight_store [0:3];
    reg  [11:0] parity_store [0:3];
    reg  [7:0]  tag_store [0:3];
    reg         entry_busy [0:3];

    integer bank;
    integer entry;
    integer slot;
    integer engine;

    always @(*) begin
        for (bank = 0; bank < 8; bank = bank + 1)
            for (entry = 0; entry < 4; entry = entry + 1)
                for (slot = 0; slot < 8; slot = slot + 1)
                    bank_slot_ready[32 * bank + 8 * entry + slot] = written[bank][entry][slot] | ~needed[bank][entry][slot];
        for (bank = 0; bank < 8; bank = bank + 1)
            for (engine = 0; engine < ENGINES; engine = engine + 1)
                if (written[bank][rd_entry][rd_slot[3 * engine +: 3]])
                    bank_voxel[16 * (ENGINES * bank + engine) +: 16] = voxel_store[bank][rd_entry][rd_slot[3 * engine +: 3]];
                else
                    bank_voxel[16 * (ENGINES * bank + engine) +: 16] = 16'hxxxx;
        side_weights = weight_store[side_entry];
        side_parity = parity_store[side_entry];
        side_tag = tag_store[side_entry];
    end

    // ----------------------------------------------------------------
    // Expected engine inputs
    // ----------------------------------------------------------------

    typedef struct {
        reg [ENGINES*128-1:0] corners;
        reg [ENGINES*24-1:0]  offsets;
        reg [45:0]            meta;
        reg [1:0]             entry;
        reg                   last;
    } engine_load_t;

    engine_load_t expected [$];
    integer       checks = 0;
    integer       errors = 0;

    // Parity select of one axis: pair p, voxel c (0 inner, 1 outer)
    function automatic integer parity_bit(input [3:0] parity, input integer pair, input integer voxel);
        parity_bit = parity[2 * pair + voxel];
    endfunction

    task automatic expect_sample(input integer entry);
        engine_load_t load;
        integer       group;
        integer       engine;
        integer       corner;
        integer       ax;
        integer       ay;
        integer       az;
        integer       source;
        reg   [83:0]  weights;
        reg   [11:0]  parity;
        weights = weight_store[entry];
        parity = parity_store[entry];
        for (group = 0; group < PAIR_CLOCKS; group = group + 1) begin
            for (engine = 0; engine < ENGINES; engine = engine + 1) begin
                slot = 2 * (group * ENGINES / 2) + engine;
                ax = slot % 2;
                ay = (slot / 2) % 2;
                az = slot / 4;
                for (corner = 0; corner < 8; corner = corner + 1) begin
                    source = 4 * parity_bit(parity[11:8], az, corner / 4) + 2 * parity_bit(parity[7:4], ay, (corner / 2) % 2)
                             + parity_bit(parity[3:0], ax, corner % 2);
                    load.corners[128 * engine + 16 * corner +: 16] = voxel_store[source][entry][slot];
                end
                load.offsets[24 * engine +: 24] = {weights[56 + 8 * az +: 8], weights[28 + 8 * ay +: 8], weights[8 * ax +: 8]};
                if (engine == 0)
                    load.meta = {tag_store[entry], 1'(az), 1'(ay), weights[83:72], weights[55:44], weights[27:16]};
            end
            load.entry = entry[1:0];
            load.last = (group == PAIR_CLOCKS - 1);
            expected.push_back(load);
        end
    endtask

    // ----------------------------------------------------------------
    // Checks at the engine register
    // ----------------------------------------------------------------

    integer taken = 0;
    integer bubbles = 0;
    reg     counting_bubbles = 1'b0;

    always @(posedge clk) begin
        if (!rst && eng_valid !== {ENGINES{eng_valid[0]}}) begin
            errors = errors + 1;
            $error("engines disagree on valid: %b", eng_valid);
        end
        if (!rst && !stall && eng_valid[0] === 1'b1) begin
            checks = checks + 1;
            if (expected.size() == 0) begin
                errors = errors + 1;
                $error("engine load without a sample");
            end else begin
                if (eng_corners !== expected[0].corners || eng_offsets !== expected[0].offsets
                    || eng_meta[45:0] !== expected[0].meta || eng_meta[47:46] !== 2'b00) begin
                    errors = errors + 1;
                    $error("engine load %0d of entry %0d differs: corners %h offsets %h meta %h, expected %h %h %h",
                           checks, expected[0].entry, eng_corners, eng_offsets, eng_meta, expected[0].corners,
                           expected[0].offsets, expected[0].meta);
                end
                for (engine = 1; engine < ENGINES; engine = engine + 1)
                    if (eng_meta[48 * engine +: 48] !== 48'd0) begin
                        errors = errors + 1;
                        $error("engine %0d carries metadata", engine);
                    end
                void'(expected.pop_front());
            end
        end
        // Once the first pair is in, a ready pair follows every clock
        if (counting_bubbles && taken != 0 && !rst && !stall && eng_valid[0] !== 1'b1 && expected.size() != 0)
            bubbles = bubbles + 1;
        if (!rst && eng_valid[0] === 1'b1)
            taken = taken + 1;
    end

    // ----------------------------------------------------------------
    // Issue side: allocation, slot writes, frees
    // ----------------------------------------------------------------

    integer next_entry = 0;
    integer alloc_percent = 100;
    integer write_delay_least = 1;
    integer write_delay_most = 1;
    integer samples = 0;
    integer freed_samples = 0;
    reg     allow_alloc = 1'b1;
    reg  [1:0] free_order = 2'd0;

    task automatic new_sample(input integer entry);
        integer axis;
        integer pair;
        integer inner;
        integer outer;
        reg [11:0] parity;
        integer bank;
        integer slot;
        integer px;
        integer py;
        integer pz;
        integer serves;
        parity = 12'd0;
        for (axis = 0; axis < 3; axis = axis + 1)
            for (pair = 0; pair < 2; pair = pair + 1) begin
                inner = $urandom_range(1);
                outer = ($urandom_range(3) == 0) ? inner : 1 - inner;
                parity[4 * axis + 2 * pair] = inner[0];
                parity[4 * axis + 2 * pair + 1] = outer[0];
            end
        parity_store[entry] = parity;
        weight_store[entry] = {$urandom, $urandom, $urandom};
        tag_store[entry] = 8'($urandom);
        for (bank = 0; bank < 8; bank = bank + 1)
            for (slot = 0; slot < 8; slot = slot + 1) begin
                px = bank % 2;
                py = (bank / 2) % 2;
                pz = bank / 4;
                serves = (parity[2 * (slot % 2)] == px || parity[2 * (slot % 2) + 1] == px)
                         && (parity[4 + 2 * ((slot / 2) % 2)] == py || parity[4 + 2 * ((slot / 2) % 2) + 1] == py)
                         && (parity[8 + 2 * (slot / 4)] == pz || parity[8 + 2 * (slot / 4) + 1] == pz);
                needed[bank][entry][slot] = (serves != 0);
                voxel_store[bank][entry][slot] = 16'($urandom);
                write_time[bank][entry][slot] = cycle + $urandom_range(write_delay_most, write_delay_least);
            end
    endtask

    // Frees come at clock edges, in allocation order
    always @(posedge clk) begin
        if (!rst && free_valid === 1'b1) begin
            if (free_entry !== free_order) begin
                errors = errors + 1;
                $error("entry %0d freed, expected %0d", free_entry, free_order);
            end
            entry_busy[free_entry] = 1'b0;
            free_order = free_order + 2'd1;
            freed_samples = freed_samples + 1;
        end
    end

    // The issue side acts between edges, so the select logic sees settled
    // inputs at every edge.
    always @(negedge clk) begin
        if (rst) begin
            alloc_valid = 1'b0;
            next_entry = 0;
            free_order = 2'd0;
            expected.delete();
            for (entry = 0; entry < 4; entry = entry + 1) begin
                entry_busy[entry] = 1'b0;
                for (bank = 0; bank < 8; bank = bank + 1)
                    for (slot = 0; slot < 8; slot = slot + 1) begin
                        written[bank][entry][slot] = 1'b1;
                        needed[bank][entry][slot] = 1'b1;
                    end
            end
        end else begin
            // Slots are written on their own schedule, also during a stall
            for (bank = 0; bank < 8; bank = bank + 1)
                for (entry = 0; entry < 4; entry = entry + 1)
                    for (slot = 0; slot < 8; slot = slot + 1)
                        if (entry_busy[entry] && needed[bank][entry][slot] && !written[bank][entry][slot]
                            && write_time[bank][entry][slot] <= cycle)
                            written[bank][entry][slot] = 1'b1;

            // An entry is allocated only while the stall is low
            alloc_valid = 1'b0;
            if (!stall && allow_alloc && !entry_busy[next_entry] && $urandom_range(99) < alloc_percent) begin
                alloc_valid = 1'b1;
                alloc_entry = next_entry[1:0];
                entry_busy[next_entry] = 1'b1;
                for (bank = 0; bank < 8; bank = bank + 1)
                    for (slot = 0; slot < 8; slot = slot + 1)
                        written[bank][next_entry][slot] = 1'b0;
                new_sample(next_entry);
                expect_sample(next_entry);
                samples = samples + 1;
                next_entry = (next_entry + 1) % 4;
            end
        end
    end

    // ----------------------------------------------------------------
    // Phases
    // ----------------------------------------------------------------

    integer phase_start;

    initial begin
        for (entry = 0; entry < 4; entry = entry + 1) begin
            weight_store[entry] = 84'd0;
            parity_store[entry] = 12'd0;
            tag_store[entry] = 8'd0;
            entry_busy[entry] = 1'b0;
        end

        repeat (3) @(negedge clk);
        rst = 1'b0;

        // Slots ready one clock after allocation: pairs go back to back
        counting_bubbles = 1'b1;
        repeat (400) @(negedge clk);
        counting_bubbles = 1'b0;
        if (bubbles != 0) begin
            errors = errors + 1;
            $error("%0d idle clocks while pairs were ready", bubbles);
        end
        $display("back to back: %0d samples in 400 clocks", freed_samples);
        if (freed_samples < 400 / PAIR_CLOCKS - 4) begin
            errors = errors + 1;
            $error("throughput below one sample per %0d clocks", PAIR_CLOCKS);
        end

        // Random write times and allocation gaps
        write_delay_least = 0;
        write_delay_most = 12;
        alloc_percent = 40;
        repeat (2000) @(negedge clk);

        // Random stalls as well
        repeat (3000) begin
            @(negedge clk);
            stall = ($urandom_range(99) < 25);
        end
        stall = 1'b0;

        // Reset in traffic
        @(negedge clk);
        rst = 1'b1;
        @(negedge clk);
        rst = 1'b0;
        repeat (1000) begin
            @(negedge clk);
            stall = ($urandom_range(99) < 10);
        end
        stall = 1'b0;

        // Drain
        allow_alloc = 1'b0;
        write_delay_most = 0;
        repeat (100) @(negedge clk);
        if (expected.size() != 0) begin
            errors = errors + 1;
            $error("%0d pairs never reached the engines", expected.size());
        end

        if (errors == 0 && checks > 1000)
            $display("PASS tf_select ENGINES=%0d: %0d engine loads, %0d samples", ENGINES, checks, samples);
        else begin
            $display("FAIL tf_select ENGINES=%0d: %0d errors in %0d engine loads", ENGINES, errors, checks);
            $error("tf_select unit test failed");
        end
        $finish;
    end

endmodule
