// ====================================================================
// tf_brick_tags_tb.sv
// Unit test of the clamp, tag lookup, pins and victim choice
// ====================================================================

module tf_brick_tags_tb;

    localparam int REQUESTS = 4000;

    logic         clk = 1'b0;
    logic         rst = 1'b1;
    logic         stall = 1'b0;
    logic         head_valid = 1'b0;
    logic         head_config = 1'b0;
    logic [59:0]  head_coordinates = '0;
    logic [7:0]   head_tag = '0;
    logic         free_valid = 1'b0;
    logic [1:0]   free_entry = '0;
    logic         fill_done = 1'b0;

    wire          take;
    wire          lookup_valid;
    wire          leave;
    wire  [1:0]   leave_entry;
    wire  [31:0]  leave_slots;
    wire  [47:0]  leave_voxels;
    wire  [7:0]   leave_tag;
    wire          config_waiting;
    wire          miss_request;
    wire          miss_start;
    wire          miss_busy;
    wire  [26:0]  miss_brick;
    wire  [3:0]   victim;
    wire  [21:0]  volume_base;
    wire  [9:0]   bricks_x;
    wire  [18:0]  bricks_xy;

    wire          config_leave = config_waiting & ~stall;

    always #0.5 clk = ~clk;

    tf_brick_tags dut (
        .clk              (clk),
        .rst              (rst),
        .stall            (stall),
        .scan_en          (1'b0),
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

    // ================================================================
    // Reference cache
    // ================================================================

    typedef struct {
        logic        config_packet;
        logic [59:0] coordinates;
        logic [7:0]  tag;
    } request_t;

    typedef struct {
        logic [26:0] brick [8];
        logic        need [8];
        logic [47:0] voxels;
    } footprint_t;

    int          errors = 0;
    int          leaves = 0;
    int          misses = 0;
    int          configs = 0;
    int          pin_waits = 0;

    logic [35:0] last = '0;
    logic        tag_valid [16];
    logic [26:0] tag_brick [16];
    int          order [$];
    logic [15:0] pins [4];
    logic        busy [4];
    logic [1:0]  alloc = '0;
    logic        in_lookup = 1'b0;
    request_t    looked_up;
    logic [21:0] expect_base = '0;
    logic [9:0]  expect_bricks_x = 10'd1;
    logic [18:0] expect_bricks_xy = 19'd1;
    logic [18:0] bricks_xy_due;
    logic        bricks_xy_pending = 1'b0;
    logic [26:0] missing_brick;
    int          expect_victim = -1;

    function automatic footprint_t footprint(logic [59:0] coordinates, logic [35:0] limits);
        footprint_t result;
        logic [8:0] low [3];
        logic [8:0] high [3];
        for (int axis = 0; axis < 3; axis++) begin
            int whole;
            int bound;
            int position [4];
            whole = coordinates[20*axis + 8 +: 12];
            bound = limits[12*axis +: 12];
            for (int index = 0; index < 4; index++) begin
                int n;
                n = whole + index - 1;
                if (n < 0)
                    n = 0;
                if (n > bound)
                    n = bound;
                position[index] = n;
            end
            low[axis] = 9'(position[0] >> 3);
            high[axis] = 9'(position[3] >> 3);
            for (int index = 0; index < 4; index++)
                result.voxels[16*axis + 4*index +: 4] = {(position[index] >> 3) != (position[0] >> 3), 3'(position[index] & 7)};
        end
        for (int brick = 0; brick < 8; brick++) begin
            result.need[brick] = ((brick & 1) == 0 || high[0] != low[0]) && ((brick & 2) == 0 || high[1] != low[1]) && ((brick & 4) == 0 || high[2] != low[2]);
            result.brick[brick] = {(brick & 4) ? high[2] : low[2], (brick & 2) ? high[1] : low[1], (brick & 1) ? high[0] : low[0]};
        end
        return result;
    endfunction

    function automatic int slot_of(logic [26:0] brick);
        for (int slot = 0; slot < 16; slot++)
            if (tag_valid[slot] && tag_brick[slot] == brick)
                return slot;
        return -1;
    endfunction

    function automatic logic [15:0] pinned_slots();
        logic [15:0] pinned;
        pinned = '0;
        for (int entry = 0; entry < 4; entry++)
            if (busy[entry])
                pinned |= pins[entry];
        return pinned;
    endfunction

    function automatic logic [15:0] own_slots(footprint_t print);
        logic [15:0] own;
        own = '0;
        for (int brick = 0; brick < 8; brick++)
            if (print.need[brick] && slot_of(print.brick[brick]) >= 0)
                own[slot_of(print.brick[brick])] = 1'b1;
        return own;
    endfunction

    function automatic int lowest_missing(footprint_t print);
        for (int brick = 0; brick < 8; brick++)
            if (print.need[brick] && slot_of(print.brick[brick]) < 0)
                return brick;
        return -1;
    endfunction

    // ================================================================
    // Model, stepped at every edge on the values before it
    // ================================================================

    always @(posedge clk) begin
        if (rst) begin
            last = '0;
            for (int slot = 0; slot < 16; slot++)
                tag_valid[slot] = 1'b0;
            order.delete();
            for (int slot = 0; slot < 16; slot++)
                order.push_back(slot);
            for (int entry = 0; entry < 4; entry++) begin
                busy[entry] = 1'b0;
                pins[entry] = '0;
            end
            alloc = '0;
            in_lookup = 1'b0;
        end else begin
            footprint_t print;
            logic       can_leave;
            logic       was_full;
            print = footprint(looked_up.coordinates, last);
            was_full = in_lookup;

            // The product of the brick counts lands one clock after the packet
            if (bricks_xy_pending) begin
                expect_bricks_xy = bricks_xy_due;
                bricks_xy_pending = 1'b0;
            end

            // Leave and miss decisions of this clock
            can_leave = in_lookup && !looked_up.config_packet && lowest_missing(print) < 0 && !busy[alloc] && !stall && $countones(pinned_slots() | own_slots(print)) <= 8;
            if (in_lookup && !looked_up.config_packet && lowest_missing(print) < 0 && !busy[alloc] && !stall && !can_leave)
                pin_waits++;
            if (leave !== can_leave) begin
                $error("leave %b, expected %b", leave, can_leave);
                errors++;
            end
            if (config_leave !== (in_lookup && looked_up.config_packet && !stall)) begin
                $error("config_leave %b, expected %b", config_leave, in_lookup && looked_up.config_packet && !stall);
                errors++;
            end
            if (miss_request !== (miss_busy || (in_lookup && !looked_up.config_packet && lowest_missing(print) >= 0))) begin
                $error("miss_request %b with busy %b", miss_request, miss_busy);
                errors++;
            end

            // The victim is chosen in the clock after the miss starts
            if (miss_start) begin
                logic [15:0] candidates;
                if (miss_brick !== missing_brick) begin
                    $error("miss brick %h, expected %h", miss_brick, missing_brick);
                    errors++;
                end
                candidates = ~pinned_slots() & ~own_slots(print);
                expect_victim = -1;
                foreach (order[index])
                    if (candidates[order[index]] && expect_victim < 0)
                        expect_victim = order[index];
                tag_valid[expect_victim] = 1'b0;
                misses++;
            end
            if (in_lookup && !looked_up.config_packet && lowest_missing(print) >= 0 && !miss_busy)
                missing_brick = print.brick[lowest_missing(print)];

            if (fill_done) begin
                tag_valid[expect_victim] = 1'b1;
                tag_brick[expect_victim] = missing_brick;
            end

            if (free_valid) begin
                busy[free_entry] = 1'b0;
                pins[free_entry] = '0;
            end

            if (leave) begin
                logic [15:0] own;
                automatic int used [$];
                automatic int unused [$];
                own = own_slots(print);
                if (leave_voxels !== print.voxels || leave_tag !== looked_up.tag || leave_entry !== alloc) begin
                    $error("leave: voxels %h tag %h entry %0d, expected %h %h %0d", leave_voxels, leave_tag, leave_entry, print.voxels, looked_up.tag, alloc);
                    errors++;
                end
                for (int brick = 0; brick < 8; brick++)
                    if (print.need[brick] && leave_slots[4*brick +: 4] !== 4'(slot_of(print.brick[brick]))) begin
                        $error("leave: brick %0d in slot %0d, expected %0d", brick, leave_slots[4*brick +: 4], slot_of(print.brick[brick]));
                        errors++;
                    end
                busy[alloc] = 1'b1;
                pins[alloc] = own;
                alloc++;
                foreach (order[index])
                    if (own[order[index]])
                        used.push_back(order[index]);
                    else
                        unused.push_back(order[index]);
                order = {unused, used};
                in_lookup = 1'b0;
                leaves++;
            end

            if (config_leave) begin
                for (int slot = 0; slot < 16; slot++)
                    tag_valid[slot] = 1'b0;
                expect_base = {looked_up.coordinates[57:52], looked_up.coordinates[39:32], looked_up.coordinates[19:12]};
                expect_bricks_x = 10'(looked_up.coordinates[11:3]) + 10'd1;
                bricks_xy_due = 19'((looked_up.coordinates[11:3] + 1) * (looked_up.coordinates[31:23] + 1));
                bricks_xy_pending = 1'b1;
                in_lookup = 1'b0;
                configs++;
            end

            if (take && was_full) begin
                $error("take while the lookup is full");
                errors++;
            end
            if (take) begin
                looked_up.config_packet = head_config;
                looked_up.coordinates = head_coordinates;
                looked_up.tag = head_tag;
                in_lookup = 1'b1;
                if (head_config)
                    last = {head_coordinates[51:40], head_coordinates[31:20], head_coordinates[11:0]};
            end else if (head_valid && !stall && !was_full) begin
                $error("lookup empty and no take");
                errors++;
            end
        end
    end

    always @(negedge clk) begin
        if (!rst) begin
            if (expect_victim >= 0 && misses > 0 && victim !== 4'(expect_victim)) begin
                $error("victim %0d, expected %0d", victim, expect_victim);
                errors++;
                expect_victim = victim;
            end
            if (volume_base !== expect_base || bricks_x !== expect_bricks_x || bricks_xy !== expect_bricks_xy) begin
                $error("volume %h %0d %0d, expected %h %0d %0d", volume_base, bricks_x, bricks_xy, expect_base, expect_bricks_x, expect_bricks_xy);
                errors++;
            end
        end
    end

    // ================================================================
    // Neighbours: stall register, fill, select and request queue
    // ================================================================

    int   result_hold = 0;
    int   fill_wait = -1;
    int   in_flight [$];
    int   age [4];

    always @(posedge clk) begin
        stall <= !rst && (miss_request || result_hold > 0);
        if (result_hold > 0)
            result_hold <= result_hold - 1;
        else if ($urandom_range(0, 60) == 0)
            result_hold <= $urandom_range(1, 12);
    end

    always @(negedge clk) begin
        fill_done = 1'b0;
        if (fill_wait > 0)
            fill_wait--;
        else if (fill_wait == 0) begin
            fill_done = 1'b1;
            fill_wait = -1;
        end
        if (miss_start)
            fill_wait = $urandom_range(1, 40);
    end

    always @(posedge clk) begin
        if (rst)
            in_flight.delete();
        else begin
            if (leave)
                in_flight.push_back(leave_entry);
            if (free_valid)
                void'(in_flight.pop_front());
        end
    end

    always @(negedge clk) begin
        free_valid = 1'b0;
        if (!stall && in_flight.size() != 0 && $urandom_range(0, 5) == 0) begin
            free_valid = 1'b1;
            free_entry = 2'(in_flight[0]);
        end
    end

    // Configuration fields: dimension minus one in [11:0] of each axis,
    // base address bits in the upper fields
    function automatic request_t random_request(int number);
        request_t request;
        request.config_packet = ($urandom_range(0, 150) == 0);
        request.tag = 8'(number);
        if (request.config_packet) begin
            request.coordinates[19:0] = {8'($urandom), 12'($urandom_range(0, 47))};
            request.coordinates[39:20] = {8'($urandom), 12'($urandom_range(0, 47))};
            request.coordinates[59:40] = {2'($urandom), 6'($urandom), 12'($urandom_range(0, 47))};
        end else begin
            for (int axis = 0; axis < 3; axis++)
                request.coordinates[20*axis +: 20] = {12'($urandom_range(0, 56)), 8'($urandom)};
        end
        return request;
    endfunction

    initial begin
        request_t requests [$];
        int       taken;
        int       clocks;

        for (int number = 0; number < REQUESTS; number++)
            requests.push_back(random_request(number));
        requests[0].config_packet = 1'b1;
        requests[0].coordinates = {8'd0, 12'd31, 8'd0, 12'd31, 8'd0, 12'd31};

        repeat (3) @(negedge clk);
        rst = 1'b0;
        taken = 0;
        clocks = 0;
        while (taken < REQUESTS && clocks < 200 * REQUESTS) begin
            head_valid = ($urandom_range(0, 3) != 0);
            head_config = requests[taken].config_packet;
            head_coordinates = requests[taken].coordinates;
            head_tag = requests[taken].tag;
            @(posedge clk);
            if (take)
                taken++;
            @(negedge clk);
            clocks++;
        end
        head_valid = 1'b0;
        repeat (200) @(negedge clk);

        if (taken != REQUESTS || in_lookup) begin
            $error("%0d of %0d requests taken, lookup %s", taken, REQUESTS, in_lookup ? "still full" : "empty");
            errors++;
        end
        if (misses < 100 || pin_waits == 0) begin
            $error("weak run: %0d misses, %0d clocks held by pins", misses, pin_waits);
            errors++;
        end
        if (errors == 0)
            $display("PASS tf_brick_tags: %0d samples left, %0d misses, %0d configurations, %0d clocks held by pins", leaves, misses, configs, pin_waits);
        else
            $display("FAIL tf_brick_tags: %0d errors", errors);
        $finish;
    end

endmodule
