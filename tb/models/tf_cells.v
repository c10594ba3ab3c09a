// ====================================================================
// tf_cells.v
// Simulation models of the kit cells that the RTL instantiates
// ====================================================================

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

endmodule
/* verilator lint_on LATCH */
/* verilator lint_on DECLFILENAME */
