// ====================================================================
// tf_miss_fill.v
// Miss address, miss handshake and fill beat capture
// ====================================================================

module tf_miss_fill (
    input              clk,
    input              rst,
    input              rst_n,
    input              scan_en,

    input              miss_busy,
    input              miss_start,
    input      [26:0]  miss_brick,
    input      [3:0]   victim,
    input      [21:0]  volume_base,
    input      [9:0]   bricks_x,
    input      [18:0]  bricks_xy,

    output reg         miss_valid,
    input              miss_ready,
    output     [31:0]  miss_addr,

    input              fill_valid,
    output reg         fill_ready,
    input      [255:0] fill_data,

    output             fill_write,
    output             fill_parity,
    output     [7:0]   fill_address,
    output     [255:0] fill_beat,
    output             fill_done
);

    reg          address_valid;
    reg  [21:0]  plane_low;
    reg  [16:0]  plane_high;
    reg  [18:0]  row_offset;
    reg  [21:0]  column_offset;
    reg  [21:0]  brick_address;

    reg          outstanding;
    reg  [4:0]   beat;
    reg          capture_valid;
    reg  [4:0]   capture_beat;
    reg  [255:0] capture_data;

    wire miss_enable = rst | miss_busy;
    wire miss_clk;

    tf_clock_gate miss_gate (
        .clk         (clk),
        .enable      (miss_enable),
        .test_enable (scan_en),
        .gated_clk   (miss_clk)
    );

    // ================================================================
    // Miss address
    // ================================================================

    // base + ((bz * BY + by) * BX + bx) * 1024, in bricks modulo 2^22,
    // with BX * BY taken from the configuration. The plane product is
    // split in two halves of bz so that each clock holds one short product.
    wire [8:0]   brick_x = miss_brick[8:0];
    wire [8:0]   brick_y = miss_brick[17:9];
    wire [8:0]   brick_z = miss_brick[26:18];
    wire [21:0]  plane_low_product = brick_z[4:0] * bricks_xy;
    wire [16:0]  plane_high_product = brick_z[8:5] * bricks_xy[16:0];
    wire [18:0]  row_product = brick_y * bricks_x;
    wire [21:0]  column_sum = {13'd0, brick_x} + volume_base;

    always @(posedge miss_clk) begin
        if (rst)
            address_valid <= 1'b0;
        else
            address_valid <= miss_start;
    end

    always @(posedge miss_clk) begin
        if (miss_start) begin
            plane_low <= plane_low_product;
            plane_high <= plane_high_product;
            row_offset <= row_product;
            column_offset <= column_sum;
        end
    end

    always @(posedge miss_clk) begin
        if (address_valid)
            brick_address <= plane_low + {plane_high, 5'd0} + {3'd0, row_offset} + column_offset;
    end

    assign miss_addr = {brick_address, 10'd0};

    // The handshake registers run from the ungated clock and take the
    // reset from the pin.
    wire sent = miss_valid & miss_ready;

    always @(posedge clk) begin
        miss_valid <= rst_n & (address_valid | (miss_valid & ~miss_ready));
        fill_ready <= rst_n;
    end

    // ================================================================
    // Fill beats
    // ================================================================

    wire accept = fill_valid & fill_ready & outstanding;

    always @(posedge miss_clk) begin
        if (rst) begin
            outstanding <= 1'b0;
            beat <= 5'd0;
            capture_valid <= 1'b0;
        end else begin
            if (sent)
                outstanding <= 1'b1;
            else if (accept & (&beat))
                outstanding <= 1'b0;
            if (sent)
                beat <= 5'd0;
            else if (accept)
                beat <= beat + 5'd1;
            capture_valid <= accept;
        end
    end

    always @(posedge miss_clk) begin
        if (accept) begin
            capture_beat <= beat;
            capture_data <= fill_data;
        end
    end

    // Beat k writes word {slot, k[4:3], k[1], k[0]} of the banks of z parity k[2]
    assign fill_write = capture_valid;
    assign fill_parity = capture_beat[2];
    assign fill_address = {victim, capture_beat[4:3], capture_beat[1:0]};
    assign fill_beat = capture_data;
    assign fill_done = capture_valid & (&capture_beat);

endmodule
