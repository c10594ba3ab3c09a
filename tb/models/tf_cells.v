// ====================================================================
// tf_cells.v
// Simulation models of the kit's clock gate cells
// ====================================================================

// ICGx2 is the cell of tf_clock_gate and ICGx1 the one that synthesis
// infers. Each gate counts itself in tf_probe at time 0 and reports the
// rising edges of GCLK while the testbench marks the block idle, so the
// idle clock check sees every gate in the RTL and in the netlists. The
// function is the kit's: the enable latch is open while CLK is low and
// takes ENA or SE.

/* verilator lint_off DECLFILENAME */
/* verilator lint_off LATCH */
module ICGx2_ASAP7_75t_L (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    reg enable_latch;

    always @(*) begin
        if (!CLK)
            enable_latch = ENA | SE;
    end

    assign GCLK = CLK & enable_latch;

    initial tf_probe::gate_watchers++;

    always @(posedge GCLK)
        if (tf_probe::quiet)
            tf_probe::gate_pulse($sformatf("%m"));

endmodule

module ICGx1_ASAP7_75t_L (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    reg enable_latch;

    always @(*) begin
        if (!CLK)
            enable_latch = ENA | SE;
    end

    assign GCLK = CLK & enable_latch;

    initial tf_probe::gate_watchers++;

    always @(posedge GCLK)
        if (tf_probe::quiet)
            tf_probe::gate_pulse($sformatf("%m"));

endmodule
/* verilator lint_on LATCH */
/* verilator lint_on DECLFILENAME */
