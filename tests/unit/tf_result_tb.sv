// ====================================================================
// tf_result_tb.sv
// Unit test of the result rounding, queue and handshake
// ====================================================================

module tf_result_tb;

    reg         clk = 1'b0;
    reg         rst_n_pin = 1'b0;
    reg         rst = 1'b1;
    reg         stall = 1'b0;
    reg         miss = 1'b0;
    reg         in_valid = 1'b0;
    reg  [17:0] in_value = 18'd0;
    reg  [7:0]  in_tag = 8'd0;
    wire        res_valid;
    reg         res_ready = 1'b0;
    wire [15:0] res_value;
    wire [7:0]  res_tag;
    wire        almost_full;

    tf_result dut (
        .clk         (clk),
        .rst         (rst),
        .rst_n_pin   (rst_n_pin),
        .stall       (stall),
        .scan_en     (1'b0),
        .in_valid    (in_valid),
        .in_value    (in_value),
        .in_tag      (in_tag),
        .res_valid   (res_valid),
        .res_ready   (res_ready),
        .res_value   (res_value),
        .res_tag     (res_tag),
        .almost_full (almost_full)
    );

    always #5 clk = ~clk;

    // ----------------------------------------------------------------
    // Registered reset and stall, as the block makes them
    // ----------------------------------------------------------------

    reg pin_sampled = 1'b0;

    always @(posedge clk) begin
        pin_sampled <= rst_n_pin;
        rst <= ~rst_n_pin;
        stall <= ~rst & (almost_full | miss);
    end

    // ----------------------------------------------------------------
    // Tree output register: holds through a stall
    // ----------------------------------------------------------------

    integer result_percent = 50;

    function automatic [17:0] tree_value();
        case ($urandom_range(5))
            0:       tree_value = 18'd262143;
            1:       tree_value = 18'd262142;
            2:       tree_value = 18'($urandom_range(3));
            default: tree_value = 18'($urandom);
        endcase
    endfunction

    always @(posedge clk) begin
        if (rst)
            in_valid <= 1'b0;
        else if (!stall) begin
            in_valid <= ($urandom_range(99) < result_percent);
            in_value <= tree_value();
            in_tag <= 8'($urandom);
        end
    end

    // ----------------------------------------------------------------
    // Scoreboard
    // ----------------------------------------------------------------

    reg  [15:0] expected_value [$];
    reg  [7:0]  expected_tag [$];
    integer     occupancy = 0;
    integer     checks = 0;
    integer     errors = 0;
    reg         held_valid = 1'b0;
    reg  [15:0] held_value;
    reg  [7:0]  held_tag;

    function automatic [15:0] unorm16(input [17:0] value);
        unorm16 = ({1'b0, value} + 19'd2 > 19'd262143) ? 16'hffff : 16'(({1'b0, value} + 19'd2) >> 2);
    endfunction

    always @(posedge clk) begin
        // Outputs hold while a result waits
        if (rst_n_pin && held_valid && (res_valid !== 1'b1 || res_value !== held_value || res_tag !== held_tag)) begin
            errors = errors + 1;
            $error("result changed while it waited");
        end
        held_valid = rst_n_pin && res_valid === 1'b1 && res_ready !== 1'b1;
        held_value = res_value;
        held_tag = res_tag;

        if (!rst_n_pin) begin
            // At the first edge with rst_n low the result is withdrawn
        end else if (res_valid === 1'b1 && res_ready === 1'b1) begin
            checks = checks + 1;
            if (expected_value.size() == 0) begin
                errors = errors + 1;
                $error("result without a sample");
            end else begin
                if (res_value !== expected_value[0] || res_tag !== expected_tag[0]) begin
                    errors = errors + 1;
                    $error("result %h tag %h, expected %h tag %h", res_value, res_tag, expected_value[0], expected_tag[0]);
                end
                void'(expected_value.pop_front());
                void'(expected_tag.pop_front());
            end
        end
        if (in_valid && !stall) begin
            expected_value.push_back(unorm16(in_value));
            expected_tag.push_back(in_tag);
        end
        if (expected_value.size() > 4) begin
            errors = errors + 1;
            $error("%0d results held, more than the queue's 4", expected_value.size());
        end
        if (rst) begin
            expected_value.delete();
            expected_tag.delete();
        end
    end

    // Flags seen by the stall logic, checked between edges
    always @(negedge clk) begin
        if (!rst) begin
            if (almost_full !== (expected_value.size() >= 3)) begin
                errors = errors + 1;
                $error("almost_full %b with %0d results held", almost_full, expected_value.size());
            end
            if (res_valid !== (pin_sampled && expected_value.size() != 0)) begin
                errors = errors + 1;
                $error("res_valid %b with %0d results held", res_valid, expected_value.size());
            end
        end
        if (!pin_sampled && res_valid !== 1'b0) begin
            errors = errors + 1;
            $error("res_valid high after rst_n was sampled low");
        end
    end

    // ----------------------------------------------------------------
    // Phases
    // ----------------------------------------------------------------

    integer step;
    integer ready_percent;
    integer miss_percent;

    initial begin
        repeat (5) @(negedge clk);
        rst_n_pin = 1'b1;

        for (step = 0; step < 20000; step = step + 1) begin
            @(negedge clk);
            case ((step / 2000) % 5)
                0:       ready_percent = 100;
                1:       ready_percent = 50;
                2:       ready_percent = 10;
                3:       ready_percent = 90;
                default: ready_percent = 0;
            endcase
            miss_percent = ((step / 1000) % 3 == 1) ? 20 : 0;
            result_percent = ((step / 3000) % 2 == 0) ? 50 : 100;
            res_ready = ($urandom_range(99) < ready_percent);
            miss = ($urandom_range(99) < miss_percent);

            // Reset from the pin, at least 4 clocks, in traffic
            if (step % 3111 == 3000) begin
                rst_n_pin = 1'b0;
                repeat (4 + $urandom_range(2)) begin
                    @(negedge clk);
                    res_ready = $urandom_range(1);
                end
                rst_n_pin = 1'b1;
            end
        end

        // Drain
        miss = 1'b0;
        result_percent = 0;
        res_ready = 1'b1;
        repeat (20) @(negedge clk);
        if (expected_value.size() != 0) begin
            errors = errors + 1;
            $error("%0d results never left", expected_value.size());
        end

        if (errors == 0 && checks > 5000)
            $display("PASS tf_result: %0d results", checks);
        else begin
            $display("FAIL tf_result: %0d errors in %0d results", errors, checks);
            $error("tf_result unit test failed");
        end
        $finish;
    end

endmodule
