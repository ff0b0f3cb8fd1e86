// Clock gate cell without its latch, for the formal tools.
module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    wire gate_open = GATE | SCE;

    assign GCLK = CLK & gate_open;

endmodule
