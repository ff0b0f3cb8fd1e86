// Register file in the clk domain and the clk side of the register handshake.
module vattern_regs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        request,             // from pclk
    input  wire        pclk_reset_n,        // synchronized pclk reset
    input  wire [9:0]  request_address,     // held by the pclk side
    input  wire        request_write,
    input  wire [31:0] request_wdata,
    output reg         acknowledge,
    output reg  [31:0] response_rdata,
    output reg         response_error,
    output reg         run,
    output reg  [9:0]  l0_latency,
    output wire        command_start,
    output wire        command_write,
    output reg  [1:0]  coef_lane,
    output reg  [1:0]  coef_target,
    output reg  [7:0]  coef_address,
    output wire [63:0] coef_wdata,
    input  wire        command_done,
    input  wire [63:0] coef_rdata,
    input  wire        locked,
    input  wire        strobe_error,
    input  wire        accept_dropped,
    input  wire [4:0]  entries_in_use,
    input  wire [23:0] event_number,
    input  wire [11:0] bunch_number
);

    // SYNCHRONIZERS
    // The request synchronizer resets to 1, so a request left high across a clk
    // reset looks like one still pending and is never taken as new. The pclk
    // reset state is followed without a reset of its own, so it is already
    // valid when the clk reset ends.
    wire request_sync;
    wire pclk_running;

    sync_2ff #(
        .RESET_VALUE (1'b1)
    ) u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (request),
        .data_out (request_sync)
    );

    sync_2ff u_pclk_reset_sync (
        .clk      (clk),
        .rst_n    (1'b1),
        .data_in  (pclk_reset_n),
        .data_out (pclk_running)
    );

    wire request_seen = request_sync & pclk_running;

    // COMMAND WINDOW
    reg [4:0] run_idle;         // cycles with RUN at 0, stops at 16

    wire commands_allowed = run_idle[4];

    // DECODE
    reg armed;
    reg busy;
    reg respond;
    reg abandoned;

    wire start = request_seen & armed & ~busy & ~respond & ~acknowledge;
    wire [9:0] word = request_address;

    wire select_control = (word == 10'd0);
    wire select_latency = (word == 10'd2);
    wire select_coef_address = (word == 10'd8);
    wire select_wdata_low = (word == 10'd9);
    wire select_wdata_high = (word == 10'd10);
    wire select_command = (word == 10'd11);

    wire known = (word <= 10'd13) & (word != 10'd7);
    wire writable = select_control | select_latency | select_coef_address |
                    select_wdata_low | select_wdata_high | select_command;
    wire latency_ok = (request_wdata[31:10] == 22'd0) & (request_wdata[9:0] >= 10'd6) &
                      (request_wdata[9:0] <= 10'd517);
    wire error = ~known | (request_write & ~writable) |
                 (request_write & select_latency & ~latency_ok) |
                 (request_write & select_command & ~commands_allowed);
    wire write = start & request_write & ~error;

    assign command_start = write & select_command;
    assign command_write = request_wdata[0];

    reg [31:0] read_value;
    reg [31:0] wdata_low;
    reg [31:0] wdata_high;
    reg [15:0] strobe_errors;
    reg [15:0] dropped_accepts;

    always @(*) begin
        case (word)
            10'd0: read_value = {31'd0, run};
            10'd1: read_value = {23'd0, entries_in_use, 2'd0, commands_allowed, locked};
            10'd2: read_value = {22'd0, l0_latency};
            10'd3: read_value = {16'd0, strobe_errors};
            10'd4: read_value = {16'd0, dropped_accepts};
            10'd5: read_value = {8'd0, event_number};
            10'd6: read_value = {20'd0, bunch_number};
            10'd8: read_value = {18'd0, coef_lane, 2'd0, coef_target, coef_address};
            10'd9: read_value = wdata_low;
            10'd10: read_value = wdata_high;
            10'd12: read_value = coef_rdata[31:0];
            10'd13: read_value = coef_rdata[63:32];
            default: read_value = 32'd0;
        endcase
    end

    // HANDSHAKE
    // The response is loaded one cycle before the acknowledge rises. A request
    // that falls while it is served (pclk reset) gets no acknowledge.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
            busy <= 1'b0;
            respond <= 1'b0;
            abandoned <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            if (start) begin
                armed <= 1'b0;
            end else if (~request_seen) begin
                armed <= 1'b1;
            end

            if (command_start) begin
                busy <= 1'b1;
            end else if (command_done) begin
                busy <= 1'b0;
            end

            respond <= (start & ~command_start) | (busy & command_done);

            if (start) begin
                abandoned <= 1'b0;
            end else if (~request_seen) begin
                abandoned <= 1'b1;
            end

            if (respond) begin
                acknowledge <= request_seen & ~abandoned;
            end else if (~request_seen) begin
                acknowledge <= 1'b0;
            end
        end
    end

    wire response_load = (start & ~command_start) | (busy & command_done);
    wire response_clk;

    clock_gate u_response_gate (
        .clk         (clk),
        .enable      (response_load),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    // The response has no reset: the pclk side can still finish an access for
    // up to two of its edges after a clk reset, and then reads the answer that
    // was given before the reset, never a cleared one.
    always @(posedge response_clk) begin
        response_rdata <= (start & ~request_write & ~error) ? read_value : 32'd0;
        response_error <= start & error;
    end

    // SETTINGS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run <= 1'b0;
            l0_latency <= 10'd6;
            coef_lane <= 2'd0;
            coef_target <= 2'd0;
            coef_address <= 8'd0;
        end else begin
            if (write & select_control) begin
                run <= request_wdata[0];
            end
            if (write & select_latency) begin
                l0_latency <= request_wdata[9:0];
            end
            if (write & select_coef_address) begin
                coef_lane <= request_wdata[13:12];
                coef_target <= request_wdata[9:8];
                coef_address <= request_wdata[7:0];
            end
        end
    end

    wire low_clk;
    wire high_clk;

    clock_gate u_wdata_low_gate (
        .clk         (clk),
        .enable      (write & select_wdata_low),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
    );

    clock_gate u_wdata_high_gate (
        .clk         (clk),
        .enable      (write & select_wdata_high),
        .test_enable (scan_en),
        .gated_clk   (high_clk)
    );

    always @(posedge low_clk or negedge rst_n) begin
        if (!rst_n) begin
            wdata_low <= 32'd0;
        end else begin
            wdata_low <= request_wdata;
        end
    end

    always @(posedge high_clk or negedge rst_n) begin
        if (!rst_n) begin
            wdata_high <= 32'd0;
        end else begin
            wdata_high <= request_wdata;
        end
    end

    assign coef_wdata = {wdata_high, wdata_low};

    // COUNTERS
    // The window counter leaves reset full, because RUN has then been 0
    // for the whole reset, at least 16 cycles.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_idle <= 5'd16;
            strobe_errors <= 16'd0;
            dropped_accepts <= 16'd0;
        end else begin
            if (run) begin
                run_idle <= 5'd0;
            end else if (~run_idle[4]) begin
                run_idle <= run_idle + 5'd1;
            end
            if (strobe_error & (strobe_errors != 16'hffff)) begin
                strobe_errors <= strobe_errors + 16'd1;
            end
            if (accept_dropped & (dropped_accepts != 16'hffff)) begin
                dropped_accepts <= dropped_accepts + 16'd1;
            end
        end
    end

endmodule
