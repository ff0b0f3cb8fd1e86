// Deconvolution FIR over the interleaved channel history of one lane.
module lane_fir #(
    parameter TAPS = 7
) (
    input  wire                   clk,
    input  wire [17:0]            x,          // x[n], signed
    input  wire                   x_run,      // run bit of the sample in x
    input  wire [14*TAPS-1:0]     taps,       // h_k in bits [14k+13:14k], signed
    output reg  [19:0]            y           // signed, four cycles after x
);

    integer k;

    // HISTORY
    // Three channels share one delay line, so x[n-k] of the same channel sits
    // 3k-1 entries behind x. A sample with run bit 0 clears the whole line.
    reg [18*3*(TAPS-1)-1:0] history;

    always @(posedge clk) begin
        if (x_run) begin
            history <= {history[18*3*(TAPS-1)-19:0], x};
        end else begin
            history <= {18*3*(TAPS-1){1'b0}};
        end
    end

    wire [18*TAPS-1:0] window;

    assign window[17:0] = x;

    genvar older;
    generate
        for (older = 1; older < TAPS; older = older + 1) begin : window_tap
            assign window[18*older+17:18*older] = history[18*(3*older-1)+17:18*(3*older-1)];
        end
    endgenerate

    // PRODUCTS
    reg [32*TAPS-1:0] products;

    always @(posedge clk) begin
        for (k = 0; k < TAPS; k = k + 1) begin
            products[32*k +: 32] <= $signed({{18{taps[14*k+13]}}, taps[14*k +: 14]}) * $signed({{14{window[18*k+17]}}, window[18*k +: 18]});
        end
    end

    // ADDER STAGE 1
    // Products are summed in groups of three taps
    reg [101:0] group_next;
    reg [101:0] group_sums;

    always @(*) begin
        group_next = 102'd0;
        for (k = 0; k < TAPS; k = k + 1) begin
            group_next[34*(k/3) +: 34] = group_next[34*(k/3) +: 34] + {{2{products[32*k+31]}}, products[32*k +: 32]};
        end
    end

    always @(posedge clk) begin
        group_sums <= group_next;
    end

    // ADDER STAGE 2
    /* verilator lint_off UNUSEDSIGNAL */
    reg [35:0] total;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        total <= {{2{group_sums[33]}}, group_sums[33:0]} + {{2{group_sums[67]}}, group_sums[67:34]} + {{2{group_sums[101]}}, group_sums[101:68]} + 36'd2048;
    end

    // ROUNDING AND SATURATION
    wire total_fits = (total[35:31] == {5{total[31]}});

    always @(posedge clk) begin
        if (total_fits) begin
            y <= total[31:12];
        end else begin
            y <= {total[35], {19{~total[35]}}};
        end
    end

endmodule
