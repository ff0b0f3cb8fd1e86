// Four-state reset check: no control output of the top is unknown after reset.
`timescale 1ns/1ps
module reset_xcheck_tb;

    reg clk = 1'b0;
    reg pclk = 1'b0;
    reg rst_n = 1'b1;
    reg presetn = 1'b1;
    reg apply_reset = 1'b1;

    wire [63:0] eng_data;
    wire        eng_sof;
    wire        eng_valid;
    wire [63:0] ro_data;
    wire        ro_valid;
    wire        ro_last;
    wire [31:0] apb_prdata;
    wire        apb_pready;
    wire        apb_pslverr;
    wire [7:0]  scan_out;

    integer cycle;
    integer unknown_count;

    always #4.158 clk = ~clk;
    always #20.0 pclk = ~pclk;

    vattern_top dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .pclk        (pclk),
        .presetn     (presetn),
        .adc_sample  (144'd0),
        .adc_gain    (12'd0),
        .ttc_strobe  (1'b0),
        .ttc_l0a     (1'b0),
        .ttc_bcr     (1'b0),
        .ttc_ecr     (1'b0),
        .eng_data    (eng_data),
        .eng_sof     (eng_sof),
        .eng_valid   (eng_valid),
        .ro_data     (ro_data),
        .ro_valid    (ro_valid),
        .ro_ready    (1'b1),
        .ro_last     (ro_last),
        .apb_psel    (1'b0),
        .apb_penable (1'b0),
        .apb_pwrite  (1'b0),
        .apb_paddr   (12'd0),
        .apb_pwdata  (32'd0),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (8'd0),
        .scan_out    (scan_out)
    );

    // RESET AT THE SPECIFIED MINIMUM LENGTHS
    initial begin
        if ($test$plusargs("no_reset")) begin
            apply_reset = 1'b0;
        end
        unknown_count = 0;
        #1;
        if (apply_reset) begin
            rst_n = 1'b0;
            presetn = 1'b0;
        end
        #160.0;
        rst_n = 1'b1;
        presetn = 1'b1;
        #40.0;
        for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
            @(negedge clk);
            if ((^{eng_sof, eng_valid, ro_valid, ro_last}) === 1'bx) begin
                unknown_count = unknown_count + 1;
                if (unknown_count < 5) begin
                    $display("unknown clk control output at cycle %0d: eng_sof=%b eng_valid=%b ro_valid=%b ro_last=%b", cycle, eng_sof, eng_valid, ro_valid, ro_last);
                end
            end
            if ((^{apb_pready, apb_pslverr}) === 1'bx) begin
                unknown_count = unknown_count + 1;
                if (unknown_count < 5) begin
                    $display("unknown pclk control output at cycle %0d: apb_pready=%b apb_pslverr=%b", cycle, apb_pready, apb_pslverr);
                end
            end
        end
        if (unknown_count == 0) begin
            $display("XCHECK PASS: control outputs known for 200 cycles after reset");
        end else begin
            $display("XCHECK FAIL: %0d unknown control output samples", unknown_count);
        end
        $finish;
    end

endmodule
