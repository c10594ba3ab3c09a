// ====================================================================
// shire_tf.v
// Shire-TF tricubic volume texture filter
// ====================================================================

module shire_tf #(
    parameter ENGINES = 4
) (
    input          tex_clk,
    input          rst_n,

    input          req_valid,
    output         req_ready,
    input          req_config,
    input  [19:0]  req_x,
    input  [19:0]  req_y,
    input  [19:0]  req_z,
    input  [7:0]   req_tag,

    output         res_valid,
    input          res_ready,
    output [15:0]  res_value,
    output [7:0]   res_tag,

    output         miss_valid,
    input          miss_ready,
    output [31:0]  miss_addr,

    input          fill_valid,
    output         fill_ready,
    input  [255:0] fill_data,

    input          scan_en,
    input  [15:0]  scan_in,
    output [15:0]  scan_out
);

    // Stall and reset copy of each region
    localparam LOOKUP  = 0;
    localparam ISSUE   = 1;
    localparam CHANNEL = 2;
    localparam SELECT  = 4;
    localparam ENGINE  = 5;
    localparam TREE    = 6;
    localparam REGIONS = 7;

    genvar bank;
    genvar lane;
    genvar engine;

    // ================================================================
    // Stall
    // ================================================================

    wire [REGIONS-1:0] rst;
    wire [REGIONS-1:0] stall;
    wire               miss_request;
    wire               almost_full;

    tf_stall #(
        .REGIONS (REGIONS)
    ) u_stall (
        .clk           (tex_clk),
        .rst_n         (rst_n),
        .stall_request (miss_request | almost_full),
        .rst           (rst),
        .stall         (stall)
    );

    // ================================================================
    // Request queue and brick tags
    // ================================================================

    wire           head_valid;
    wire           head_config;
    wire [59:0]    head_coordinates;
    wire [7:0]     head_tag;
    wire           take;

    tf_request u_request (
        .clk              (tex_clk),
        .rst              (rst[LOOKUP]),
        .rst_n            (rst_n),
        .stall            (stall[LOOKUP]),
        .scan_en          (scan_en),
        .req_valid        (req_valid),
        .req_ready        (req_ready),
        .req_config       (req_config),
        .req_x            (req_x),
        .req_y            (req_y),
        .req_z            (req_z),
        .req_tag          (req_tag),
        .head_valid       (head_valid),
        .head_config      (head_config),
        .head_coordinates (head_coordinates),
        .head_tag         (head_tag),
        .take             (take)
    );

    wire           lookup_valid;
    wire           leave;
    wire [1:0]     leave_entry;
    wire [31:0]    leave_slots;
    wire [47:0]    leave_voxels;
    wire [7:0]     leave_tag;
    wire           config_waiting;
    wire           free_valid;
    wire [1:0]     free_entry;
    wire           miss_start;
    wire           miss_busy;
    wire [26:0]    miss_brick;
    wire [3:0]     victim;
    wire           fill_done;
    wire [21:0]    volume_base;
    wire [9:0]     bricks_x;
    wire [18:0]    bricks_xy;

    tf_brick_tags u_brick_tags (
        .clk              (tex_clk),
        .rst              (rst[LOOKUP]),
        .stall            (stall[LOOKUP]),
        .scan_en          (scan_en),
        .head_valid       (head_valid),
        .head_config      (head_config),
        .head_coordinates (head_coordinates),
        .head_tag         (head_tag),
        .take             (take),
        .lookup_valid     (lookup_valid),
        .leave            (leave),
        .leave_entry      (leave_entry),
        .leave_slots      (leave_slots),
        .leave_voxels     (leave_voxels),
        .leave_tag        (leave_tag),
        .config_waiting   (config_waiting),
        .free_valid       (free_valid),
        .free_entry       (free_entry),
        .miss_request     (miss_request),
        .miss_start       (miss_start),
        .miss_busy        (miss_busy),
        .miss_brick       (miss_brick),
        .victim           (victim),
        .fill_done        (fill_done),
        .volume_base      (volume_base),
        .bricks_x         (bricks_x),
        .bricks_xy        (bricks_xy)
    );

    wire           fill_write;
    wire           fill_parity;
    wire [7:0]     fill_address;
    wire [255:0]   fill_beat;

    tf_miss_fill u_miss_fill (
        .clk          (tex_clk),
        .rst          (rst[LOOKUP]),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .miss_busy    (miss_busy),
        .miss_start   (miss_start),
        .miss_brick   (miss_brick),
        .victim       (victim),
        .volume_base  (volume_base),
        .bricks_x     (bricks_x),
        .bricks_xy    (bricks_xy),
        .miss_valid   (miss_valid),
        .miss_ready   (miss_ready),
        .miss_addr    (miss_addr),
        .fill_valid   (fill_valid),
        .fill_ready   (fill_ready),
        .fill_data    (fill_data),
        .fill_write   (fill_write),
        .fill_parity  (fill_parity),
        .fill_address (fill_address),
        .fill_beat    (fill_beat),
        .fill_done    (fill_done)
    );

    // ================================================================
    // Sub-fetch issue and weights
    // ================================================================

    wire           list_valid;
    wire           list_write;
    wire [1:0]     list_entry;
    wire [239:0]   list_words;
    wire [3:0]     listing;
    wire [127:0]   slot_table;
    wire [1:0]     side_entry;
    wire [83:0]    side_weights;
    wire [11:0]    side_parity;
    wire [7:0]     side_tag;

    tf_issue u_issue (
        .clk          (tex_clk),
        .rst          (rst[ISSUE]),
        .stall        (stall[ISSUE]),
        .scan_en      (scan_en),
        .head_valid   (head_valid),
        .lookup_valid (lookup_valid),
        .lookup_load  (take),
        .fractions    ({head_coordinates[47:40], head_coordinates[27:20], head_coordinates[7:0]}),
        .leave        (leave),
        .leave_entry  (leave_entry),
        .leave_slots  (leave_slots),
        .leave_voxels (leave_voxels),
        .leave_tag    (leave_tag),
        .list_valid   (list_valid),
        .list_write   (list_write),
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
    // Banks and SRAMs
    // ================================================================

    wire [1:0]              rd_entry;
    wire [3*ENGINES-1:0]    rd_slot;
    wire [8*32-1:0]         bank_slot_ready;
    wire [8*ENGINES*16-1:0] bank_voxel;

    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : channel
            localparam REGION = CHANNEL + bank / 4;
            localparam PX = bank % 2;
            localparam PY = (bank / 2) % 2;

            wire [63:0] fill_word;
            wire        sram_ce;
            wire        sram_we;
            wire [7:0]  sram_address;
            wire [63:0] sram_wdata;
            wire [63:0] sram_rdata;

            // Lane {dy[1], dx[1]} of the beat's 4x4 tile
            for (lane = 0; lane < 4; lane = lane + 1) begin : fill_lane
                localparam DX = 2 * (lane % 2) + PX;
                localparam DY = 2 * (lane / 2) + PY;

                assign fill_word[16*lane +: 16] = fill_beat[16*(4*DY + DX) +: 16];
            end

            tf_bank #(
                .ENGINES (ENGINES),
                .BANK    (bank)
            ) u_bank (
                .clk            (tex_clk),
                .rst            (rst[REGION]),
                .stall          (stall[REGION]),
                .scan_en        (scan_en),
                .list_valid     (list_valid),
                .list_entry     (list_entry),
                .list_words     (list_words[30*bank +: 30]),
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
                .slot_ready     (bank_slot_ready[32*bank +: 32]),
                .voxel          (bank_voxel[16*ENGINES*bank +: 16*ENGINES])
            );

            tf_sram u_sram (
                .clk   (tex_clk),
                .ce    (sram_ce),
                .we    (sram_we),
                .addr  (sram_address),
                .wdata (sram_wdata),
                .rdata (sram_rdata)
            );
        end
    endgenerate

    // ================================================================
    // Voxel select, engines and tree
    // ================================================================

    wire [ENGINES-1:0]     eng_valid;
    wire [ENGINES*128-1:0] eng_corners;
    wire [ENGINES*24-1:0]  eng_offsets;
    wire [ENGINES*48-1:0]  eng_meta;

    // The select network learns of an entry when its lists are written,
    // one clock after the sample leaves the lookup. Its slots read as not
    // ready until then, and the tag compare stays out of its gate enable.

    tf_select #(
        .ENGINES (ENGINES)
    ) u_select (
        .clk             (tex_clk),
        .rst             (rst[SELECT]),
        .stall           (stall[SELECT]),
        .scan_en         (scan_en),
        .alloc_valid     (list_write),
        .alloc_entry     (list_entry),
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

    wire [ENGINES-1:0]    lerp_valid;
    wire [ENGINES*18-1:0] lerp_value;
    wire [ENGINES*48-1:0] lerp_meta;

    generate
        for (engine = 0; engine < ENGINES; engine = engine + 1) begin : trilinear
            tf_engine u_engine (
                .clk        (tex_clk),
                .rst        (rst[ENGINE]),
                .stall      (stall[ENGINE]),
                .scan_en    (scan_en),
                .in_valid   (eng_valid[engine]),
                .in_corners (eng_corners[128*engine +: 128]),
                .in_offsets (eng_offsets[24*engine +: 24]),
                .in_meta    (eng_meta[48*engine +: 48]),
                .out_valid  (lerp_valid[engine]),
                .out_value  (lerp_value[18*engine +: 18]),
                .out_meta   (lerp_meta[48*engine +: 48])
            );
        end
    endgenerate

    wire           tree_valid;
    wire [17:0]    tree_value;
    wire [7:0]     tree_tag;

    tf_tree #(
        .ENGINES (ENGINES)
    ) u_tree (
        .clk       (tex_clk),
        .rst       (rst[TREE]),
        .stall     (stall[TREE]),
        .scan_en   (scan_en),
        .in_valid  (lerp_valid),
        .in_value  (lerp_value),
        .in_meta   (lerp_meta),
        .out_valid (tree_valid),
        .out_value (tree_value),
        .out_tag   (tree_tag)
    );

    tf_result u_result (
        .clk         (tex_clk),
        .rst         (rst[TREE]),
        .rst_n_pin   (rst_n),
        .stall       (stall[TREE]),
        .scan_en     (scan_en),
        .in_valid    (tree_valid),
        .in_value    (tree_value),
        .in_tag      (tree_tag),
        .res_valid   (res_valid),
        .res_ready   (res_ready),
        .res_value   (res_value),
        .res_tag     (res_tag),
        .almost_full (almost_full)
    );

    // ================================================================
    // Scan
    // ================================================================

    // The chains are stitched after placement. Until then the scan
    // inputs are open and the outputs are tied low.
    wire unused_scan_in = &{1'b0, scan_in};

    assign scan_out = 16'd0;

endmodule
