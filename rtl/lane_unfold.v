// Energy unfolding recurrence, a loop of exactly three registers.
module lane_unfold (
    input  wire        clk,
    input  wire        reset_n,
    input  wire [19:0] y,           // y[n], signed
    input  wire        y_run,       // run bit of the sample in y
    input  wire [15:0] a1,          // signed, 14 fractional bits
    input  wire [15:0] a2,
    output reg  [15:0] energy       // E[n], signed, three cycles after y
);

    // RUN BITS
    reg run_products;
    reg run_difference;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            run_products <= 1'b0;
            run_difference <= 1'b0;
        end else begin
            run_products <= y_run;
            run_difference <= run_products;
        end
    end

    // E[n-2]
    // The line is cleared while a sample with run bit 0 enters the loop, so
    // the first crossings of a run never see energies from before the gap.
    reg [47:0] energy_history;

    always @(posedge clk) begin
        if (y_run) begin
            energy_history <= {energy_history[31:0], energy};
        end else begin
            energy_history <= 48'd0;
        end
    end

    // LOOP PRODUCTS
    reg [31:0] product_1;
    reg [31:0] product_2;
    reg [19:0] y_products;

    always @(posedge clk) begin
        product_1 <= $signed({{16{a1[15]}}, a1}) * $signed({{16{energy[15]}}, energy});
        product_2 <= $signed({{16{a2[15]}}, a2}) * $signed({{16{energy_history[47]}}, energy_history[47:32]});
        y_products <= y;
    end

    // DIFFERENCE
    /* verilator lint_off UNUSEDSIGNAL */
    wire [32:0] feedback_sum = {product_1[31], product_1} + {product_2[31], product_2} + 33'd8192;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [18:0] feedback = feedback_sum[32:14];

    reg [20:0] difference;

    always @(posedge clk) begin
        difference <= {y_products[19], y_products} - {{2{feedback[18]}}, feedback};
    end

    // SATURATED ENERGY
    wire difference_fits = (difference[20:15] == {6{difference[15]}});

    always @(posedge clk) begin
        if (!run_difference) begin
            energy <= 16'd0;
        end else if (difference_fits) begin
            energy <= difference[15:0];
        end else begin
            energy <= {difference[20], {15{~difference[20]}}};
        end
    end

endmodule
