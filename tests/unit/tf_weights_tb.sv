// ====================================================================
// tf_weights_tb.sv
// Unit test of the weight generator, every fraction
// ====================================================================

module tf_weights_tb;

    reg         clk = 1'b0;
    reg         rst = 1'b1;
    reg  [2:0]  stage_load = 3'b000;
    reg  [7:0]  fraction = 8'd0;
    wire [11:0] g1;
    wire [7:0]  h0;
    wire [7:0]  h1;

    tf_weights dut (
        .clk        (clk),
        .rst        (rst),
        .stage_load (stage_load),
        .fraction   (fraction),
        .g1         (g1),
        .h0         (h0),
        .h1         (h1)
    );

    always #5 clk = ~clk;

    // ----------------------------------------------------------------
    // Weight formulas of the specification
    // ----------------------------------------------------------------

    function automatic longint weight_s(input longint f);
        weight_s = -2 * f * f * f + 768 * f * f + 196608 * f + 16777216;
    endfunction

    function automatic [11:0] expected_g1(input longint f);
        expected_g1 = 12'((weight_s(f) * 43691 + (64'd1 << 29)) >> 30);
    endfunction

    function automatic [7:0] expected_h0(input longint f);
        longint a;
        longint d;
        a = 256 - f;
        d = 100663296 - weight_s(f);
        expected_h0 = 8'((512 * a * a * a + d) / (2 * d));
    endfunction

    function automatic [7:0] expected_h1(input longint f);
        longint s;
        s = weight_s(f);
        expected_h1 = 8'((512 * f * f * f + s) / (2 * s));
    endfunction

    // ----------------------------------------------------------------
    // Fractions held by the three stages
    // ----------------------------------------------------------------

    reg  [7:0] model_s1;
    reg  [7:0] model_s2;
    reg  [7:0] model_s3;
    reg  [2:0] model_valid = 3'b000;

    always @(posedge clk) begin
        if (stage_load[0]) begin
            model_s1 <= fraction;
            model_valid[0] <= 1'b1;
        end
        if (stage_load[1]) begin
            model_s2 <= model_s1;
            model_valid[1] <= model_valid[0];
        end
        if (stage_load[2]) begin
            model_s3 <= model_s2;
            model_valid[2] <= model_valid[1];
        end
    end

    integer checks = 0;
    integer errors = 0;

    task automatic check_outputs;
        if (model_valid[2]) begin
            checks = checks + 1;
            if (g1 !== expected_g1(model_s3) || h0 !== expected_h0(model_s3) || h1 !== expected_h1(model_s3)) begin
                errors = errors + 1;
                $error("fraction %0d: g1 %0d h0 %0d h1 %0d, expected %0d %0d %0d", model_s3, g1, h0, h1,
                       expected_g1(model_s3), expected_h0(model_s3), expected_h1(model_s3));
            end
        end
    endtask

    // ----------------------------------------------------------------
    // Stimulus
    // ----------------------------------------------------------------

    integer step;
    integer seen [0:255];
    integer missing;

    initial begin
        for (step = 0; step < 256; step = step + 1)
            seen[step] = 0;

        repeat (2) @(posedge clk);
        rst <= 1'b0;

        // Every fraction, one per clock
        for (step = 0; step < 259; step = step + 1) begin
            fraction <= step[7:0];
            stage_load <= 3'b111;
            @(posedge clk);
            #1;
            check_outputs();
            if (model_valid[2])
                seen[model_s3] = seen[model_s3] + 1;
        end

        // Random fractions with stages that hold
        for (step = 0; step < 4000; step = step + 1) begin
            fraction <= 8'($urandom);
            stage_load <= 3'($urandom);
            @(posedge clk);
            #1;
            check_outputs();
        end

        missing = 0;
        for (step = 0; step < 256; step = step + 1)
            if (seen[step] == 0)
                missing = missing + 1;
        if (missing != 0) begin
            errors = errors + 1;
            $error("%0d fractions were never checked", missing);
        end

        if (errors == 0)
            $display("PASS tf_weights: %0d checks", checks);
        else
            $display("FAIL tf_weights: %0d errors in %0d checks", errors, checks);
        $finish;
    end

endmodule
