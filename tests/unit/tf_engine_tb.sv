// ====================================================================
// tf_engine_tb.sv
// Unit test of the trilinear engine against the lerp formula
// ====================================================================

module tf_engine_tb;

    reg          clk = 1'b0;
    reg          rst = 1'b1;
    reg          stall = 1'b0;
    reg          in_valid = 1'b0;
    reg  [127:0] in_corners = 128'd0;
    reg  [23:0]  in_offsets = 24'd0;
    reg  [47:0]  in_meta = 48'd0;
    wire         out_valid;
    wire [17:0]  out_value;
    wire [47:0]  out_meta;

    tf_engine dut (
        .clk        (clk),
        .rst        (rst),
        .stall      (stall),
        .scan_en    (1'b0),
        .in_valid   (in_valid),
        .in_corners (in_corners),
        .in_offsets (in_offsets),
        .in_meta    (in_meta),
        .out_valid  (out_valid),
        .out_value  (out_value),
        .out_meta   (out_meta)
    );

    always #5 clk = ~clk;

    // ----------------------------------------------------------------
    // Reference arithmetic
    // ----------------------------------------------------------------

    function automatic [17:0] lerp(input [17:0] a, input [17:0] b, input [7:0] t);
        lerp = 18'(({8'd0, a} * (26'd256 - t) + {8'd0, b} * t + 26'd128) >> 8);
    endfunction

    function automatic [17:0] trilinear(input [127:0] corners, input [23:0] offsets);
        reg [17:0] p [0:3];
        reg [17:0] q [0:1];
        integer    lane;
        for (lane = 0; lane < 4; lane = lane + 1)
            p[lane] = lerp({corners[32 * lane +: 16], 2'b00}, {corners[32 * lane + 16 +: 16], 2'b00}, offsets[7:0]);
        for (lane = 0; lane < 2; lane = lane + 1)
            q[lane] = lerp(p[2 * lane], p[2 * lane + 1], offsets[15:8]);
        trilinear = lerp(q[0], q[1], offsets[23:16]);
    endfunction

    // ----------------------------------------------------------------
    // Expected results and latency
    // ----------------------------------------------------------------

    reg  [17:0] expected_value [$];
    reg  [47:0] expected_meta [$];
    reg  [5:0]  model_valid = 6'd0;
    integer     checks = 0;
    integer     errors = 0;

    always @(posedge clk) begin
        if (rst) begin
            model_valid <= 6'd0;
            expected_value.delete();
            expected_meta.delete();
        end else if (~stall) begin
            model_valid <= {model_valid[4:0], in_valid};
            if (in_valid) begin
                expected_value.push_back(trilinear(in_corners, in_offsets));
                expected_meta.push_back(in_meta);
            end
            if (out_valid) begin
                checks = checks + 1;
                if (expected_value.size() == 0) begin
                    errors = errors + 1;
                    $error("result without a sample");
                end else if (out_value !== expected_value[0] || out_meta !== expected_meta[0]) begin
                    errors = errors + 1;
                    $error("value %0d meta %h, expected %0d meta %h", out_value, out_meta, expected_value[0],
                           expected_meta[0]);
                end
                if (expected_value.size() != 0) begin
                    void'(expected_value.pop_front());
                    void'(expected_meta.pop_front());
                end
            end
        end
        if (!rst && out_valid !== model_valid[5]) begin
            errors = errors + 1;
            $error("out_valid %b, expected %b after six stages", out_valid, model_valid[5]);
        end
    end

    // ----------------------------------------------------------------
    // Stimulus
    // ----------------------------------------------------------------

    function automatic [15:0] voxel(input integer mode);
        case ($urandom_range(mode))
            0:       voxel = 16'd0;
            1:       voxel = 16'hffff;
            2:       voxel = 16'($urandom_range(15));
            default: voxel = 16'($urandom);
        endcase
    endfunction

    function automatic [7:0] offset();
        case ($urandom_range(3))
            0:       offset = 8'd0;
            1:       offset = 8'd51;
            default: offset = 8'($urandom_range(51));
        endcase
    endfunction

    integer step;
    integer corner;
    integer stall_percent;
    integer valid_percent;

    initial begin
        repeat (3) @(negedge clk);
        rst = 1'b0;

        for (step = 0; step < 6000; step = step + 1) begin
            @(negedge clk);
            stall_percent = (step < 2000) ? 0 : 30;
            valid_percent = (step < 1000) ? 100 : 60;
            stall = ($urandom_range(99) < stall_percent);
            in_valid = ($urandom_range(99) < valid_percent);
            for (corner = 0; corner < 8; corner = corner + 1)
                in_corners[16 * corner +: 16] = voxel(step < 3000 ? 4 : 3);
            in_offsets = {offset(), offset(), offset()};
            in_meta = {$urandom, $urandom};
            if (step == 4500) begin
                rst = 1'b1;
                @(negedge clk);
                rst = 1'b0;
            end
        end

        @(negedge clk);
        in_valid = 1'b0;
        stall = 1'b0;
        repeat (10) @(negedge clk);
        if (expected_value.size() != 0) begin
            errors = errors + 1;
            $error("%0d samples never came out", expected_value.size());
        end

        if (errors == 0 && checks > 3000)
            $display("PASS tf_engine: %0d results", checks);
        else
            $display("FAIL tf_engine: %0d errors in %0d results", errors, checks);
        if (errors != 0 || checks <= 3000)
            $error("tf_engine unit test failed");
        $finish;
    end

endmodule
