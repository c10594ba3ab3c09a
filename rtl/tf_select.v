// ====================================================================
// tf_select.v
// Sub-fetch pair sequencing and corner select into the engines
// ====================================================================

module tf_select #(
    parameter ENGINES = 2
) (
    input                       clk,
    input                       rst,
    input                       stall,
    input                       scan_en,
    input                       alloc_valid,
    input  [1:0]                alloc_entry,
    output [1:0]                side_entry,
    input  [83:0]               side_weights,
    input  [11:0]               side_parity,
    input  [7:0]                side_tag,
    input  [8*32-1:0]           bank_slot_ready,
    output [1:0]                rd_entry,
    output [3*ENGINES-1:0]      rd_slot,
    input  [8*ENGINES*16-1:0]   bank_voxel,
    output                      free_valid,
    output [1:0]                free_entry,
    output [ENGINES-1:0]        eng_valid,
    output [ENGINES*128-1:0]    eng_corners,
    output [ENGINES*24-1:0]     eng_offsets,
    output [ENGINES*48-1:0]     eng_meta
);

    // ----------------------------------------------------------------
    // Sequencing state
    // ----------------------------------------------------------------

    reg  [1:0] head;
    reg  [1:0] pair;
    reg  [3:0] pending;
    reg        engine_valid;

    wire gate_enable = rst | (~stall & (|pending | engine_valid | alloc_valid));
    wire gated_clk;

    tf_clock_gate unit_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // ----------------------------------------------------------------
    // Readiness of the next pairs
    // ----------------------------------------------------------------

    // Engine e takes slot 2 * pair + e, so at 4 engines one clock takes
    // the pairs (0, k) and (1, k) together.
    wire [3*ENGINES-1:0] slot;
    wire [ENGINES-1:0]   slot_ready;
    wire [7:0]           entry_ready [0:7];
    wire [7:0]           all_banks_ready;

    genvar bank;
    genvar engine;
    genvar corner;

    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : bank_entry
            assign entry_ready[bank] = bank_slot_ready[32 * bank + 8 * head +: 8];
        end
    endgenerate

    assign all_banks_ready = entry_ready[0] & entry_ready[1] & entry_ready[2] & entry_ready[3] & entry_ready[4] & entry_ready[5] & entry_ready[6] & entry_ready[7];

    generate
        for (engine = 0; engine < ENGINES; engine = engine + 1) begin : engine_slot
            localparam [2:0] LANE = engine;

            assign slot[3 * engine +: 3] = {pair, 1'b0} + LANE;
            assign slot_ready[engine] = all_banks_ready[slot[3 * engine +: 3]];
        end
    endgenerate

    // Pairs per clock, ENGINES / 2. The counter wraps after the last.
    localparam [1:0] PAIR_STEP = ENGINES[2:1];

    wire [1:0] pair_next = pair + PAIR_STEP;
    wire       last_pair = (pair_next == 2'd0);

    // Next pairs into the engines
    wire take = ~rst & ~stall & pending[head] & (&slot_ready);
    wire take_last = take & last_pair;

    // ----------------------------------------------------------------
    // Sequencing registers
    // ----------------------------------------------------------------

    wire [3:0] allocated = alloc_valid ? (4'b0001 << alloc_entry) : 4'b0000;
    wire [3:0] freed = take_last ? (4'b0001 << head) : 4'b0000;

    always @(posedge gated_clk) begin
        if (rst) begin
            head <= 2'd0;
            pair <= 2'd0;
            pending <= 4'b0000;
            engine_valid <= 1'b0;
        end else if (~stall) begin
            pending <= (pending & ~freed) | allocated;
            engine_valid <= take;
            if (take)
                pair <= pair_next;
            if (take_last)
                head <= head + 2'd1;
        end
    end

    assign side_entry = head;
    assign rd_entry = head;
    assign rd_slot = slot;
    assign free_valid = take_last;
    assign free_entry = head;

    // ----------------------------------------------------------------
    // Engine register: corner select, offsets and weights
    // ----------------------------------------------------------------

    wire [3:0] parity_x = side_parity[3:0];
    wire [3:0] parity_y = side_parity[7:4];
    wire [3:0] parity_z = side_parity[11:8];

    reg  [ENGINES*128-1:0] corners;
    reg  [ENGINES*24-1:0]  offsets;
    reg  [45:0]            meta;

    generate
        for (engine = 0; engine < ENGINES; engine = engine + 1) begin : engine_input
            wire ax = slot[3 * engine];
            wire ay = slot[3 * engine + 1];
            wire az = slot[3 * engine + 2];

            wire [7:0] tx = ax ? side_weights[15:8] : side_weights[7:0];
            wire [7:0] ty = ay ? side_weights[43:36] : side_weights[35:28];
            wire [7:0] tz = az ? side_weights[71:64] : side_weights[63:56];

            for (corner = 0; corner < 8; corner = corner + 1) begin : corner_select
                // Corner (cx, cy, cz) lies in the bank of its voxel parities
                wire [2:0] source = {parity_z[2 * az + corner / 4], parity_y[2 * ay + (corner / 2) % 2], parity_x[2 * ax + corner % 2]};
                wire [15:0] voxel = bank_voxel[16 * (ENGINES * source + engine) +: 16];

                always @(posedge gated_clk) begin
                    if (take)
                        corners[128 * engine + 16 * corner +: 16] <= voxel;
                end
            end

            always @(posedge gated_clk) begin
                if (take)
                    offsets[24 * engine +: 24] <= {tz, ty, tx};
            end
        end
    endgenerate

    // The tree reads the sample's weights and tag from engine 0 alone, so
    // the other engines get no metadata.
    always @(posedge gated_clk) begin
        if (take)
            meta <= {side_tag, slot[2], slot[1], side_weights[83:72], side_weights[55:44], side_weights[27:16]};
    end

    assign eng_valid = {ENGINES{engine_valid}};
    assign eng_corners = corners;
    assign eng_offsets = offsets;
    assign eng_meta = {{(ENGINES * 48 - 46){1'b0}}, meta};

endmodule
